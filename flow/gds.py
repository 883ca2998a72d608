#!/usr/bin/env python3
"""Stream the routed DEF to GDS with the kit's standard cells merged in."""

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--top", required=True, help="the design's top cell")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="standard-cell GDS libraries")
    parser.add_argument("--black-box", nargs="*", default=[], metavar="PATTERN",
                        help="masters without a layout, kept as their outline")
    return parser.parse_args()


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


# the DEF's component count, and how often its wiring uses each via
def def_counts(path):
    components = None
    counts = {}
    in_wiring = False
    with open(path) as def_file:
        for line in def_file:
            found = re.match(r"\s*COMPONENTS\s+(\d+)", line)
            if found:
                components = int(found.group(1))
            if re.match(r"\s*(NETS|SPECIALNETS)\s+\d+", line):
                in_wiring = True
                continue
            if re.match(r"\s*END\s+(NETS|SPECIALNETS)", line):
                in_wiring = False
                continue
            if not in_wiring or "(" not in line:
                continue
            for name in re.findall(r"\)\s+([A-Za-z_][\w\[\]$.]*)", line):
                if name not in ("NEW", "RECT", "MASK", "SHAPE", "STYLE", "VIRTUAL", "POLYGON"):
                    counts[name] = counts.get(name, 0) + 1
    return components, counts


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    args = parse_arguments()
    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")

    # read the DEF
    technology = db.Technology()
    technology.load(os.path.abspath(args.tech))
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # The technology file names its LEF relative to the DEF's folder, and a DEF read from anywhere else then
    # loses the vias of the technology LEF with a warning only. Every LEF is given here by its full path instead.
    lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
    lefdef.read_lef_with_def = False
    lefdef.produce_placement_blockages = False
    layout = db.Layout()
    layout.read(os.path.abspath(args.def_file), options)
    if not layout.has_cell(args.top):
        fail(f"the DEF has no design {args.top}")
    top = layout.cell(args.top)

    # masters that the design places
    macros = lef_macros(args.lef)
    children = {layout.cell(index).name for index in top.each_child_cell()}
    masters = children & macros
    vias = children - macros

    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        drawn |= {cell.name for cell in library.each_cell()}

    black_boxes = {name for name in masters - drawn if any(fnmatch.fnmatch(name, pattern) for pattern in args.black_box)}
    missing = sorted(masters - drawn - black_boxes)
    if missing:
        fail(f"{len(missing)} masters have no layout and are not black boxes: {' '.join(missing[:10])}")

    # standard cells from the kit
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, merge)
    for cell in list(layout.top_cells()):
        if cell.name != args.top:
            layout.prune_cell(cell.cell_index(), -1)

    # The memories have no layout in the kit. Kept as bare outlines with no metal, they are read as black boxes
    # whose LEF pins stand in for them.
    outline = layout.find_layer(235, 0)
    for name in sorted(black_boxes):
        cell = layout.cell(name)
        for index in layout.layer_indexes():
            if index != outline:
                cell.shapes(index).clear()

    # checks on the result
    empty = sorted(name for name in masters - black_boxes if layout.cell(name).bbox().empty())
    if empty:
        fail(f"{len(empty)} masters came out empty: {' '.join(empty[:10])}")
    components, used = def_counts(args.def_file)
    lost = sorted(name for name in used if "VIA_" + name not in vias and name not in vias)
    if lost:
        fail(f"{len(lost)} vias of the DEF are not in the layout, among them {' '.join(lost[:10])}")
    hollow = sorted(name for name in vias if layout.cell(name).bbox().empty())
    if hollow:
        fail(f"{len(hollow)} vias have no shapes: {' '.join(hollow[:10])}")
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
    cells = sum(count for name, count in placed.items() if name in masters)
    via_instances = sum(count for name, count in placed.items() if name in vias)
    if cells != components:
        fail(f"the layout places {cells} cells, the DEF has {components} components")
    if via_instances != sum(used.values()):
        fail(f"the layout places {via_instances} vias, the DEF's wiring has {sum(used.values())}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.out, save)

    print(f"gds: wrote {args.out}: {cells} cells of {len(masters)} masters, {via_instances} vias of {len(vias)} kinds, "
          f"black boxes {' '.join(sorted(black_boxes)) or 'none'}")


if __name__ == "__main__":
    main()
