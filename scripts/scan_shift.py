#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of the final netlist and check each scan_out bit."""

import argparse
import gzip
import os
import random
import re
import subprocess
import sys

BENCH_TOP = "scan_tb"
BENCH_DEPTH = 16384
CHAIN_COUNT = 16


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the chain file of the layout flow")
    parser.add_argument("--liberty", nargs="+", required=True, help="standard-cell Liberty, every Vt in the netlist")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog models of the macros")
    parser.add_argument("--bench", default="tests/scan/scan_tb.sv")
    parser.add_argument("--work", required=True, help="build folder, emptied of earlier results")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--extra", type=int, default=64, help="pattern bits beyond the longest chain")
    return parser.parse_args()


def fail(message):
    print(f"scan-shift: FAIL: {message}")
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# chain file
def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if words[0] == "chain":
                if len(words) != 5:
                    fail(f"{path}:{number}: cannot read '{text}'")
                chains.append({"index": int(words[1]), "in": words[2], "out": words[3], "flops": int(words[4]),
                               "elements": []})
            elif len(words) == 3 and chains:
                chains[-1]["elements"].append({"instance": words[0], "master": words[1], "clock": words[2]})
            else:
                fail(f"{path}:{number}: cannot read '{text}'")
    if len(chains) != CHAIN_COUNT:
        fail(f"{path} has {len(chains)} chains, the block has {CHAIN_COUNT}")
    for position, chain in enumerate(chains):
        if chain["index"] != position or chain["in"] != f"scan_in[{position}]" or chain["out"] != f"scan_out[{position}]":
            fail(f"chain {chain['index']} is out of order or on other ports ({chain['in']}, {chain['out']})")
    return chains


# cells of the Liberty files: sequential kind, output pins, and the clock gates' pins
def read_liberty_cells(paths):
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text)]
        for position, (start, name) in enumerate(starts):
            body = text[start:starts[position + 1][0] if position + 1 < len(starts) else len(text)]
            cell = {"kind": None, "outputs": [], "gate": None, "gate_pins": {}}
            if re.search(r"\bff\s*\(", body):
                cell["kind"] = "flop"
            elif re.search(r"\blatch\s*\(", body):
                cell["kind"] = "latch"
            found = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", body)
            if found:
                cell["gate"] = found.group(1)
            pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for index, pin in enumerate(pins):
                pin_body = body[pin.start():pins[index + 1].start() if index + 1 < len(pins) else len(body)]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if direction and direction.group(1) == "output":
                    cell["outputs"].append(pin.group(1))
                for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                    if re.search(role + r"\s*:\s*true", pin_body):
                        cell["gate_pins"][role] = pin.group(1)
            cells[name] = cell
    return cells


# A scan flop is one stage and inverts when its only output is QN. The lockup latch is no stage, because it passes
# its input on within the cycle, but it inverts too if its output is QN.
def chain_stages(chain, cells):
    stages = []
    pending_inversion = 0
    for element in chain["elements"]:
        master = element["master"]
        if master not in cells:
            fail(f"chain {chain['index']}: {element['instance']} is a {master}, which no Liberty file has")
        cell = cells[master]
        if len(cell["outputs"]) != 1 or cell["outputs"][0] not in ("Q", "QN"):
            fail(f"chain {chain['index']}: {master} has outputs {cell['outputs']}, so the chain file does not say which one shifts")
        inverts = 1 if cell["outputs"][0] == "QN" else 0
        if cell["kind"] == "flop":
            stages.append({"instance": element["instance"], "ahead": pending_inversion, "inverts": inverts})
            pending_inversion = 0
        elif cell["kind"] == "latch":
            pending_inversion ^= inverts
        else:
            fail(f"chain {chain['index']}: {element['instance']} ({master}) is neither a flop nor a latch")
    if len(stages) != chain["flops"]:
        fail(f"chain {chain['index']} lists {len(stages)} flops and declares {chain['flops']}")
    return stages, pending_inversion


# scan_out after each edge, None while it still holds the unknown start state
def predict(stages, tail_inversion, inputs):
    state = [None] * len(stages)
    outputs = []
    for bit in inputs:
        feed = [bit] + [None if value is None else value ^ stage["inverts"] for value, stage in zip(state, stages)][:-1]
        state = [None if value is None else value ^ stage["ahead"] for value, stage in zip(feed, stages)]
        last = state[-1]
        outputs.append(None if last is None else last ^ stages[-1]["inverts"] ^ tail_inversion)
    return outputs


def write_vectors(path, inputs, outputs, cycles):
    with open(path, "w") as handle:
        for cycle in range(cycles):
            scan_in = expected = known = 0
            for chain in range(CHAIN_COUNT):
                scan_in |= inputs[chain][cycle] << chain
                if outputs[chain][cycle] is not None:
                    expected |= outputs[chain][cycle] << chain
                    known |= 1 << chain
            handle.write(f"{scan_in:04x}{expected:04x}{known:04x}\n")


# yosys cannot read the clock gates' Liberty function and leaves them without one, so we write their models.
def clock_gate_model(name, cell):
    pins = cell["gate_pins"]
    needed = ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin")
    if cell["gate"] not in ("latch_posedge", "latch_posedge_precontrol") or any(role not in pins for role in needed):
        fail(f"no model for the clock gate {name} ({cell['gate']}, pins {pins})")
    clock = pins["clock_gate_clock_pin"]
    enable = pins["clock_gate_enable_pin"]
    out = pins["clock_gate_out_pin"]
    test = pins.get("clock_gate_test_pin")
    ports = [clock, enable] + ([test] if test else []) + [out]
    opened = f"{enable} | {test}" if test else enable
    return (f"module {name} ({', '.join(ports)});\n"
            f"  input {clock};\n  input {enable};\n" + (f"  input {test};\n" if test else "") +
            f"  output {out};\n  reg enable_latch;\n"
            f"  always @* if (!{clock}) enable_latch = {opened};\n"
            f"  assign {out} = {clock} & enable_latch;\nendmodule\n")


# cell models from the Liberty files
def write_cell_models(liberty, cells, work):
    raw = os.path.join(work, "liberty_cells.v")
    script = "; ".join([f"read_liberty -ignore_miss_func {path}" for path in liberty] + [f"write_verilog -noattr {raw}"])
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys could not read the Liberty files: {result.stderr.strip()[-500:]}")
    text = read_text(raw)
    gates = {name for name, cell in cells.items() if cell["gate"]}
    blocks = [block for block in re.split(r"(?=^module\s)", text, flags=re.M) if block.startswith("module")]
    kept = [block for block in blocks if re.match(r"module\s+(\w+)", block).group(1) not in gates]
    path = os.path.join(work, "cells.v")
    with open(path, "w") as handle:
        handle.write("// cell models for the scan shift: written by scripts/scan_shift.py from the Liberty files\n")
        handle.writelines(kept)
        for name in sorted(gates):
            handle.write(clock_gate_model(name, cells[name]))
    return path, {re.match(r"module\s+(\w+)", block).group(1) for block in kept} | gates


def module_names(paths):
    names = set()
    for path in paths:
        names |= set(re.findall(r"^\s*module\s+(\w+)", read_text(path), flags=re.M))
    return names


# Copies the netlist without the fill and tap cells, which have no pins and no model.
def write_netlist(source, work, modeled):
    path = os.path.join(work, "netlist.v")
    dropped = {}
    unknown = set()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\(")
    with open(source) as netlist, open(path, "w") as copy:
        for line in netlist:
            found = instance.match(line)
            if found and found.group(1) not in modeled and found.group(1) not in ("module", "input", "output", "wire"):
                if re.match(r"^\s*\w+\s+(\\\S+\s|\w+)\s*\(\s*\)\s*;\s*$", line):
                    dropped[found.group(1)] = dropped.get(found.group(1), 0) + 1
                    continue
                unknown.add(found.group(1))
            copy.write(line)
    if unknown:
        fail(f"the netlist has cells with pins and no model: {' '.join(sorted(unknown)[:10])}")
    return path, dropped


def main():
    args = parse_arguments()
    for path in [args.netlist, args.chains, args.bench] + args.liberty + args.models:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    os.makedirs(args.work, exist_ok=True)
    for name in ("vectors.hex", "scan.log"):
        if os.path.exists(os.path.join(args.work, name)):
            os.remove(os.path.join(args.work, name))

    # prediction
    chains = read_chains(args.chains)
    cells = read_liberty_cells(args.liberty)
    longest = max(chain["flops"] for chain in chains)
    cycles = longest + args.extra + longest
    if cycles > BENCH_DEPTH:
        fail(f"{cycles} cycles do not fit the bench's {BENCH_DEPTH}")
    generator = random.Random(args.seed)
    inputs, outputs, expected_checks = [], [], []
    for chain in chains:
        stages, tail_inversion = chain_stages(chain, cells)
        pattern = [generator.getrandbits(1) for _ in range(cycles)]
        inputs.append(pattern)
        outputs.append(predict(stages, tail_inversion, pattern))
        expected_checks.append(sum(value is not None for value in outputs[-1]))
        inversions = sum(stage["inverts"] + stage["ahead"] for stage in stages) + tail_inversion
        print(f"chain {chain['index']:2}: {chain['flops']} flops, {len(chain['elements']) - chain['flops']} latches, "
              f"{inversions} inversions, {expected_checks[-1]} bits to check")
    vectors = os.path.join(args.work, "vectors.hex")
    write_vectors(vectors, inputs, outputs, cycles)

    # models and netlist
    cell_models, modeled = write_cell_models(args.liberty, cells, args.work)
    modeled |= module_names(args.models)
    netlist, dropped = write_netlist(args.netlist, args.work, modeled)
    if dropped:
        print("left out, no pins: " + ", ".join(f"{count} {name}" for name, count in sorted(dropped.items())))

    # build and run
    build = os.path.join(args.work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--top-module", BENCH_TOP, "--Mdir", build, "-o", BENCH_TOP,
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0", cell_models, *args.models, netlist, args.bench]
    with open(os.path.join(args.work, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"the bench did not build, see {args.work}/build.log")
    run = [os.path.join(build, BENCH_TOP), f"+vectors={vectors}", f"+cycles={cycles}",
           f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"]
    log_path = os.path.join(args.work, "scan.log")
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT, timeout=1800).returncode
        except subprocess.TimeoutExpired:
            fail(f"the bench timed out, see {log_path}")
    text = read_text(log_path)
    for line in text.splitlines():
        if line.startswith("mismatch"):
            print(line)

    # verdict
    problems = []
    if status != 0:
        problems.append(f"the bench exited with {status}")
    for chain, expected in enumerate(expected_checks):
        found = re.search(rf"^chain {chain}: (\d+) bits checked, (\d+) mismatches$", text, flags=re.M)
        if not found:
            problems.append(f"chain {chain}: no result in {log_path}")
            continue
        checked, mismatches = int(found.group(1)), int(found.group(2))
        print(f"chain {chain:2}: {checked} bits checked, {mismatches} mismatches")
        if checked != expected:
            problems.append(f"chain {chain}: {checked} bits checked, {expected} predicted")
        if mismatches:
            problems.append(f"chain {chain}: {mismatches} mismatches")
    last = [line for line in text.splitlines() if line.startswith("SCAN ")]
    if not last or last[-1] != "SCAN PASS":
        problems.append("the bench did not end with SCAN PASS")
    if problems:
        fail("; ".join(problems))
    print(f"scan-shift: PASS: {CHAIN_COUNT} chains, {cycles} cycles, {sum(expected_checks)} scan_out bits as predicted")


if __name__ == "__main__":
    main()
