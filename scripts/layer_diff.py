#!/usr/bin/env python3
"""Which layers two routed DEFs of one design differ on: for every metal and cut layer, the wire segments and vias
of the signal nets that only one of them has, and the nets that changed. With --keep, fails when a listed layer
differs (a metal-only change holds V5 and up)."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_m7 import DefError, statements  # noqa: E402


def via_layers(lef_paths, def_path):
    """{via name: [layer names]} from the LEFs' VIA definitions and the DEF's VIAS section"""
    vias = {}
    for path in lef_paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2:
                    name = words[1]
                    vias[name] = []
                elif name and words[0] == "LAYER":
                    vias[name].append(words[1].rstrip(";"))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    for section, tokens in statements(def_path, ("VIAS",)):
        if section != "VIAS" or not tokens or tokens[0] != "-":
            continue
        layers = []
        for index, token in enumerate(tokens):
            if token in ("RECT", "POLYGON") and index + 1 < len(tokens):
                layers.append(tokens[index + 1])
            elif token == "LAYERS":
                layers.extend(tokens[index + 1:index + 4])
        vias[tokens[1]] = layers
    return vias


def routing(path, vias, special=False):
    """{net: {(layer, shape)}} of a DEF's NETS (or SPECIALNETS) section"""
    section_name = "SPECIALNETS" if special else "NETS"
    nets = {}
    for section, tokens in statements(path, (section_name,)):
        if section != section_name or not tokens or tokens[0] != "-":
            continue
        shapes = set()
        layer = None
        last = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD", "NOSHIELD"):
                if token == "SHIELD":
                    index += 1
                layer = tokens[index + 1]
                last = None
                index += 2
                if special and index < len(tokens) and re.fullmatch(r"-?\d+", tokens[index]):
                    index += 1
                continue
            if token == "(":
                end = tokens.index(")", index)
                point = tuple("*" if word == "*" else word for word in tokens[index + 1:end])
                x = last[0] if point[0] == "*" and last else point[0]
                y = last[1] if len(point) > 1 and point[1] == "*" and last else point[1]
                current = (x, y) + tuple(point[2:])
                if last is not None and layer:
                    shapes.add((layer, ("wire", last[:2], current[:2])))
                last = current
                index = end + 1
                continue
            if token in vias and last is not None:
                for via_layer in vias[token]:
                    shapes.add((via_layer, ("via", token, last[:2])))
                index += 1
                continue
            if token == "RECT" and index + 1 < len(tokens):
                end = tokens.index(")", index)
                shapes.add((layer, ("rect", tuple(tokens[index + 1:end + 1]), last[:2] if last else None)))
                index = end + 1
                continue
            index += 1
        nets[tokens[1]] = shapes
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="routed DEF before the change")
    parser.add_argument("after", help="routed DEF after it")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for its vias")
    parser.add_argument("--keep", nargs="*", default=[], help="layers that must not differ")
    parser.add_argument("--out", help="table of the changed layers")
    args = parser.parse_args()
    try:
        vias = via_layers(args.lef, args.after)
        vias.update({name: layers for name, layers in via_layers(args.lef, args.before).items() if name not in vias})
        counts = collections.defaultdict(lambda: [0, 0, set()])
        for special in (False, True):
            before = routing(args.before, vias, special)
            after = routing(args.after, vias, special)
            if not special and (not before or not after):
                raise DefError("no routed nets in " + (args.before if not before else args.after))
            for net in set(before) | set(after):
                old = before.get(net, set())
                new = after.get(net, set())
                for layer, _ in old - new:
                    counts[layer][0] += 1
                    counts[layer][2].add(net)
                for layer, _ in new - old:
                    counts[layer][1] += 1
                    counts[layer][2].add(net)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"layer_diff: cannot compare: {error!r}")
        return 2
    lines = ["# generated by scripts/layer_diff.py", "layer\tshapes_removed\tshapes_added\tnets"]
    for layer in sorted(counts, key=lambda name: (name[0] != "M", int(re.sub(r"\D", "", name) or 0), name)):
        removed, added, nets = counts[layer]
        lines.append(f"{layer}\t{removed}\t{added}\t{len(nets)}")
        print(f"  {layer}: {removed} shapes removed, {added} added, on {len(nets)} nets")
    changed = [layer for layer in counts if layer in args.keep]
    if args.out:
        with open(args.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    print("layer_diff: layers changed: " + (", ".join(sorted(counts)) or "none"))
    if changed:
        print("layer_diff: FAIL: held layers changed: " + ", ".join(sorted(changed)))
        return 1
    if args.keep:
        print("layer_diff: PASS: " + ", ".join(args.keep) + " unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
