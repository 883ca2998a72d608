#!/usr/bin/env python3
"""List the spare flops of a routed netlist that no change has taken, for the equivalence check of the netlist.

An untaken spare flop has its data input on its group's tie net (spare_<group>_lo), so it stores 0 from its first
clock on. Each line of the list is the instance and that value. The netlist itself is not changed.
"""

import argparse
import re
import sys

FLOP = re.compile(r"^\s*(SDF\w+|DFF\w+)\s+(spare_\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()\s]*)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()

    untaken = []
    for match in FLOP.finditer(text):
        data = dict(PIN.findall(match.group(3))).get("D", "")
        if re.fullmatch(r"spare_\w+_lo", data):
            untaken.append(match.group(2))
    if not untaken:
        sys.exit(f"spare_flops: no untaken spare flop in {args.netlist}")

    with open(args.out, "w") as stream:
        stream.write("# untaken spare flops: instance, value stored from the first clock\n")
        stream.writelines(f"{name} 0\n" for name in untaken)
    print(f"spare_flops: {len(untaken)} untaken spare flops listed in {args.out}")


if __name__ == "__main__":
    main()
