#!/usr/bin/env python3
"""List the compare points of rsd whose function a change of the RTL alters, with eqcheck on two synthesized netlists.

Registers pair by name. Registers that only one netlist has get a stand-in of the same name in the other, a flop
that loads a constant, so that the checker compares every other point and lists those that differ. The list has one
point a line: 'register NAME' (its data input), 'clock NAME', 'output PORT', 'pin INSTANCE.PIN' (a macro input) or
'open NAME' for a point that the checker left undecided. With --hold and --drop-output it also compares a netlist with
stitched scan chains, scan held off.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

JOB = """input_paths: ['in/before.v', 'in/after.v']
verilog_design1_top: 'rsd'
verilog_design2_top: 'rsd'
liberty_files: {liberty_files}
registers: paired
clock: ['core_clk', 'cfg_clk']
control_rule: off
{constants}search: points
max_reported_differences: 1000000
threads: {threads}
budget_wall_s: {budget}
report_json: 'report.json'
log_file: 'eqcheck.log'
"""
REGISTER = re.compile(r"^\s*(DFF\w+|SDF\w+)\s+\\(\S+)\s+\(", re.M)
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def env_words(name):
    value = os.environ.get(name, "").split()
    if not value:
        sys.exit(f"late_change_points: {name} is empty; run through make, which exports it")
    return value


def registers(text):
    return {SUFFIX.sub("", match.group(2)): match.group(2) for match in REGISTER.finditer(text)}


def with_stand_ins(text, names, tag):
    """The netlist with a constant-loading flop under each of these names."""
    if not names:
        return text
    lines = [f"  wire {tag}_low;", f"  TIELOx1_ASAP7_75t_L {tag}_tie (.L({tag}_low));"]
    for index, name in enumerate(sorted(names)):
        lines.append(f"  wire {tag}_q{index};")
        lines.append(f"  DFFHQNx1_ASAP7_75t_L \\{name}  (.QN({tag}_q{index}), .CLK(core_clk), .D({tag}_low));")
    end = text.rindex("endmodule")
    return text[:end] + "\n".join(lines) + "\n" + text[end:]


def renamed(text, names):
    """Registers of the second netlist under the first one's names, where only the suffix differs."""
    for old, new in names.items():
        text = text.replace(f"\\{old} ", f"\\{new} ")
    return text


def without_output(text, port):
    """The netlist with an output port turned into a plain wire, so that it is not compared."""
    start = re.search(r"^\s*module\s+rsd\s*\(", text, re.M)
    end = text.index(");", start.end())
    ports = [word for word in text[start.end():end].split(",") if word.strip() != port]
    text = text[:start.end()] + ",".join(ports) + text[end:]
    text, count = re.subn(rf"^(\s*)output(\s+(\[\d+:\d+\]\s+)?{re.escape(port)}\s*;)", r"\1wire\2", text, count=1,
                          flags=re.M)
    if count != 1:
        sys.exit(f"late_change_points: no output {port} to leave out")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--after", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--work", required=True, help="working folder, below which the inputs are copied")
    parser.add_argument("--out", required=True, help="list of the points that differ")
    parser.add_argument("--budget", type=int, default=1800, help="wall-clock budget in seconds")
    parser.add_argument("--hold", action="append", default=[], help="an input held at a value, NAME=VALUE")
    parser.add_argument("--drop-output", action="append", default=[], help="an output that is not compared")
    args = parser.parse_args()

    libs = env_words("LIBS_SS") + env_words("MACRO_LIBS")
    threads = os.environ.get("EQUIV_THREADS", "8")

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "in"))
    with open(args.before) as stream:
        before = stream.read()
    with open(args.after) as stream:
        after = stream.read()
    for port in args.drop_output:
        before = without_output(before, port)
        after = without_output(after, port)
    before_registers = registers(before)
    after_registers = registers(after)
    added = {after_registers[base] for base in after_registers.keys() - before_registers.keys()}
    removed = {before_registers[base] for base in before_registers.keys() - after_registers.keys()}
    suffixes = {after_registers[base]: before_registers[base] for base in after_registers.keys() & before_registers.keys()
                if after_registers[base] != before_registers[base]}
    with open(os.path.join(work, "in", "before.v"), "w") as stream:
        stream.write(with_stand_ins(before, added, "points_added"))
    with open(os.path.join(work, "in", "after.v"), "w") as stream:
        stream.write(with_stand_ins(renamed(after, suffixes), removed, "points_removed"))
    with open(os.path.join(work, "job.yaml"), "w") as stream:
        held = ", ".join(item.replace("=", ": ") for item in args.hold)
        stream.write(JOB.format(liberty_files="[" + ", ".join(f"'{lib}'" for lib in libs) + "]",
                                constants=f"constants: {{{held}}}\n" if held else "", threads=threads,
                                budget=args.budget))
    print(f"late_change_points: {len(added)} registers added, {len(removed)} removed, "
          f"{len(suffixes)} renamed by suffix alone")

    log_path = os.path.join(work, "eqcheck.out")
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=args.budget + 600).returncode
        except subprocess.TimeoutExpired:
            sys.exit(f"late_change_points: FAIL: the checker ran out of time, see {log_path}")
    report_path = os.path.join(work, "report.json")
    if not os.path.exists(report_path):
        sys.exit(f"late_change_points: FAIL: no report (exit {code}), see {log_path}")
    with open(report_path) as stream:
        report = json.load(stream)

    # Exit 0: nothing differs. Exit 2 with points left: the list. Anything else is no answer.
    objects = []
    if code != 0:
        reasons = report.get("reasons", [])
        if code != 2 or [reason.get("code") for reason in reasons] != ["points-left"]:
            sys.exit(f"late_change_points: FAIL: exit {code}, {report.get('why', 'no reason given')}; see {log_path}")
        objects = reasons[0]["objects"]
        if len(objects) != reasons[0]["objects_count"]:
            sys.exit(f"late_change_points: FAIL: {reasons[0]['objects_count']} points, {len(objects)} listed")
    points = []
    renames = {new: old for new, old in suffixes.items()}
    for item in objects:
        kind, _, name = item.partition(" ")
        if kind not in ("differs", "open"):
            sys.exit(f"late_change_points: FAIL: cannot read the point '{item}'")
        for suffix, word in ((":data", "register"), (":clock", "clock")):
            if name.endswith(suffix):
                point = f"{word} {SUFFIX.sub('', renames.get(name[:-len(suffix)], name[:-len(suffix)]))}"
                break
        else:
            if re.search(r":\w+$", name):
                sys.exit(f"late_change_points: FAIL: cannot read the point '{item}'")
            point = f"output {name}" if "." not in name else f"pin {name}"
        points.append(f"open {point}" if kind == "open" else point)
    with open(args.out, "w") as stream:
        stream.write(f"# points that the change alters, by eqcheck; written by {sys.argv[0]}\n")
        stream.write("".join(point + "\n" for point in points))
    print(f"late_change_points: {len(points)} points differ, "
          f"{sum(point.startswith('open') for point in points)} of them undecided")


if __name__ == "__main__":
    main()
