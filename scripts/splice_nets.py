#!/usr/bin/env python3
"""Put the routed nets of a scratch DEF into the DEF they were taken from: each listed net's NETS statement is
replaced by the scratch design's, and everything else stays as it is. Fails if a listed net is missing in either."""

import argparse
import sys


def net_statements(path):
    """{net: statement text} of the NETS section, and the file's lines"""
    with open(path) as stream:
        lines = stream.readlines()
    nets = {}
    inside = False
    statement = []
    for line in lines:
        words = line.split()
        if not inside:
            inside = bool(words) and words[0] == "NETS"
            continue
        if words[:2] == ["END", "NETS"]:
            break
        statement.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(statement)
            nets[text.split()[1]] = text
            statement = []
    return nets, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF the nets were taken from")
    parser.add_argument("routed", help="scratch DEF with the routed nets")
    parser.add_argument("--nets", required=True, help="the routed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as stream:
        wanted = {line.strip() for line in stream if line.strip()}
    base, lines = net_statements(args.base)
    routed, _ = net_statements(args.routed)
    plain = {name.replace("\\", ""): name for name in base}
    missing = sorted(name for name in wanted if name not in plain and name not in base)
    unrouted = sorted(name for name in wanted if plain.get(name, name) not in routed)
    if missing or unrouted:
        print(f"splice_nets: FAIL: {len(missing)} nets not in {args.base} (first {missing[:1]}), "
              f"{len(unrouted)} not routed in {args.routed} (first {unrouted[:1]})")
        return 1
    keys = {plain.get(name, name) for name in wanted}
    out = []
    inside = False
    statement = []
    replaced = 0
    for line in lines:
        words = line.split()
        if not inside:
            out.append(line)
            inside = bool(words) and words[0] == "NETS"
            continue
        if words[:2] == ["END", "NETS"]:
            out.append(line)
            inside = False
            continue
        statement.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(statement)
            name = text.split()[1]
            if name in keys:
                text = routed[name]
                replaced += 1
            out.append(text)
            statement = []
    with open(args.out, "w") as stream:
        stream.writelines(out)
    print(f"splice_nets: {replaced} nets routed again, the rest of {args.base} kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
