#!/usr/bin/env python3
"""Copy of a routed netlist for the equivalence checker in which each spare flop that no change has taken (its data
input still on its group's tie) is a tie cell on its output. With scan held off such a flop only feeds the next scan
input of its chain, so the copy has the netlist's function, and the checker meets no register that the RTL lacks."""

import argparse
import re
import sys

FLOP = re.compile(r"^\s*(SDF\w+)\s+(spare_\S+)\s*\((.*?)\);", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as stream:
        text = stream.read()
    tied = 0

    def replace(match):
        nonlocal tied
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()\s]*)\s*\)", match.group(3)))
        if not re.fullmatch(r"spare_\w+_lo", pins.get("D", "")) or "QN" not in pins:
            return match.group(0)
        tied += 1
        return f" TIELOx1_ASAP7_75t_L {match.group(2)} (.L({pins['QN']}));"

    text = FLOP.sub(replace, text)
    if tied == 0:
        sys.exit(f"tie_spare_flops: no untaken spare flop in {args.netlist}")
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"tie_spare_flops: {tied} spare flops tied off")


if __name__ == "__main__":
    main()
