#!/usr/bin/env python3
"""Density of the floorplan's regions in a placed DEF: the standard-cell area whose centres lie in each region over
the region's area outside the macros. The regions are found from the macros' places: the input strip and its north
third, the two syndrome channels, the strip east of the columns, the band north of the reconstruction block, the
reconstruction channel, and the lane's region as the floorplan DEF names it. Also the share of the lane's cells in
that region. Fails on a DEF without rows, macros or the lane region."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import core_box, read_lef_macros, read_placed_def  # noqa: E402
from check_m7 import DefError, header  # noqa: E402

SYND = re.compile(r"g_bank\\?\[(\d+)\\?\][./]g_word\\?\[(\d+)\\?\]")
PAGE = re.compile(r"g_page\\?\[(\d+)\\?\]")
LANE = re.compile(r"^u_solver\.g_lane\\?\[\d+\\?\]")


def read_regions(path):
    """REGIONS of a DEF, as name: [boxes in DEF units]."""
    regions = {}
    text = open(path).read()
    match = re.search(r"\nREGIONS \d+ ;(.*?)\nEND REGIONS", text, re.S)
    if match is None:
        return regions
    for entry in re.findall(r"-\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))+)", match.group(1)):
        name, boxes = entry
        numbers = [int(value) for value in re.findall(r"-?\d+", boxes)]
        regions[name] = [tuple(numbers[index:index + 4]) for index in range(0, len(numbers), 4)]
    return regions


def box_of(component, lef, units):
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"] / units, component["y"] / units
    return (x, y, x + width, y + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF (after global placement or legalized)")
    parser.add_argument("--floorplan", required=True, help="floorplan DEF, which names the lane's region")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--out", help="write the table here too")
    args = parser.parse_args()

    try:
        units, _, _ = header(args.def_file)
        components, _, _, rows = read_placed_def(args.def_file)
        lef = read_lef_macros(args.lef)
        core = tuple(value / units for value in core_box(rows))
        synd, pages, context = [], [], []
        for name, component in components.items():
            if lef.get(component["master"], {}).get("class") != "BLOCK":
                continue
            box = box_of(component, lef, units)
            if SYND.search(name):
                synd.append(box)
            elif PAGE.search(name):
                pages.append(box)
            else:
                context.append(box)
        if len(synd) != 16 or len(pages) != 4 or len(context) != 1:
            raise DefError(f"expected 16, 4 and 1 macros, found {len(synd)}, {len(pages)} and {len(context)}")
        columns = sorted({box[0] for box in synd})
        synd_right = max(box[2] for box in synd)
        recon = (min(b[0] for b in pages), min(b[1] for b in pages), max(b[2] for b in pages), max(b[3] for b in pages))
        page_columns = sorted({box[0] for box in pages})
        page_width = pages[0][2] - pages[0][0]
        context_box = context[0]
        synd_width = synd[0][2] - synd[0][0]
        strip_north = core[3] - (core[3] - core[1]) / 3
        regions = [
            ("input strip", (core[0], core[1], columns[0], core[3])),
            ("input strip, north third", (core[0], strip_north, columns[0], core[3])),
            ("channel A", (columns[0] + synd_width, core[1], columns[1], core[3])),
            ("channel B", (columns[2] + synd_width, core[1], columns[3], core[3])),
            ("strip east of the columns", (synd_right, core[1], recon[0], context_box[1])),
            ("band north of the reconstruction block", (context_box[2], recon[3], core[2], core[3])),
            ("reconstruction channel", (page_columns[0] + page_width, recon[1], page_columns[1], recon[3])),
        ]
        named = read_regions(args.floorplan)
        lane_boxes = named.get("lanes")
        if not lane_boxes:
            raise DefError(f"{args.floorplan} names no region 'lanes'")
        macros = synd + pages + context
        cells = []
        for name, component in components.items():
            macro = lef.get(component["master"])
            if macro is None:
                raise DefError(f"no LEF size for {component['master']}")
            if macro.get("class") == "BLOCK" or component.get("x") is None:
                continue
            if component["master"].startswith(("FILLER", "DECAP")):
                continue
            box = box_of(component, lef, units)
            cells.append((name.replace("\\", ""), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2,
                          (box[2] - box[0]) * (box[3] - box[1])))
    except (DefError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"region_density: cannot measure: {error!r}")
        return 2

    def measure(boxes):
        free = sum((b[2] - b[0]) * (b[3] - b[1]) - sum(overlap(b, m) for m in macros) for b in boxes)
        used = sum(area for _, x, y, area in cells if any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in boxes))
        return used, free

    lines = [f"region densities of {os.path.basename(args.def_file)} (cell area over free area)",
             f"{'region':42s} {'cells um2':>10s} {'free um2':>10s} {'density':>8s}"]
    for label, box in regions:
        used, free = measure([box])
        lines.append(f"{label:42s} {used:10.1f} {free:10.1f} {100 * used / free:7.1f}%")
    lane_um = [tuple(value / units for value in box) for box in lane_boxes]
    used, free = measure(lane_um)
    lines.append(f"{'lane region':42s} {used:10.1f} {free:10.1f} {100 * used / free:7.1f}%")
    for name in sorted(set(named) - {"lanes"}):
        used, free = measure([tuple(value / units for value in box) for box in named[name]])
        lines.append(f"{name + ' region':42s} {used:10.1f} {free:10.1f} {100 * used / free:7.1f}%")
    lane_cells = [(x, y, area) for name, x, y, area in cells if LANE.match(name)]
    inside = sum(area for x, y, area in lane_cells if any(b[0] <= x < b[2] and b[1] <= y < b[3] for b in lane_um))
    total = sum(area for _, _, area in lane_cells)
    lines.append(f"lane cells: {len(lane_cells)}, {total:.1f} um2, {100 * inside / total if total else 0:.1f}% of "
                 "their area inside the lane region")
    whole = sum(area for *_, area in cells)
    core_free = (core[2] - core[0]) * (core[3] - core[1]) - sum((m[2] - m[0]) * (m[3] - m[1]) for m in macros)
    lines.append(f"{'core outside the macros':42s} {whole:10.1f} {core_free:10.1f} {100 * whole / core_free:7.1f}%")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text + "\n")
    if not lane_cells:
        print("region_density: no lane cells found")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
