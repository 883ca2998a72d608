#!/usr/bin/env python3
"""Setup and hold of the flow's final stage against a sign-off run, endpoint by endpoint, at every corner.

For each corner and check, sign-off's worst endpoints are listed with the flow's slack beside them. The comparison
fails where the two differ by more than the tolerance on any of them, or where the flow lacks one.
"""

import argparse
import os
import sys

CHECKS = {"max": "setup", "min": "hold"}
CORNER_ORDER = ["SS", "TT", "FF"]


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flow", help="the final stage's slack table (reports/6_final_slack.tsv)")
    parser.add_argument("signoff", help="folder of a sign-off run that holds timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--mode", default="func", help="sign-off mode to compare with")
    parser.add_argument("--count", type=int, default=20, help="worst endpoints listed for each corner and check")
    parser.add_argument("--tolerance", type=float, default=2.0, help="largest difference allowed, in ps")
    return parser.parse_args()


def unreadable(message):
    print(f"compare-timing: cannot compare: {message}")
    sys.exit(2)


def keep_worst(table, key, slack, startpoint):
    if key not in table or slack < table[key][0]:
        table[key] = (slack, startpoint)


def read_flow(path):
    """{(corner, check, endpoint): (slack in ps, startpoint)}"""
    table = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        unreadable(error)
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[1] not in CHECKS.values():
            unreadable(f"{path}:{number}: not a line of corner, check, slack, endpoint and startpoint")
        corner, check, slack, endpoint, startpoint = fields
        try:
            value = float(slack)
        except ValueError:
            unreadable(f"{path}:{number}: slack {slack!r} is not a number")
        keep_worst(table, (corner, check, endpoint), value, startpoint)
    if not table:
        unreadable(f"{path} holds no slack")
    return table


def read_signoff(folder, mode):
    """{(corner, check, endpoint): (slack in ps, startpoint)} and the corners found"""
    base = os.path.join(folder, "timing", mode)
    if not os.path.isdir(base):
        unreadable(f"{base} does not exist")
    corners = sorted(os.listdir(base), key=lambda name: (CORNER_ORDER.index(name) if name in CORNER_ORDER else 9, name))
    if not corners:
        unreadable(f"{base} holds no corner")
    table = {}
    for corner in corners:
        path = os.path.join(base, corner, "sta.tsv")
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            unreadable(error)
        worst = {}
        count = 0
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            if fields[0] == "worst":
                if len(fields) != 3 or fields[1] not in CHECKS:
                    unreadable(f"{path}:{number}: unexpected worst line")
                try:
                    worst[fields[1]] = float(fields[2]) * 1000
                except ValueError:
                    unreadable(f"{path}:{number}: worst slack {fields[2]!r} is not a number")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in CHECKS:
                unreadable(f"{path}:{number}: unexpected slack line")
            try:
                value = float(fields[4]) * 1000
            except ValueError:
                unreadable(f"{path}:{number}: slack {fields[4]!r} is not a number")
            keep_worst(table, (corner, CHECKS[fields[1]], fields[5]), value, fields[6])
            count += 1
        if count == 0 or set(worst) != set(CHECKS):
            unreadable(f"{path} lacks its slack or worst lines")
    return table, corners


def main():
    arguments = parse_arguments()
    flow = read_flow(arguments.flow)
    signoff, corners = read_signoff(arguments.signoff, arguments.mode)
    failures = []
    for corner in corners:
        for check in CHECKS.values():
            ends = sorted((key for key in signoff if key[:2] == (corner, check)), key=lambda key: signoff[key][0])
            flow_ends = [flow[key][0] for key in flow if key[:2] == (corner, check)]
            if not flow_ends:
                failures.append(f"{corner} {check}: the flow has no endpoint")
                continue
            print(f"{corner} {check}: worst sign-off {signoff[ends[0]][0]:+.1f} ps, flow {min(flow_ends):+.1f} ps")
            print(f"  {'sign-off':>9} {'flow':>9} {'flow-so':>8}  endpoint")
            for key in ends[:arguments.count]:
                expected = signoff[key][0]
                if key not in flow:
                    print(f"  {expected:+9.2f} {'-':>9} {'-':>8}  {key[2]}")
                    failures.append(f"{corner} {check}: the flow does not time {key[2]}")
                    continue
                difference = flow[key][0] - expected
                mark = " !" if abs(difference) > arguments.tolerance else ""
                print(f"  {expected:+9.2f} {flow[key][0]:+9.2f} {difference:+8.2f}  {key[2]}{mark}")
                if mark:
                    failures.append(f"{corner} {check}: {key[2]} differs by {difference:+.2f} ps")
    if failures:
        for failure in failures:
            print(f"compare-timing: FAIL: {failure}")
        sys.exit(1)
    print(f"compare-timing: PASS, the {arguments.count} worst endpoints of each corner and check agree within "
          f"{arguments.tolerance:g} ps")


if __name__ == "__main__":
    main()
