#!/usr/bin/env python3
"""Prove a netlist of rsd equal to the RTL with eqcheck."""

import argparse
import os
import re
import shutil
import subprocess
import sys

import equiv_account

HERE = os.path.dirname(os.path.abspath(__file__))
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}
REFUSED_FINDINGS = {"stop", "z"}


def env_words(name):
    value = os.environ.get(name, "").split()
    if not value:
        sys.exit(f"equiv: {name} is empty; run through make, which exports it")
    return value


def strip_scan_outputs(source, target):
    """Copy a netlist with scan_out turned from an output of rsd into a plain wire."""
    with open(source) as handle:
        text = handle.read()
    start = re.search(r"^\s*module\s+rsd\s*\(", text, re.M)
    if start is None:
        sys.exit(f"equiv: no module rsd in {source}")
    header_end = text.index(");", start.end())
    ports = text[start.end():header_end]
    kept = [port for port in ports.split(",") if port.strip() != "scan_out"]
    if len(kept) == len(ports.split(",")):
        sys.exit(f"equiv: rsd in {source} has no port scan_out")
    text = text[:start.end()] + ",".join(kept) + text[header_end:]
    text, count = re.subn(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"equiv: no declaration 'output [15:0] scan_out;' in {source}")
    with open(target, "w") as handle:
        handle.write(text)


def read_findings(path):
    kinds = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words:
                kinds.setdefault(words[0], []).append(line.strip())
    return kinds


def run_job(work, template, libs, golden_x, args, threads, hints):
    """Write the job file, run the checker in the working folder and return its exit code and verdict lines."""
    job = template.format(
        liberty_files="[" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        golden_x=golden_x,
        constants="constants: {scan_en: 0}\n" if args.scan else "",
        hints="[" + ", ".join(f"'{hint}'" for hint in hints) + "]",
        threads=threads,
        budget=args.budget,
    )
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write(job)

    # Only exit 0 is a proof: 2 is no answer, which a real difference can also end in.
    log_path = os.path.join(work, f"eqcheck_{golden_x}.out")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.budget + 600)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    with open(log_path) as log:
        verdicts = [line.rstrip() for line in log if "Verdict" in line or "diagnosis" in line]
    return code, verdicts, log_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="working folder, below which the inputs are copied")
    parser.add_argument("--stages", help="the synthesis stages, as hints")
    parser.add_argument("--scan", action="store_true", help="the netlist has stitched scan chains")
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--renamed", help="registers that the netlist holds on other cells: two names a line, the "
                                          "synthesized instance and the netlist's")
    parser.add_argument("--spare-flops", help="untaken spare flops: the instance and the value that it stores a line")
    parser.add_argument("--every-point", action="store_true",
                        help="account for every register and, after a pass, read the report for points left")
    args = parser.parse_args()
    if args.spare_flops and not args.every_point:
        parser.error("--spare-flops goes with --every-point")

    rtl = env_words("RTL_FILES")
    libs = env_words("LIBS_SS") + env_words("MACRO_LIBS")
    threads = os.environ.get("EQUIV_THREADS", "8")

    # eqcheck refuses paths through links and inputs in its own folder
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # reference and netlist
    command = ["gatesyn", "ref", "--top", "rsd", "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings")]
    for lib in libs:
        command += ["--lib", lib]
    if args.scan:
        command += ["--remove-port", "scan_out"]
    # the RTL's macros, as synthesis set them (RTL_DEFINES, NAME=VALUE words)
    for define in os.environ.get("RTL_DEFINES", "").split():
        command += ["-D", define]
    subprocess.run(command + rtl, check=True)
    if args.scan:
        strip_scan_outputs(args.netlist, os.path.join(inputs, "net.v"))
    else:
        shutil.copyfile(args.netlist, os.path.join(inputs, "net.v"))
    hints = []
    if args.stages:
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        hints.append("in/stages")
    folders = [os.path.join(work, hint) for hint in hints]
    renames = equiv_account.rename_registers(folders, args.renamed) if args.renamed else {}

    # The checker pairs registers through the records but takes no list of those without partner, so they are
    # accounted for here before the run.
    tally = None
    if args.every_point:
        if not folders:
            sys.exit("equiv: --every-point wants the synthesis stages")
        tally = equiv_account.account_registers(inputs, folders, libs, args.spare_flops)
        tally["renamed"] = len(renames)

    # The netlist is first held to every value that an x of the RTL may take. Only where that fails and the findings
    # show such values is it tried again with each x free to match either value, which is the weaker claim.
    findings = read_findings(os.path.join(inputs, "ref.findings"))
    refused = REFUSED_FINDINGS & findings.keys()
    if refused:
        for kind in sorted(refused):
            print("\n".join(findings[kind]))
        sys.exit("equiv: the reference holds " + ", ".join(sorted(refused)))
    open_values = sorted(X_FINDINGS & findings.keys())
    attempts = ["free", "dont_care"] if open_values else ["free"]

    with open(os.path.join(HERE, "equiv.yaml")) as handle:
        template = handle.read()
    for golden_x in attempts:
        if golden_x == "dont_care":
            print("equiv: the RTL leaves values open (" + ", ".join(open_values) + "), trying golden_x: dont_care")
            for kind in open_values:
                print("\n".join(findings[kind]))
        code, verdicts, log_path = run_job(work, template, libs, golden_x, args, threads, hints)
        print("\n".join(verdicts) if verdicts else f"equiv: no verdict in {log_path}")
        if code == 0:
            break
    if code != 0:
        reason = ", the netlist differs" if code == 1 else ""
        sys.exit(f"equiv: FAILED{reason} (exit {code}), see {log_path}")
    if tally:
        equiv_account.check_report(work, tally)
    print("equiv: PASSED")


if __name__ == "__main__":
    main()
