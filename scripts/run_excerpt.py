#!/usr/bin/env python3
"""Short excerpts of a sign-off run for runs/: sign-off's figures of each level, and the own checks' result lines."""

import argparse
import json
import os
import re
import sys

FIGURES = [
    ("setup", ["setup_slack_func_SS_ns", "setup_slack_func_TT_ns", "setup_slack_func_FF_ns"]),
    ("hold", ["hold_slack_func_SS_ns", "hold_slack_func_TT_ns", "hold_slack_func_FF_ns"]),
    ("shift mode", ["setup_slack_shift_SS_ns", "setup_slack_shift_TT_ns", "setup_slack_shift_FF_ns",
                    "hold_slack_shift_SS_ns", "hold_slack_shift_TT_ns", "hold_slack_shift_FF_ns"]),
    ("clocks", ["period_core_clk_ns", "period_cfg_clk_ns", "clock_latency_ns", "port_skew_ns", "clock_slew_ps"]),
    ("bench", ["bench_segment_cycles", "bench_interface_cycles", "bench_records_segment_cycles",
               "lines_percent", "branches_percent", "mutants_percent", "control_mutants_percent"]),
    ("size", ["synth_cells", "logic_cells", "registers", "placed_cells", "cell_area_um2", "utilisation_pct",
              "die_width_um", "die_height_um", "die_area_um2"]),
    ("power", ["power_mw", "macro_power_mw", "ir_drop_pct", "ir_drop_mv"]),
    ("routing", ["wire_length_um", "wire_length_M7_um", "router_violations", "drc_violations"]),
]

# only a level with a frozen table has these
FROZEN_FIGURES = ["cells_added", "cells_removed", "cells_moved", "cells_resized", "nets_rerouted"]

# check items whose text carries the limit
ITEMS = [("size", "cells"), ("coverage", "lines"), ("coverage", "branches"), ("mutants", "all"),
         ("mutants", "control"), ("equiv", "registers")]

DATABASE = re.compile(r"^build/[\w.]+/(1_synth\.v|reference\.v|6_final\.def|6_final\.gds)$")

OWN_CHECK_LINES = [
    re.compile(r"^[a-z][a-z0-9_-]*: (PASS|FAIL)"),
    re.compile(r"^check-ir-shift: (VDD|VSS):"),
    re.compile(r"^check-vt: \d+ cells"),
    re.compile(r"^  (PASS|FAIL) "),
    re.compile(r"^  unit \w+ "),
    re.compile(r"^[a-z]+-signoff: "),
    re.compile(r"^signoff: "),
    re.compile(r"^FIGURE \w+ "),
]
LEVEL_HEADER = re.compile(r"^signoff \S+: (\S+) \(")


def fail(message):
    print(f"run_excerpt: {message}", file=sys.stderr)
    sys.exit(1)


def value_text(value):
    if isinstance(value, float):
        return f"{value:.6g}"
    return str(value)


def figures(signoff_dir, levels, run):
    reports = []
    for level in levels:
        path = os.path.join(signoff_dir, level, "report.json")
        if not os.path.exists(path):
            fail(f"no report {path}")
        with open(path) as handle:
            reports.append(json.load(handle))
    names = [report["name"] for report in reports]
    frozen = [report["checks"].get("frozen", {}).get("status") == "pass" for report in reports]

    lines = [f"# Sign-off's figures of run {run}, one column a level, from each level's report.json",
             "# Written by scripts/run_excerpt.py figures; not to be edited by hand.",
             ""]
    width = max(len(name) for group in FIGURES for name in group[1] + FROZEN_FIGURES) + 2
    header = "figure".ljust(width) + "".join(name.rjust(20) for name in names)
    for group, keys in FIGURES + [("frozen", FROZEN_FIGURES)]:
        lines += ["", f"## {group}", header]
        for key in keys:
            cells = []
            for report, has_frozen in zip(reports, frozen):
                if key not in report["figures"]:
                    if group == "frozen" and not has_frozen:
                        cells.append("-")
                        continue
                    fail(f"{report['name']}: no figure {key} in its report")
                cells.append(value_text(report["figures"][key]))
            lines.append(key.ljust(width) + "".join(cell.rjust(20) for cell in cells))

    lines += ["", "## databases read, SHA-256"]
    for report in reports:
        databases = [(path, digest) for path, digest in report["inputs"].items() if DATABASE.match(path)]
        if not databases:
            fail(f"{report['name']}: no database among the report's inputs")
        for path, digest in databases:
            lines.append(f"{report['name']} {path} {digest}")

    lines += ["", "## check items with their limits"]
    for check, item in ITEMS:
        for report in reports:
            found = [entry for entry in report["checks"].get(check, {}).get("items", []) if entry["name"] == item]
            if len(found) != 1:
                fail(f"{report['name']}: no item {item} in check {check}")
            lines.append(f"{report['name']} {check}/{item}: {found[0]['status']}, {found[0]['text']}")
    return lines


def own_checks(log_path, run):
    if not os.path.exists(log_path):
        fail(f"no log {log_path}")
    lines = [f"# Result lines of the own checks in run {run}, each under the level whose sign-off ran last",
             "# Written by scripts/run_excerpt.py own-checks; not to be edited by hand.",
             "", "== before the first sign-off"]
    kept = 0
    with open(log_path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            header = LEVEL_HEADER.match(line)
            if header:
                lines += ["", f"== after sign-off of {header.group(1)}"]
                continue
            if any(pattern.match(line) for pattern in OWN_CHECK_LINES):
                lines.append(line)
                kept += 1
    if kept == 0:
        fail(f"no own check's result line in {log_path}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    figure_parser = commands.add_parser("figures", help="sign-off's figures of each level")
    figure_parser.add_argument("signoff_dir", help="folder with one sign-off output folder a level")
    figure_parser.add_argument("--levels", nargs="+", required=True)
    own_parser = commands.add_parser("own-checks", help="the own checks' result lines of a make log")
    own_parser.add_argument("log")
    for sub in (figure_parser, own_parser):
        sub.add_argument("--run", required=True, help="name of the run, for the header")
        sub.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "figures":
        lines = figures(args.signoff_dir, args.levels, args.run)
    else:
        lines = own_checks(args.log, args.run)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
