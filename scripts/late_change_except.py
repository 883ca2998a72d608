#!/usr/bin/env python3
"""The frozen cells that the late change's layout steps removed, against the [frozen] except list of a sign-off
configuration: --write prints the list as TOML, and without it the configuration must list exactly these cells."""

import argparse
import collections
import sys
import tomllib


def read_removed(paths):
    """Removed cells by name, with their reasons, from the steps' reports (instance master reason...)."""
    removed = {}
    for path in paths:
        with open(path) as stream:
            for line in stream:
                if line.startswith("#") or not line.strip():
                    continue
                words = line.split()
                if len(words) < 3:
                    raise ValueError(f"{path}: cannot read '{line.strip()}'")
                removed[words[0]] = " ".join(words[2:])
    return removed


def toml_list(removed):
    groups = collections.defaultdict(list)
    for name, reason in removed.items():
        groups[reason].append(name)
    lines = ["except = ["]
    for reason in sorted(groups):
        lines.append(f"  # {reason}")
        names = sorted(groups[reason])
        for start in range(0, len(names), 4):
            lines.append("  " + " ".join(f'"{name}",' for name in names[start:start + 4]))
    lines.append("]")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reports", nargs="+", help="the layout steps' reports of removed cells")
    parser.add_argument("--config", help="sign-off configuration whose [frozen] except list is checked")
    parser.add_argument("--write", action="store_true", help="print the except list as TOML")
    args = parser.parse_args()

    try:
        removed = read_removed(args.reports)
    except (OSError, ValueError) as error:
        print(f"late_change_except: cannot check: {error}")
        return 2
    if args.write:
        print(f"# written by {sys.argv[0]} from {' '.join(args.reports)}")
        print(toml_list(removed))
        return 0
    if not args.config:
        parser.error("--config or --write is needed")
    try:
        with open(args.config, "rb") as stream:
            listed = set(tomllib.load(stream)["frozen"]["except"])
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"late_change_except: cannot check: {error!r}")
        return 2
    missing = sorted(set(removed) - listed)
    extra = sorted(listed - set(removed))
    if missing or extra:
        print(f"late_change_except: FAIL: {args.config} lists {len(listed)} cells, the layout steps removed "
              f"{len(removed)}; not listed: {' '.join(missing[:5]) or 'none'}; listed but not removed: "
              f"{' '.join(extra[:5]) or 'none'}")
        return 1
    print(f"late_change_except: PASS: the {len(removed)} removed frozen cells are exactly those that {args.config} "
          "lists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
