"""Register accounting and report reading for tools/equiv.py --every-point."""

import gzip
import json
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
RECORD = "ladder.txt"
OPEN_KEYS = ("open", "broken", "agreed_open", "one_sided", "cell_mismatch")


class Cell:
    def __init__(self, kind, inputs, outputs):
        self.kind = kind
        self.inputs = inputs
        self.outputs = outputs

    def tie_value(self):
        if self.inputs or len(self.outputs) != 1:
            return None
        return {"0": 0, "1": 1}.get(next(iter(self.outputs.values())))

    def is_buffer(self):
        return len(self.inputs) == 1 and list(self.outputs.values()) == self.inputs


def read_cells(libs):
    """Library cells by name, each a flop, another storage cell (latch, clock gate) or logic."""
    cells = {}
    for lib in libs:
        with (gzip.open(lib, "rt") if lib.endswith(".gz") else open(lib)) as stream:
            text = stream.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?(\w+)"?\s*\)', chunk).group(1)
            if re.search(r"\n\s*ff\s*\(", chunk):
                kind = "flop"
            elif re.search(r"\n\s*(latch|statetable)\s*\(", chunk):
                kind = "storage"
            else:
                kind = "logic"
            inputs, outputs = [], {}
            pins = list(re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)', chunk))
            for index, pin in enumerate(pins):
                body = chunk[pin.end():pins[index + 1].start() if index + 1 < len(pins) else len(chunk)]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', body)
                if direction and direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = re.sub(r"[\s()]", "", function.group(1)) if function else None
            cells[name] = Cell(kind, inputs, outputs)
    return cells


def read_instances(path, cells):
    """Instances of library cells in a netlist: name to master and connections."""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for master, name, pins in INSTANCE.findall(text):
        if master in cells:
            connections = {pin: net.lstrip("\\") for pin, net in CONNECTION.findall(pins)}
            instances[name.lstrip("\\")] = (master, connections)
    return instances


def flat(instance):
    return instance.replace("/", ".")


def record_lines(folder):
    """Register lines of the synthesis record in a stages folder: source, fate, instance, pin, polarity, detail."""
    path = os.path.join(folder, RECORD)
    if not os.path.exists(path):
        sys.exit(f"equiv: no register record {path}")
    lines = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if not line.startswith("#") and len(fields) >= 6 and fields[0] not in ("stage", "array"):
                lines.append(fields)
    return lines


def read_pairs(path, check, want):
    pairs = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2 or not check(words[1]):
                sys.exit(f"equiv: {path}: want {want} a line, not '{line.strip()}'")
            pairs[words[0]] = words[1]
    return pairs


def rename_registers(folders, path):
    """The copied records with registers under the names of the cells that a later step put them on."""
    renames = read_pairs(path, lambda word: True, "the synthesized instance and the netlist's")
    found = set()
    for folder in folders:
        record = os.path.join(folder, RECORD)
        with open(record) as handle:
            lines = handle.readlines()
        for index, line in enumerate(lines):
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 6 and flat(fields[2]) in renames:
                found.add(flat(fields[2]))
                fields[2] = renames[flat(fields[2])]
                lines[index] = "\t".join(fields) + "\n"
        with open(record, "w") as handle:
            handle.writelines(lines)
    if renames.keys() - found:
        sys.exit("equiv: the synthesis record names no register " + ", ".join(sorted(renames.keys() - found)))
    return renames


def listed(names):
    names = sorted(names)
    return ", ".join(names[:8]) + (f" and {len(names) - 8} more" if len(names) > 8 else "")


def account_registers(inputs, folders, libs, spare_path):
    """Each flop of the netlist must be a register of the synthesis record or a declared untaken spare flop that
    loads its constant. Each other storage cell must be a clock gate of the reference or a latch on the chains."""
    cells = read_cells(libs)
    netlist = read_instances(os.path.join(inputs, "net.v"), cells)
    reference = read_instances(os.path.join(inputs, "ref.v"), cells)
    spares = read_pairs(spare_path, lambda word: word in ("0", "1"), "an instance and 0 or 1") if spare_path else {}

    drivers, readers = {}, {}
    for name, (master, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in cells[master].outputs:
                drivers[net] = master
            else:
                readers.setdefault(net, []).append((name, master, pin))

    records = [fields for folder in folders for fields in record_lines(folder)]
    recorded = {flat(fields[2]) for fields in records if fields[2] != "-"}
    removed = {fields[0] for fields in records if fields[2] == "-"}
    sources = {fields[0] for fields in records}
    flops = {name for name, (master, _) in netlist.items() if cells[master].kind == "flop"}
    storage = {name for name, (master, _) in netlist.items() if cells[master].kind == "storage"}
    gates = {name for name, (master, _) in reference.items() if cells[master].kind == "storage"}
    declared = set(spares)

    problems = []
    if recorded - flops:
        problems.append("registers of the synthesis record that the netlist lacks: " + listed(recorded - flops))
    if declared - flops:
        problems.append("declared spare flops that are no flops of the netlist: " + listed(declared - flops))
    if declared & recorded:
        problems.append("declared spare flops that the synthesis record names: " + listed(declared & recorded))
    for name in sorted(declared & flops):
        data = netlist[name][1].get("D", "")
        if data not in drivers or cells[drivers[data]].tie_value() != int(spares[name]):
            problems.append(f"declared spare flop {name} does not load the constant {spares[name]}")
    if flops - recorded - declared:
        problems.append("flops without partner that are not declared: " + listed(flops - recorded - declared))
    if gates - storage:
        problems.append("clock gates of the reference that the netlist lacks: " + listed(gates - storage))

    # lockup latches of the chains, which feed scan inputs through buffers at most
    def scan_only(net, depth=0):
        for name, master, pin in readers.get(net, []):
            if cells[master].is_buffer() and depth < 16:
                output = next(iter(cells[master].outputs))
                if not scan_only(netlist[name][1].get(output, ""), depth + 1):
                    return False
            elif not (cells[master].kind == "flop" and pin == "SI"):
                return False
        return True

    latches = storage - gates
    for name in sorted(latches):
        master, pins = netlist[name]
        if not all(scan_only(pins.get(pin, "")) for pin in cells[master].outputs):
            problems.append(f"storage cell {name} has no partner and feeds more than scan inputs")

    if problems:
        for problem in problems:
            print("equiv: " + problem)
        sys.exit("equiv: FAILED, registers without partner that are not accounted for")
    return {"paired": len(recorded), "spares": len(declared), "removed": len(removed), "gates": len(gates),
            "latches": len(latches), "stores": [len(sources) + len(gates), len(flops) + len(storage)]}


def check_report(work, tally):
    """After exit 0 the report must show every compare point compared and proved, none open, one-sided or let off,
    the checker's store counts equal to the accounting's, and the synthesis record in use."""
    try:
        with open(os.path.join(work, "report.json")) as handle:
            report = json.load(handle)
        designs = {design["role"]: design for design in report["designs"]}
        comparison, counted = report["comparison"], report["counted"]
        points = designs["golden"]["compare_points"]["collected"]
        problems = []
        if (report["verdict"], report["exit_code"], report["end"]) != ("EQUIVALENT", 0, "pass"):
            problems.append(f"verdict {report['verdict']}, exit {report['exit_code']}, end {report['end']}")
        if not comparison["compare_points_comparable"] == comparison["compare_points_compared"] == points:
            problems.append(f"{comparison['compare_points_compared']} of {points} points compared")
        if comparison["differences_found"] or comparison["sat_result"] != "UNSAT":
            problems.append(f"{comparison['differences_found']} differences, solver {comparison['sat_result']}")
        for role, design in sorted(designs.items()):
            left = {key: design["compare_points"][key] for key in OPEN_KEYS}
            left.update(design["compare_points"]["skipped"])
            left["one-sided inputs"] = design["free_variables"]["one_sided"]
            problems += [f"{role}: {value} points {key}" for key, value in left.items() if value]
        if counted["sinks_let_off"] or counted["ports_for_bits"] or any(counted["no_source_let_off"]):
            problems.append("points let off: " + json.dumps(counted))
        if counted["stores"] != tally["stores"]:
            problems.append(f"the checker counts {counted['stores']} stores, the accounting {tally['stores']}")
        if "ladder: it served" not in report["hints"]:
            problems.append("the synthesis record did not serve: " + report["hints"])
        outputs, pins = counted["outputs_compared"], counted["box_pins_compared"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"equiv: FAILED, the report cannot be read ({error!r})")
    if problems:
        for problem in problems:
            print("equiv: " + problem)
        sys.exit("equiv: FAILED, not every point is proved")

    print(f"equiv: {points} points proved ({outputs} outputs, {pins} macro pins)")
    print(f"equiv: {tally['paired']} registers paired by the synthesis record ({tally['renamed']} renamed), "
          f"{tally['spares']} untaken spare flops declared constant without partner, {tally['removed']} registers "
          f"of the RTL removed by synthesis")
    latches = tally["latches"]
    print(f"equiv: {tally['gates']} clock gates paired by name, {latches} lockup latch{'' if latches == 1 else 'es'} "
          f"of the chains without partner")
