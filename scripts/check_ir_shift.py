#!/usr/bin/env python3
"""Worst static drop of each rail with the bump pattern moved, from the log of flow/ir_drop.tcl, against a limit."""

import argparse
import re
import sys

FIGURE = re.compile(r"^ir-drop: (VDD|VSS) (nominal|shifted) \((-?[0-9.]+), (-?[0-9.]+) um\): power ([0-9.]+) mW, "
                    r"worst drop ([0-9.]+) mV, ([0-9.]+) %, at (\S+) \((-?[0-9.]+), (-?[0-9.]+)\)$")
RAILS = ("VDD", "VSS")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of flow/ir_drop.tcl")
    parser.add_argument("--shift", type=float, required=True,
                        help="the pattern must have been moved by this many um in x and y, each way")
    parser.add_argument("--limit", type=float, required=True, help="largest drop allowed, in % of the supply")
    return parser.parse_args()


def unreadable(message):
    print("check-ir-shift: cannot check: %s" % message)
    sys.exit(2)


def read_figures(path):
    """{(rail, dx, dy): (drop in %, drop in mV, power in mW, worst pin)}"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        unreadable(error)
    figures = {}
    for number, line in enumerate(lines, 1):
        if line.startswith(("Error", "[ERROR")):
            unreadable("%s:%d: %s" % (path, number, line))
        if not line.startswith(("ir-drop: VDD", "ir-drop: VSS")):
            continue
        found = FIGURE.match(line)
        if not found:
            unreadable("%s:%d: not a figure line: %s" % (path, number, line))
        rail, kind, dx, dy, power, millivolts, percent, pin, x, y = found.groups()
        shift = (float(dx), float(dy))
        if (kind == "nominal") != (shift == (0.0, 0.0)):
            unreadable("%s:%d: a %s pattern moved by %s, %s um" % (path, number, kind, dx, dy))
        figures[(rail, shift)] = (float(percent), float(millivolts), float(power), "%s (%s, %s)" % (pin, x, y))
    return figures


def main():
    arguments = parse_arguments()
    figures = read_figures(arguments.log)
    step = arguments.shift
    shifts = [(dx, dy) for dx in (step, -step) for dy in (step, -step)]
    missing = ["%s at %g, %g um" % (rail, dx, dy) for rail in RAILS for dx, dy in [(0.0, 0.0)] + shifts
               if (rail, (dx, dy)) not in figures]
    if step <= 0 or missing:
        unreadable("the log has no drop for %s" % ", ".join(missing or ["a shift of %g um" % step]))

    failed = []
    for rail in RAILS:
        nominal = figures[(rail, (0.0, 0.0))]
        worst = max(shifts, key=lambda shift: figures[(rail, shift)][0])
        percent, millivolts, power, pin = figures[(rail, worst)]
        print("check-ir-shift: %s: nominal %.3f %%, moved by %g, %g um %.3f %% (%.2f mV at %s), %.2f mW"
              % (rail, nominal[0], worst[0], worst[1], percent, millivolts, pin, power))
        if percent > arguments.limit:
            failed.append("%s %.3f %% with the pattern moved by %g, %g um" % (rail, percent, worst[0], worst[1]))
    if failed:
        print("check-ir-shift: FAIL: %s, limit %g %%" % ("; ".join(failed), arguments.limit))
        sys.exit(1)
    print("check-ir-shift: PASS: both rails within %g %% with the pattern moved by %g um each way"
          % (arguments.limit, step))


if __name__ == "__main__":
    main()
