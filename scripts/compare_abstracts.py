#!/usr/bin/env python3
"""Compares two abstracts (LEF) of one block by content: the macro's size, class and other statements, each pin with
its shapes, and the obstructions, whatever order the writer put them in. Fails on any difference."""

import argparse
import sys


def read_abstract(path):
    """{'header': sorted lines, 'pins': {name: sorted lines}, 'obs': sorted lines}"""
    header, pins, obstructions = [], {}, []
    pin = None
    in_obs = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
                continue
            if pin is not None:
                if words[:2] == ["END", pin]:
                    pin = None
                else:
                    pins[pin].append(" ".join(words))
                continue
            if words[0] == "OBS":
                in_obs = True
                continue
            if in_obs:
                if words == ["END"]:
                    in_obs = False
                else:
                    obstructions.append(" ".join(words))
                continue
            header.append(" ".join(words))
    return {"header": sorted(header), "pins": {name: sorted(lines) for name, lines in pins.items()},
            "obs": sorted(obstructions)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("abstract")
    args = parser.parse_args()
    try:
        first = read_abstract(args.reference)
        second = read_abstract(args.abstract)
    except OSError as error:
        print(f"compare_abstracts: cannot read: {error}")
        return 2
    if not first["pins"] or not first["header"]:
        print(f"compare_abstracts: no macro in {args.reference}")
        return 2
    faults = []
    if first["header"] != second["header"]:
        faults.append("the macro's statements differ")
    for name in sorted(set(first["pins"]) | set(second["pins"])):
        if first["pins"].get(name) != second["pins"].get(name):
            faults.append(f"pin {name} differs")
    if first["obs"] != second["obs"]:
        faults.append("the obstructions differ")
    if faults:
        print("compare_abstracts: FAIL: " + "; ".join(faults[:8]))
        return 1
    print(f"compare_abstracts: PASS: the same size, {len(first['pins'])} pins with their shapes and "
          f"{len(first['obs'])} obstruction lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
