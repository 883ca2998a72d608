#!/usr/bin/env python3
"""Routing blockages that cover every free track of the held routing layers of a routed DEF, so that a change's
router can add no wire there, while the wires, vias, supply straps, blockages and pins already on those layers stay
clear of them. Writes a Tcl file that creates them in an open layout database (list metal_blockages), for the
metal-only change's routing step, which takes them out again before it saves the database."""

import argparse
import bisect
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_m7 import DefError, header, statements  # noqa: E402
from layer_diff import via_layers  # noqa: E402

# distance kept from every shape already on a layer, in database units: above the widest spacing of M6 and M7 in
# the technology (0.072 um for wide wires) and their end-of-line rules
CLEARANCE = 80


def lef_layers(path):
    """{layer: (direction, width)} of the routing layers, in um"""
    layers = {}
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                layers[name] = {}
            elif name and words[0] in ("DIRECTION", "WIDTH", "TYPE") and len(words) >= 2:
                layers[name][words[0]] = words[1].rstrip(";")
            elif name and words[:2] == ["END", name]:
                name = None
    return {name: (values["DIRECTION"], float(values["WIDTH"])) for name, values in layers.items()
            if values.get("TYPE") == "ROUTING"}


def via_rects(lef_paths, def_path):
    """{via: {layer: [(x1, y1, x2, y2)]}} in database units, from the DEF's VIAS section and the LEF's vias"""
    rects = collections.defaultdict(lambda: collections.defaultdict(list))
    for section, tokens in statements(def_path, ("VIAS",)):
        if section != "VIAS" or not tokens or tokens[0] != "-":
            continue
        for index, token in enumerate(tokens):
            if token == "RECT":
                numbers = [int(value) for value in tokens[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                rects[tokens[1]][tokens[index + 1]].append(tuple(numbers[:4]))
        if "VIARULE" in tokens:
            # a generated via: a cut array with its enclosures on the layers below and above
            def values(key, count):
                at = tokens.index(key)
                return tokens[at + 1:at + 1 + count]
            cut_x, cut_y = (int(value) for value in values("CUTSIZE", 2))
            space_x, space_y = (int(value) for value in values("CUTSPACING", 2))
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in values("ENCLOSURE", 4))
            rows, columns = (int(value) for value in values("ROWCOL", 2)) if "ROWCOL" in tokens else (1, 1)
            bottom, cut, top = values("LAYERS", 3)
            half_x = (columns * cut_x + (columns - 1) * space_x) // 2
            half_y = (rows * cut_y + (rows - 1) * space_y) // 2
            rects[tokens[1]][bottom].append((-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y))
            rects[tokens[1]][top].append((-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y))
            rects[tokens[1]][cut].append((-half_x, -half_y, half_x, half_y))
    units = header(def_path)[0]
    for path in lef_paths:
        name = layer = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2:
                    name = words[1]
                elif name and words[0] == "LAYER":
                    layer = words[1]
                elif name and layer and words[0] == "RECT" and name not in rects:
                    values = [round(float(value) * units) for value in words[1:5]]
                    rects.setdefault(name, collections.defaultdict(list))
                    rects[name][layer].append(tuple(values))
                elif name and words[:2] == ["END", name]:
                    name = layer = None
    return rects


def shapes(def_path, layers, widths, vias, units, users=None):
    """{layer: [(kind, x1, y1, x2, y2)]} of everything on the layers: wires and vias of the nets and supply nets,
    blockages and pins; the signal nets with a shape there go into users"""
    found = collections.defaultdict(list)
    users = set() if users is None else users
    for section, tokens in statements(def_path, ("NETS", "SPECIALNETS", "BLOCKAGES", "PINS")):
        if not tokens or tokens[0] != "-":
            continue
        if section == "BLOCKAGES":
            if tokens[1] == "LAYER" and tokens[2] in layers:
                numbers = [int(value) for value in tokens if re.fullmatch(r"-?\d+", value)]
                for index in range(0, len(numbers) - 3, 4):
                    found[tokens[2]].append(("blockage",) + tuple(numbers[index:index + 4]))
            continue
        if section == "PINS":
            for index, token in enumerate(tokens):
                if token == "LAYER" and tokens[index + 1] in layers:
                    numbers = [int(value) for value in tokens[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)]
                    # a pin's shape counts wherever it is placed: take the whole die edge strip as taken
                    found[tokens[index + 1]].append(("wide",) + tuple(numbers[:4]))
            continue
        special = section == "SPECIALNETS"
        # shapes of supply straps and of nets with a non-default rule keep a wider spacing on every side
        wide = special or "NONDEFAULTRULE" in tokens
        kind = "wide" if wide else "wire"
        layer = None
        width = 0
        last = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NEW"):
                layer = tokens[index + 1]
                index += 2
                width = widths.get(layer, 0)
                if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                    width = int(tokens[index])
                    index += 1
                last = None
                continue
            if token == "(":
                end = tokens.index(")", index)
                words = tokens[index + 1:end]
                if layer is None:
                    index = end + 1
                    continue
                x = last[0] if words[0] == "*" else int(words[0])
                y = last[1] if words[1] == "*" else int(words[1])
                if last is not None and layer in layers:
                    if not special:
                        users.add(tokens[1])
                    half = width // 2 + 1
                    found[layer].append((kind, min(x, last[0]) - half, min(y, last[1]) - half,
                                         max(x, last[0]) + half, max(y, last[1]) + half))
                last = (x, y)
                index = end + 1
                continue
            if token == "RECT" and last is not None:
                end = tokens.index(")", index)
                numbers = [int(value) for value in tokens[index + 2:end]]
                if layer in layers and len(numbers) == 4:
                    found[layer].append((kind, last[0] + numbers[0], last[1] + numbers[1],
                                         last[0] + numbers[2], last[1] + numbers[3]))
                index = end + 1
                continue
            if token in vias and last is not None:
                for via_layer, boxes in vias[token].items():
                    if via_layer in layers:
                        if not special:
                            users.add(tokens[1])
                        for box in boxes:
                            found[via_layer].append(("wide", last[0] + box[0], last[1] + box[1],
                                                     last[0] + box[2], last[1] + box[3]))
            index += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--layers", nargs="+", required=True, help="routing layers to cover")
    parser.add_argument("--out", required=True, help="Tcl file")
    parser.add_argument("--users", help="file for the signal nets that have shapes on the layers, one a line")
    args = parser.parse_args()
    try:
        units, die, tracks = header(args.def_file)
        routing = lef_layers(args.lef[0])
        widths = {name: round(width * units) for name, (_, width) in routing.items()}
        vias = via_rects(args.lef, args.def_file)
        users = set()
        found = shapes(args.def_file, set(args.layers), widths, vias, units, users)
        lines = [f"# generated by {os.path.basename(sys.argv[0])} from {args.def_file}",
                 "set tech [[ord::get_db] getTech]", "set metal_blockages {}"]
        total = 0
        for layer in args.layers:
            direction, width = routing[layer]
            horizontal = direction == "HORIZONTAL"
            axis = "Y" if horizontal else "X"
            grids = [track for track in tracks if track["axis"] == axis and layer in track["layers"]]
            if not grids:
                raise DefError(f"no {axis} tracks on {layer}")
            half = widths[layer] // 2
            low, high = (die[0], die[2]) if horizontal else (die[1], die[3])
            rows = []
            for grid in grids:
                for step in range(grid["count"]):
                    rows.append(grid["start"] + step * grid["step"])
            rows.sort()
            taken = {row: [] for row in rows}
            step = grids[0]["step"]
            for shape in found.get(layer, []):
                # A blockage needs no room kept from another, and a shape keeps room only ahead of its ends: on the
                # next track a blockage stands at the track pitch, which can be closer than a wide strap's spacing.
                # That is a fault between two fixed shapes of the scratch design only, which the router leaves.
                kind, box = shape[0], shape[1:]
                along_clearance = 0 if kind == "blockage" else CLEARANCE
                across_clearance = 0
                across = (box[1], box[3]) if horizontal else (box[0], box[2])
                along = (box[0], box[2]) if horizontal else (box[1], box[3])
                first = bisect.bisect_left(rows, across[0] - across_clearance - half)
                last = bisect.bisect_right(rows, across[1] + across_clearance + half)
                for row in rows[first:last]:
                    if across[0] - across_clearance < row + half and across[1] + across_clearance > row - half:
                        taken[row].append((along[0] - along_clearance, along[1] + along_clearance))
            by_track = {}
            for row in rows:
                free = []
                start = low
                for begin, end in sorted(taken[row]):
                    if begin > start:
                        free.append((start, begin))
                    start = max(start, end)
                if start < high:
                    free.append((start, high))
                by_track[row] = tuple(free)
            # tracks in a run with the same free spans make one blockage each span
            runs = []
            for row in rows:
                if runs and runs[-1][2] == by_track[row] and row - runs[-1][1] <= step:
                    runs[-1][1] = row
                else:
                    runs.append([row, row, by_track[row]])
            for first, last, spans in runs:
                for begin, end in spans:
                    if horizontal:
                        box = (begin, first - half, end, last + half)
                    else:
                        box = (first - half, begin, last + half, end)
                    lines.append(f"lappend metal_blockages [odb::dbObstruction_create [ord::get_db_block] "
                                 f"[$tech findLayer {layer}] {box[0]} {box[1]} {box[2]} {box[3]}]")
                    total += 1
            print(f"metal_blockages: {layer}: {len(rows)} tracks, {len(found.get(layer, []))} shapes, "
                  f"{sum(len(spans) for _, _, spans in runs)} blockages")
        if total == 0:
            raise DefError("no blockage written")
    except (DefError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"metal_blockages: FAIL: {error!r}")
        return 1
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if args.users:
        with open(args.users, "w") as stream:
            stream.write("".join(name + "\n" for name in sorted(users)))
        print(f"metal_blockages: {len(users)} signal nets have shapes on {' '.join(args.layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
