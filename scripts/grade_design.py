#!/usr/bin/env python3
"""Write the design description of a speed grade: a copy of a design.json with other clock periods and constraints."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json to start from")
    parser.add_argument("--out", required=True, help="the grade's design.json")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="period and target of a clock port, in ns")
    parser.add_argument("--sdc", action="append", default=[], help="the grade's functional constraints")
    args = parser.parse_args()

    with open(args.design) as stream:
        design = json.load(stream)
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for item in args.clock:
        port, _, value = item.partition("=")
        if port not in clocks:
            sys.exit(f"grade_design: {args.design} has no clock {port}")
        period = float(value)
        clocks[port]["period_ns"] = period
        clocks[port]["target_ns"] = period
    if args.sdc:
        design["flow"]["sdc"] = args.sdc
    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"grade_design: {args.out}: " + ", ".join(f"{c['port']} {c['period_ns']} ns" for c in design["clocks"]))


if __name__ == "__main__":
    main()
