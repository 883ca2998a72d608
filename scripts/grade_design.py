#!/usr/bin/env python3
"""Write the design description of a speed grade or a derivative: a copy of a design.json with other clock periods,
constraints or RTL macros."""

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
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="an RTL macro, set for synthesis and for the bench")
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
    if args.define:
        for item in args.define:
            if "=" not in item:
                sys.exit(f"grade_design: --define {item}: NAME=VALUE expected")
        design["defines"] = design.get("defines", []) + args.define
        design["bench"]["defines"] = design["bench"].get("defines", []) + args.define
    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"grade_design: {args.out}: " + ", ".join(f"{c['port']} {c['period_ns']} ns" for c in design["clocks"])
          + "".join(f", {item}" for item in args.define))


if __name__ == "__main__":
    main()
