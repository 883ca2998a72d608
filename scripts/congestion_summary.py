#!/usr/bin/env python3
"""Summary of a routing congestion heat map (CSV of bins in um with their use in percent of capacity), over the bins
outside the macros of a placed DEF: the worst bin and how many bins reach 80% and 100%. Fails on a missing or
unread map."""

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lef_macros, read_placed_def  # noqa: E402
from check_m7 import DefError, header  # noqa: E402
from region_density import box_of  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("heatmap", help="CSV: x0,y0,x1,y1,value (%%)")
    parser.add_argument("--def", dest="def_file", required=True, help="the placed DEF that was routed")
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs")
    parser.add_argument("--spares", metavar="PREFIX", help="also give the bins under the cells of this prefix")
    parser.add_argument("--spare-limit", type=float, default=85.0, help="most use of a bin under a spare cell, in %%")
    args = parser.parse_args()
    try:
        units, _, _ = header(args.def_file)
        components, _, _, _ = read_placed_def(args.def_file)
        lef = read_lef_macros(args.lef)
        macros = [box_of(component, lef, units) for component in components.values()
                  if lef.get(component["master"], {}).get("class") == "BLOCK"]
        bins = []
        grid = []
        with open(args.heatmap) as stream:
            rows = csv.reader(stream)
            next(rows)
            for row in rows:
                x0, y0, x1, y1, value = (float(word) for word in row)
                grid.append((x0, y0, x1, y1, value))
                cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
                if not any(m[0] <= cx <= m[2] and m[1] <= cy <= m[3] for m in macros):
                    bins.append((value, cx, cy))
        spares = []
        if args.spares:
            for name, component in components.items():
                if name.replace("\\", "").startswith(args.spares) and "x" in component:
                    x, y = component["x"] / units, component["y"] / units
                    under = [value for x0, y0, x1, y1, value in grid if x0 <= x < x1 and y0 <= y < y1]
                    if not under:
                        raise DefError(f"no bin under {name}")
                    spares.append((under[0], name, x, y))
            if not spares:
                raise DefError(f"no cell of the DEF starts with {args.spares}")
        if not bins:
            raise DefError("no bins outside the macros")
    except (DefError, OSError, ValueError, KeyError, StopIteration) as error:
        print(f"congestion_summary: cannot read: {error!r}")
        return 2
    worst = max(bins)
    over80 = sum(1 for value, _, _ in bins if value >= 80)
    over100 = sum(1 for value, _, _ in bins if value >= 100)
    mean = sum(value for value, _, _ in bins) / len(bins)
    print(f"congestion: {len(bins)} bins outside the macros, mean {mean:.1f}%, worst {worst[0]:.1f}% at "
          f"({worst[1]:.1f}, {worst[2]:.1f}) um, {over80} bins at 80% or more, {over100} at 100% or more")
    if spares:
        worst = max(spares)
        over = [item for item in spares if item[0] > args.spare_limit]
        print(f"congestion: {len(spares)} spare cells, worst bin under one {worst[0]:.1f}% ({worst[1]} at "
              f"({worst[2]:.1f}, {worst[3]:.1f}) um), {len(over)} above {args.spare_limit:g}%")
        for value, name, x, y in sorted(over, reverse=True)[:10]:
            print(f"  {value:5.1f}%  {name} at ({x:.1f}, {y:.1f}) um")
        if over:
            print("congestion: FAIL, spare cells in bins above the limit")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
