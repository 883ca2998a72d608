#!/usr/bin/env python3
"""Collect sign-off's drop per rail from the runs of `make grade-signoff-ir-moved`, one for each direction in which
the bump pattern was moved, and give the worst per rail. Fails if a run's report, its ir check or a rail's item is
missing or unreadable, or if a rail is above the limit."""

import argparse
import json
import os
import re
import sys

ITEM = re.compile(r"^(?P<pct>[0-9.]+) % \(at most [0-9.]+\), (?P<mv>[0-9.]+) mV at (?P<where>.+)$")
RAILS = ("VDD", "VSS")


def read_run(folder):
    """The ir check's figures of one run, {rail: (percent, millivolts, where)}."""
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise ValueError("cannot read %s: %s" % (path, error))
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise ValueError("%s has no ir check that ran" % path)
    rails = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = ITEM.match(item.get("text", ""))
        if not match:
            raise ValueError("%s: cannot read the item %s: %r" % (path, name, item.get("text")))
        rails[name[len("drop/"):]] = (float(match["pct"]), float(match["mv"]), match["where"])
    missing = [rail for rail in RAILS if rail not in rails]
    if missing:
        raise ValueError("%s has no drop item for %s" % (path, ", ".join(missing)))
    return rails


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="NAME=FOLDER", help="a direction's name and its sign-off folder")
    parser.add_argument("--limit", type=float, required=True, help="the drop limit per rail, in percent")
    arguments = parser.parse_args()

    failed = False
    worst = {}
    for run in arguments.runs:
        name, _, folder = run.partition("=")
        if not folder:
            sys.exit("ir_moved: %r is not NAME=FOLDER" % run)
        try:
            rails = read_run(folder)
        except ValueError as error:
            print("ir_moved: FAIL, %s" % error)
            failed = True
            continue
        print("%-10s " % name + "  ".join("%s %.2f%% (%.1f mV)" % (rail, rails[rail][0], rails[rail][1])
                                         for rail in RAILS))
        for rail in RAILS:
            if rail not in worst or rails[rail][0] > worst[rail][1][0]:
                worst[rail] = (name, rails[rail])
    for rail in RAILS:
        if rail in worst:
            name, (pct, mv, where) = worst[rail]
            print("worst %s: %.2f%% (%.1f mV) with the bumps moved %s, at %s" % (rail, pct, mv, name, where))
            if pct > arguments.limit:
                print("ir_moved: FAIL, %s is above %g%%" % (rail, arguments.limit))
                failed = True
    if failed or len(worst) != len(RAILS):
        print("ir_moved: FAIL")
        sys.exit(1)
    print("ir_moved: PASS, every rail within %g%% in all %d directions" % (arguments.limit, len(arguments.runs)))


if __name__ == "__main__":
    main()
