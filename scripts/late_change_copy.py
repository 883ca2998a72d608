#!/usr/bin/env python3
"""Write the file lists and design.json of the patched copy, with paths from the repository root."""

import argparse
import json
import os
import sys


def read_file_list(path):
    files = []
    with open(path) as stream:
        for line in stream:
            line = line.split("//")[0].split("#")[0].strip()
            if line:
                files.append(line)
    return files


def in_copy(copy, path):
    """A path of the copy where the copy holds it, else the repository's own."""
    candidate = os.path.join(copy, path)
    return candidate if os.path.exists(candidate) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", help="folder of the patched copy, from the repository root")
    parser.add_argument("--list", action="append", default=[],
                        help="a bench's file list, written into the copy's folder with the copy's paths")
    args = parser.parse_args()

    copy = os.path.normpath(args.copy)
    rtl = [os.path.join(copy, path) for path in read_file_list(os.path.join(copy, "rtl", "files.f"))]
    missing = [path for path in rtl if not os.path.isfile(path)]
    if missing:
        sys.exit("late_change_copy: the copy's file list names missing files: " + " ".join(missing))

    with open(os.path.join(copy, "files.f"), "w") as stream:
        stream.write(f"// RTL of the patched copy, paths from the repository root; written by {sys.argv[0]}\n")
        stream.write("\n".join(rtl) + "\n")

    for name in args.list:
        paths = [in_copy(copy, path) for path in read_file_list(os.path.join(copy, name))]
        with open(os.path.join(copy, os.path.basename(name)), "w") as stream:
            stream.write(f"// {name} of the patched copy, paths from the repository root; written by {sys.argv[0]}\n")
            stream.write("\n".join(paths) + "\n")

    with open(os.path.join(copy, "design.json")) as stream:
        design = json.load(stream)
    design["files"] = rtl
    design["inc"] = [in_copy(copy, path) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [in_copy(copy, path) for path in bench["files"]]
    bench["inc"] = [in_copy(copy, path) for path in bench.get("inc", [])]
    # The bench opens its cases by paths from the root, so the data stay the repository's.
    design["flow"]["sdc"] = [in_copy(copy, path) for path in design["flow"]["sdc"]]
    with open(os.path.join(copy, "design.json"), "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    print(f"late_change_copy: {len(rtl)} RTL files, bench {' '.join(bench['files'])}")


if __name__ == "__main__":
    main()
