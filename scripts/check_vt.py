#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist or DEF, against the limit of the specification (section Timing).

Fill, tap and decap cells are left out, as are the memories, so the share is of the cells that carry logic.
"""

import argparse
import re
import sys

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLCELL|TAPCELL|DECAP)")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(\w+)$")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="final netlist (.v) or DEF (.def)")
    parser.add_argument("--max-percent", type=float, default=35.0, help="largest SLVT share allowed")
    return parser.parse_args()


def fail(message):
    print(f"check-vt: FAIL: {message}")
    sys.exit(1)


def netlist_masters(path):
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    with open(path) as netlist:
        for line in netlist:
            found = instance.match(line)
            if found and found.group(1) not in keywords:
                yield found.group(1)


def def_masters(path):
    inside = False
    declared = None
    count = 0
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                found = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    inside = True
                    declared = int(found.group(1))
                continue
            if re.match(r"^\s*END\s+COMPONENTS", line):
                break
            found = re.match(r"^\s*-\s+\S+\s+(\S+)", line)
            if found:
                count += 1
                yield found.group(1)
    if declared is None:
        fail(f"{path} has no COMPONENTS section")
    if count != declared:
        fail(f"{path} declares {declared} components and lists {count}")


def main():
    args = parse_arguments()
    if args.design.endswith(".def"):
        masters = def_masters(args.design)
    elif args.design.endswith(".v"):
        masters = netlist_masters(args.design)
    else:
        fail(f"{args.design} is neither a .v nor a .def file")

    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    physical = 0
    others = {}
    try:
        for master in masters:
            found = KIT_CELL.match(master)
            if not found:
                others[master] = others.get(master, 0) + 1
            elif PHYSICAL_ONLY.match(found.group(1)):
                physical += 1
            elif found.group(2) in FLAVOURS:
                counts[FLAVOURS[found.group(2)]] += 1
            else:
                fail(f"{master} is of no known Vt flavour")
    except OSError as error:
        fail(str(error))

    cells = sum(counts.values())
    if cells == 0:
        fail(f"no standard cells found in {args.design}")
    share = 100.0 * counts["SLVT"] / cells
    flavours = ", ".join(f"{count} {flavour}" for flavour, count in counts.items() if count)
    print(f"check-vt: {cells} cells ({flavours}); left out {physical} fill and tap cells and "
          f"{sum(others.values())} others ({', '.join(sorted(others)) or 'none'})")
    verdict = "PASS" if share <= args.max_percent else "FAIL"
    print(f"check-vt: {verdict}: SLVT share {share:.1f}%, limit {args.max_percent:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
