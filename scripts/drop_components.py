#!/usr/bin/env python3
"""Copy of a DEF without the components whose names start with a prefix, and without their pins on the nets, as a
bad input for the layout checks."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("prefix")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    dropped = set()
    out = []
    section = None
    statement = []
    with open(args.def_file) as stream:
        for line in stream:
            words = line.split()
            if section is None and words and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                header = len(out)
                out.append(line)
                count = 0
                continue
            if section and words[:2] == ["END", section]:
                out[header] = f"{section} {count} ;\n"
                out.append(line)
                section = None
                continue
            if section is None:
                out.append(line)
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            if section == "COMPONENTS":
                name = text.split()[1].replace("\\", "")
                if name.startswith(args.prefix):
                    dropped.add(name)
                    continue
            else:
                text = re.sub(r"\( (\S+) (\S+) \)",
                              lambda match: "" if match.group(1).replace("\\", "") in dropped else match.group(0), text)
            out.append(text)
            count += 1
    if not dropped:
        sys.exit(f"drop_components: no component of {args.def_file} starts with {args.prefix}")
    with open(args.out, "w") as stream:
        stream.writelines(out)
    print(f"drop_components: {len(dropped)} components dropped")


if __name__ == "__main__":
    main()
