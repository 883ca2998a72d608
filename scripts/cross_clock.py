#!/usr/bin/env python3
"""Skew between the core_clk and cfg_clk pins that a layout's crossings allow, from flow/cross_clock.tcl's tables.

When cfg_clk reaches its pin d ps after core_clk, the core_clk-to-cfg_clk paths gain d of setup slack and lose d of
hold slack, and the cfg_clk-to-core_clk paths the other way round. So cfg_clk may come late by the smaller of the
first's hold slack and the second's setup slack, and early by the smaller of the first's setup slack and the
second's hold slack, each at the worst corner and mode.
"""

import argparse
import sys

PAIRS = [("core_clk", "cfg_clk"), ("cfg_clk", "core_clk")]
ANALYSES = ["max", "min"]


class TableError(Exception):
    pass


def read_tables(paths, corners, modes):
    """Worst slack by (corner, mode, launch, capture, analysis), None where the timer found no such path."""
    rows = {}
    for path in paths:
        try:
            with open(path) as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            raise TableError(f"{path}: {error.strerror}")
        for number, line in enumerate(lines, 1):
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields[0] == "none" and len(fields) == 6:
                rows[tuple(fields[1:6])] = None
            elif fields[0] == "worst" and len(fields) == 10:
                try:
                    slack = float(fields[6])
                    count = int(fields[7])
                except ValueError:
                    raise TableError(f"{path}:{number}: unreadable row: {line}")
                rows[tuple(fields[1:6])] = (slack, count, fields[8], fields[9])
            else:
                raise TableError(f"{path}:{number}: unreadable row: {line}")
    for corner in corners:
        for mode in modes:
            for launch, capture in PAIRS:
                for analysis in ANALYSES:
                    key = (corner, mode, launch, capture, analysis)
                    if key not in rows:
                        raise TableError(f"no row for {' '.join(key)}")
                    # the functional crossings carry commands, counters and status, so they must exist
                    if rows[key] is None and mode == "func":
                        raise TableError(f"no {analysis} path from {launch} to {capture} in func at {corner}")
    return rows


def allowance(rows, corners, modes):
    """Allowed lead of cfg_clk ('early') and lag ('late') in ps, each with the row that bounds it."""
    bounds = {"late": [], "early": []}
    for corner in corners:
        for mode in modes:
            for (launch, capture, analysis), side in [
                (("core_clk", "cfg_clk", "min"), "late"),
                (("cfg_clk", "core_clk", "max"), "late"),
                (("core_clk", "cfg_clk", "max"), "early"),
                (("cfg_clk", "core_clk", "min"), "early"),
            ]:
                row = rows[(corner, mode, launch, capture, analysis)]
                if row is not None:
                    bounds[side].append((row[0], corner, mode, launch, capture, analysis, row[2], row[3]))
    result = {}
    for side, entries in bounds.items():
        if not entries:
            raise TableError(f"no path bounds cfg_clk {side}")
        result[side] = min(entries)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--name", required=True, help="level name for the result lines")
    parser.add_argument("--min-ps", type=float, default=0.0,
                        help="skew that the integration notes allow each way; less fails")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        rows = read_tables(args.tables, args.corners, args.modes)
        result = allowance(rows, args.corners, args.modes)
    except TableError as error:
        print(f"cross-clock {args.name}: FAIL, {error}")
        return 1

    lines = []
    for key in sorted(rows):
        row = rows[key]
        text = "no path" if row is None else f"{row[0]:+.2f} ps over {row[1]} paths, {row[2]} -> {row[3]}"
        lines.append(f"{args.name}\t{' '.join(key)}\t{text}")
    failed = False
    for side in ("early", "late"):
        slack, corner, mode, launch, capture, analysis, start, end = result[side]
        verdict = "PASS" if slack >= args.min_ps else "FAIL"
        failed |= verdict == "FAIL"
        kind = "setup" if analysis == "max" else "hold"
        lines.append(f"FIGURE cross-clock {args.name} cfg_clk {side} up to {slack:.2f} ps, bound by {kind} "
                     f"{launch} -> {capture} at {corner} {mode} ({start} -> {end}), allowed {args.min_ps:g} ps: "
                     f"{verdict}")
    if args.out:
        with open(args.out, "w") as stream:
            stream.write("# generated by scripts/cross_clock.py from flow/cross_clock.tcl's tables\n")
            stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
