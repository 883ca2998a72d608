#!/usr/bin/env python3
"""Holds a block's hand-off views to its netlist, pin plan, M7 reservation, corners and derates."""

import argparse
import fnmatch
import mmap
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PORT_EDGES, Report, read_settings  # noqa: E402
from check_m7 import read_lef_layers  # noqa: E402

CORNERS = ("SS", "TT", "FF")
MODES = {"func": "0", "shift": "1"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
EDGE_UM = 0.001
# The clock-to-output arcs are nominal, so the SDC's derate must take them to the layout's report within this
# share. A model that already carried the derate would miss by 5%.
DELAY_TOLERANCE = 0.015
# Setup and hold arcs carry the derate and must equal the report's within this many ps. Without it a check moves
# by 5% of its clock and data paths, 10 to 14 ps at FF and 17 to 25 ps at SS on rec_ready.
CHECK_TOLERANCE_PS = 2.5


class ViewError(Exception):
    pass


def netlist_ports(path, design):
    """Port bits of the design's module and their directions, from the declarations ahead of the first wire."""
    ports = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if re.match(rf"\s*module\s+{re.escape(design)}\b", line):
                inside = True
            elif inside and re.match(r"\s*(wire|endmodule)\b", line):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line) if inside else None
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise ViewError(f"no ports of module {design} in {path}")
    return ports


# abstract

def read_abstract(path, design):
    macro = {"size": None, "pins": {}, "obstructions": {}}
    inside = False
    pin_name = None
    pin = None
    in_obstructions = False
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", design]:
                inside = True
            elif not inside:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin_name = words[1]
                pin = {"direction": None, "use": "SIGNAL", "rects": []}
                macro["pins"][pin_name] = pin
                layer = None
            elif words[0] == "OBS":
                in_obstructions = True
                layer = None
            elif words[0] == "END" and len(words) == 1:
                in_obstructions = False
            elif words[0] == "END" and pin is not None and words[1] == pin_name:
                pin = None
            elif words[0] == "END" and words[1] == design:
                break
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].lower()
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = (layer, *(float(value) for value in words[1:5]))
                if in_obstructions:
                    macro["obstructions"].setdefault(layer, []).append(box[1:])
                elif pin is not None:
                    pin["rects"].append(box)
    if macro["size"] is None:
        raise ViewError(f"no MACRO {design} with a SIZE in {path}")
    return macro


def def_tracks(path, layer):
    """Units and the vertical track grid of a layer, from the DEF statements ahead of the first section."""
    units = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["VIAS"], ["PINS"], ["NETS"]):
                break
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if words[:2] == ["TRACKS", "X"] and layer in words[8:]:
                return units, int(words[2]), int(words[4]), int(words[6])
    raise ViewError(f"no vertical {layer} tracks in the header of {path}")


def check_abstract(report, macro, ports, settings, tech_layers, tracks):
    width, height = macro["size"]
    die = tuple(float(value) for value in settings["frozen_die"].split())
    report.result("abstract size", abs(width - die[0]) < EDGE_UM and abs(height - die[1]) < EDGE_UM,
                  f"{width:g} x {height:g} um, outline {die[0]:g} x {die[1]:g} um")

    signal_pins = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLIES}
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    report.result("abstract pins", not missing and not extra,
                  f"{len(signal_pins)} signal pins for {len(ports)} ports"
                  + (f", missing {missing[:8]}" if missing else "") + (f", not ports {extra[:8]}" if extra else ""))

    wrong = []
    for name, pin in sorted(signal_pins.items()):
        base = re.sub(r"\[\d+\]$", "", name)
        expected = next((edge for pattern, edge in PORT_EDGES if re.fullmatch(pattern, base)), None)
        touches = {
            "west": any(box[1] <= EDGE_UM for box in pin["rects"]),
            "east": any(box[3] >= width - EDGE_UM for box in pin["rects"]),
            "south": any(box[2] <= EDGE_UM for box in pin["rects"]),
            "north": any(box[4] >= height - EDGE_UM for box in pin["rects"]),
        }
        if expected is None or not touches[expected] or pin["direction"] != ports.get(name, pin["direction"]):
            wrong.append(f"{name} ({pin['direction']}) wants {expected}")
    report.result("abstract pin edges", not wrong,
                  f"{len(signal_pins) - len(wrong)} of {len(signal_pins)} on their edge with the netlist's direction"
                  + (f", wrong: {wrong[:8]}" if wrong else ""))

    supply_layer = settings["supply_pin_layer"]
    faults = []
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None or pin["use"] != use or not pin["rects"]:
            faults.append(f"{name} missing or not {use}")
        elif any(box[0] != supply_layer for box in pin["rects"]):
            faults.append(f"{name} has shapes off {supply_layer}")
    report.result("abstract supply pins", not faults,
                  f"VDD and VSS on {supply_layer}" if not faults else ", ".join(faults))

    routing = [name for name, values in tech_layers.items() if values.get("type") == "ROUTING"]
    top = settings["max_signal_layer"]
    signal_layers = routing[:routing.index(top) + 1]
    die_area = width * height
    short = []
    for layer in signal_layers[:-1]:
        area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in macro["obstructions"].get(layer, []))
        if area < 0.999 * die_area:
            short.append(f"{layer} {100 * area / die_area:.1f}%")
    report.result("abstract blockages", not short and top in macro["obstructions"],
                  f"{signal_layers[0]} to {signal_layers[-2]} blocked over the die, {top} "
                  + ("present" if top in macro["obstructions"] else "missing")
                  + (f", short: {short}" if short else ""))

    # every reserved track open by its keep-out, every other track blocked (database units)
    units, start, count, step = tracks
    period = int(settings["reserved_track_period"])
    width_units = round(float(tech_layers[top]["width"]) * units)
    keep = width_units // 2 + round(float(tech_layers[top]["spacing"]) * units)
    top_edge = round(height * units)
    rects = [tuple(round(value * units) for value in box) for box in macro["obstructions"].get(top, [])]
    closed = []
    open_tracks = []
    for index in range(count):
        x = start + index * step
        if index % period == 0:
            if any(x1 < x + keep and x2 > x - keep for x1, _, x2, _ in rects):
                closed.append(f"{x / units:.3f}")
        elif not any(x1 <= x - width_units // 2 and x2 >= x + width_units // 2 and y1 <= 0 and y2 >= top_edge
                     for x1, y1, x2, y2 in rects):
            open_tracks.append(f"{x / units:.3f}")
    reserved = len(range(0, count, period))
    report.result(f"abstract {top} reservation", not closed and not open_tracks,
                  f"{reserved - len(closed)} of {reserved} reserved tracks open, "
                  f"{count - reserved - len(open_tracks)} of {count - reserved} others blocked"
                  + (f", closed at x = {closed[:6]}" if closed else "")
                  + (f", open at x = {open_tracks[:6]}" if open_tracks else ""))


# timing models

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(path):
    """Liberty as nested groups: {"type", "name", "attributes", "groups"}."""
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", " ", stream.read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = {"type": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = tokens.index(";", index)
            stack[-1]["attributes"][word] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            values = [value.strip('"') for value in tokens[index + 2:close] if value != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = {"type": word, "name": values[0] if values else "", "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1]["attributes"][word] = values
                index = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
            continue
        index += 1
    if len(stack) != 1:
        raise ViewError(f"{path}: unbalanced braces")
    return root


def groups(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def numbers(values):
    return [float(value) for text in values for value in text.split(",") if value.strip()]


def table_at(table, templates, point):
    """Value of a table at a point {variable: value}, interpolated linearly; variables left out are 0."""
    template = templates.get(table["name"], {"attributes": {}})["attributes"]
    variables = [template.get("variable_1"), template.get("variable_2")]
    axes = [numbers(table["attributes"].get(f"index_{position}") or template.get(f"index_{position}") or ["0"])
            for position in ("1", "2")]
    rows = [numbers([row]) for row in table["attributes"]["values"]]
    if variables[1] is None:
        rows = [[value] for value in rows[0]]
        axes[1] = [0.0]
    if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
        raise ViewError(f"table {table['type']} does not fit its indices")

    def locate(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = next((i for i in range(1, len(axis)) if axis[i] >= value), len(axis) - 1)
        lower = upper - 1
        return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

    r0, r1, rs = locate(axes[0], point.get(variables[0], 0.0))
    c0, c1, cs = locate(axes[1], point.get(variables[1], 0.0))

    def row_at(row):
        return rows[row][c0] + cs * (rows[row][c1] - rows[row][c0])

    return row_at(r0) + rs * (row_at(r1) - row_at(r0))


def read_model(path, design):
    library = groups(parse_liberty(path), "library")
    if not library:
        raise ViewError(f"{path}: no library group")
    templates = {group["name"]: group for group in groups(library[0], "lu_table_template")}
    cells = [cell for cell in groups(library[0], "cell") if cell["name"] == design]
    if not cells:
        raise ViewError(f"{path}: no cell {design}")
    pins = {}
    for pin in groups(cells[0], "pin") + [bit for bus in groups(cells[0], "bus") for bit in groups(bus, "pin")]:
        pins[pin["name"]] = pin
    return templates, pins


def read_with_sta(path):
    """Pin bits of the model as OpenSTA reads it, and its errors and warnings."""
    script = (f"read_liberty {{{path}}}\n"
              "foreach pin [get_lib_pins */*/*] { puts \"PIN [get_name $pin] [get_property $pin direction]\" }\n")
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit"], input=script, capture_output=True,
                            text=True, timeout=300)
    lines = (result.stdout + result.stderr).splitlines()
    problems = [line for line in lines if re.match(r"(Error|Warning)", line)]
    if result.returncode != 0:
        problems.append(f"exit code {result.returncode}")
    rows = [line.split() for line in lines]
    pins = {words[1]: words[2] for words in rows if words[:1] == ["PIN"] and len(words) == 3}
    return pins, problems


def arcs_of(pin, kind, related=None):
    """Timing groups of a pin by timing type, split into late arcs and early arcs (those with an sdf_cond)."""
    found = {"late": [], "early": []}
    for timing in groups(pin, "timing"):
        attributes = timing["attributes"]
        if attributes.get("timing_type") == kind and related in (None, attributes.get("related_pin")):
            found["early" if "sdf_cond" in attributes else "late"].append(timing)
    return found


def worst(arcs, templates, point, tables, pick):
    values = [table_at(table, templates, point) for timing in arcs for kind in tables
              for table in groups(timing, kind)]
    if not values:
        raise ViewError(f"no {' or '.join(tables)} table")
    return pick(values)


def global_derates(path):
    """Early and late derates that an SDC sets on the whole design."""
    found = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] != ["set_timing_derate"] or "[" in line:
                continue
            for side in ("early", "late"):
                if f"-{side}" in words:
                    found[side] = float(words[-1])
    if set(found) != {"early", "late"}:
        raise ViewError(f"{path}: no early and late derate on the whole design")
    return found


# timing reports

def report_paths(path):
    """Paths of a timing report, each with its type (max or min), start and end, and its text."""
    with open(path) as stream:
        text = stream.read()
    paths = []
    for block in re.split(r"(?m)^Startpoint: ", text)[1:]:
        end = re.search(r"(?m)^Endpoint: (\S+)", block)
        kind = re.search(r"(?m)^Path Type: (max|min)\b", block)
        if not end or not kind:
            raise ViewError(f"{path}: a path without endpoint or type")
        paths.append({"start": block.split()[0], "end": end.group(1), "type": kind.group(1), "text": block})
    return paths


def find_path(paths, path_name, kind, start=None, end=None):
    for path in paths:
        if path["type"] == kind and start in (None, path["start"]) and end in (None, path["end"]):
            return path
    raise ViewError(f"{path_name}: no {kind} path " + (f"from {start}" if start else f"to {end}"))


def report_value(path, label, column=0, required=True):
    """A column (0: delay, 1: time) of the first report line with this label; a line with one number has only 0."""
    pattern = r"(?m)^\s*([-\d.]+)(?:\s+([-\d.]+))?\s+(?:[v^]\s+)?" + re.escape(label)
    match = re.search(pattern, path["text"])
    if not match or match.group(column + 1) is None:
        if required:
            raise ViewError(f"no '{label}' in the path from {path['start']} to {path['end']}")
        return 0.0
    return float(match.group(column + 1))


def inner_constraint(path):
    """Setup (max) or hold (min) of an input path inside the block: its data delay from the port against the
    capturing register's clock latency and check, both as the report derates them."""
    text = path["text"]
    edges = re.findall(r"(?m)^\s*[-\d.]+\s+([-\d.]+)\s+clock \S+ \((?:rise|fall) edge\)", text)
    if len(edges) < 2:
        raise ViewError(f"no capture edge in the path from {path['start']}")
    data = report_value(path, "data arrival time") - report_value(path, "input external delay", column=1)
    clock = (report_value(path, "data required time") - float(edges[1]) - report_value(path, "clock uncertainty")
             - report_value(path, "clock reconvergence pessimism", required=False))
    return data - clock if path["type"] == "max" else clock - data


def matches(name, pattern):
    """Glob match in which brackets stand for themselves, as in bus bit names."""
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def check_model(report, corner, path, design, ports, config, report_path, load, derates, output, input_port):
    sta_pins, problems = read_with_sta(path)
    report.result(f"{corner} OpenSTA read", not problems,
                  "no error or warning" if not problems else f"{len(problems)} messages, first: {problems[0]}")
    if problems:
        return None
    templates, pins = read_model(path, design)
    missing = sorted(name for name in ports if name not in pins or name not in sta_pins)
    extra = sorted(name for name in pins if name not in ports)
    report.result(f"{corner} pins", not missing and not extra,
                  f"{len(pins)} pin bits read, {len(set(sta_pins) & set(ports))} by OpenSTA, for {len(ports)} ports"
                  + (f", missing {missing[:8]}" if missing else "") + (f", not ports {extra[:8]}" if extra else ""))

    clocks = {name for group in config.get("related_clocks", []) for name in group}
    held = {name for entry in config.get("inserted", []) for name in entry.get("hold", {})}
    allowed = config.get("allow", [])
    exempt_names = [name for entry in allowed if entry.get("what") in ("unread_input", "constant_output")
                    for name in entry["names"]]
    resets = {name for entry in config.get("crossing", []) if entry.get("scheme") == "reset" for name in entry["from"]}
    untimed = []
    exempt = 0
    for name, direction in sorted(ports.items()):
        pin = pins.get(name)
        if pin is None:
            continue
        if name in held or any(matches(name, pattern) for pattern in exempt_names):
            exempt += 1
            continue
        kinds = {timing["attributes"].get("timing_type", "") for timing in groups(pin, "timing")}
        if name in clocks:
            wanted = pin["attributes"].get("clock") == "true"
        elif direction == "output":
            wanted = bool(kinds & {"rising_edge", "falling_edge"})
        else:
            wanted = any(kind.startswith("setup_") for kind in kinds)
            wanted = wanted and (name in resets or any(kind.startswith("hold_") for kind in kinds))
        if not wanted:
            untimed.append(name)
    report.result(f"{corner} arcs", not untimed,
                  f"{len(pins) - exempt - len(untimed)} ports with their clock or arcs, "
                  f"{exempt} held, unread or constant"
                  + (f", without arcs: {untimed[:8]}" if untimed else ""))

    paths = report_paths(report_path)
    for name in (output, input_port):
        if name not in pins:
            report.result(f"{corner} {name}", False, "no such pin in the model")
            return None

    # nominal clock-to-output, scaled by the SDC's derate, against the layout's report
    point = {"input_net_transition": 0.0, "total_output_net_capacitance": load}
    delays = {}
    for analysis, side, pick in (("max", "late", max), ("min", "early", min)):
        arcs = arcs_of(pins[output], "rising_edge")[side]
        if not arcs:
            report.result(f"{corner} {output} {analysis}", False, f"no {side} clock-to-output arc in the model")
            return None
        delays[analysis] = worst(arcs, templates, point, ("cell_rise", "cell_fall"), pick)
        scaled = delays[analysis] * derates[side]
        arrival = report_value(find_path(paths, report_path, analysis, end=output), "data arrival time")
        ratio = arrival / scaled
        report.result(f"{corner} {output} {analysis}", abs(ratio - 1.0) <= DELAY_TOLERANCE,
                      f"model {delays[analysis]:.1f} ps at {load:g} fF x {derates[side]:g} = {scaled:.1f} ps, "
                      f"layout report {arrival:.1f} ps (ratio {ratio:.3f}, limit 1 +/- {DELAY_TOLERANCE:g})")

    # derated setup and hold against the same checks inside the block
    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
    for analysis, kind in (("max", "setup_rising"), ("min", "hold_rising")):
        arcs = arcs_of(pins[input_port], kind)
        arcs = arcs["late"] + arcs["early"]
        if not arcs:
            report.result(f"{corner} {input_port} {kind}", False, "no such arc in the model")
            return None
        model = worst(arcs, templates, point, ("rise_constraint", "fall_constraint"), max)
        inside = inner_constraint(find_path(paths, report_path, analysis, start=input_port))
        report.result(f"{corner} {input_port} {kind.split('_')[0]}", abs(model - inside) <= CHECK_TOLERANCE_PS,
                      f"model {model:.1f} ps, layout report {inside:.1f} ps (limit +/- {CHECK_TOLERANCE_PS:g} ps)")

    figures = {f"{output} clock-to-output": delays["max"]}
    for clock in sorted(clocks & set(pins)):
        period = [timing for timing in groups(pins[clock], "timing")
                  if timing["attributes"].get("timing_type") == "minimum_period"]
        if period:
            figures[f"{clock} minimum period"] = max(numbers(table["attributes"]["values"])[0]
                                                     for table in period[0]["groups"])
        latency = arcs_of(pins[clock], "max_clock_tree_path")["late"]
        if latency:
            figures[f"{clock} latency"] = worst(latency, templates, {}, ("cell_rise", "cell_fall"), max)
    return figures


# parasitics, constraints, layout

def check_parasitics(report, corner, path, design, ports):
    """Design, ports and nets of a SPEF file; returns its wire capacitance in pF."""
    names = {}
    port_names = set()
    nets = 0
    capacitance = 0.0
    section = None
    header = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                words = line.split()
                nets += 1
                capacitance += float(words[2])
                continue
            if nets:
                continue
            words = line.split()
            if not words:
                continue
            if words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0] in ("*DESIGN", "*C_UNIT"):
                header[words[0]] = words[1:]
            elif section == "*NAME_MAP" and len(words) == 2 and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif section == "*PORTS" and len(words) >= 2:
                port_names.add(names.get(words[0], words[0]).replace("\\", ""))
    unit = {"PF": 1.0, "FF": 1e-3}.get(header.get("*C_UNIT", ["", ""])[1].upper())
    design_name = " ".join(header.get("*DESIGN", [])).strip('"')
    missing = sorted(set(ports) - port_names)
    faults = []
    if design_name != design:
        faults.append(f"design {design_name or 'missing'}")
    if unit is None:
        faults.append(f"capacitance unit {header.get('*C_UNIT')}")
    if missing:
        faults.append(f"ports missing {missing[:8]}")
    if not nets:
        faults.append("no nets")
    total = capacitance * float(header.get("*C_UNIT", ["1"])[0]) * (unit or 0.0)
    report.result(f"{corner} parasitics", not faults,
                  f"{nets} nets, {total:.3f} pF of wire, {len(port_names)} ports"
                  + (", " + ", ".join(faults) if faults else ""))
    return total if not faults else None


def check_constraints(report, mode, path, clocks):
    """A mode's SDC stands alone, creates every clock, holds scan_en for its mode and sets the derates."""
    with open(path) as stream:
        text = stream.read()
    faults = []
    if re.search(r"(?m)^\s*source\s", text):
        faults.append("sources another file")
    created = set(re.findall(r"(?m)^create_clock\s.*-name\s+(\S+)", text))
    if clocks - created:
        faults.append(f"no clock {sorted(clocks - created)}")
    case = re.search(r"(?m)^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?scan_en\}?\]", text)
    if not case or case.group(1) != MODES[mode]:
        faults.append(f"scan_en held at {case.group(1) if case else 'nothing'}, not {MODES[mode]}")
    derates = None
    try:
        derates = global_derates(path)
    except ViewError as error:
        faults.append(str(error))
    report.result(f"{mode} constraints", not faults,
                  f"clocks {', '.join(sorted(created & clocks))}, scan_en {case.group(1) if case else '-'}"
                  + (f", derates early {derates['early']:g} late {derates['late']:g}" if derates else "")
                  + (", " + ", ".join(faults) if faults else ""))
    return derates


def check_layout(report, path, design):
    """The GDS starts as a stream file and holds a structure of the design's name."""
    name = design.encode()
    name += b"\0" * (len(name) % 2)
    record = (4 + len(name)).to_bytes(2, "big") + b"\x06\x06" + name
    with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        header = data[:4] == b"\x00\x06\x00\x02"
        found = data.find(record) >= 0
        size = len(data)
    report.result("layout", header and found,
                  f"{size / 1e6:.1f} MB, " + ("stream header" if header else "no stream header")
                  + f", structure {design} " + ("present" if found else "missing"))


def check_netlists(report, handoff, design, ports):
    """The netlist with supplies has the same signal ports, VDD and VSS, and more cells (fill and taps)."""
    supplied = netlist_ports(os.path.join(handoff, f"{design}_pg.v"), design)
    signals = {name: direction for name, direction in supplied.items() if name not in SUPPLIES}
    counts = []
    for name in (f"{design}.v", f"{design}_pg.v"):
        with open(os.path.join(handoff, name)) as stream:
            counts.append(sum(1 for line in stream if re.match(r"\s*\S+\s+\S+\s*\(", line)))
    faults = []
    if signals != ports:
        faults.append("signal ports differ")
    if set(SUPPLIES) - set(supplied):
        faults.append("no VDD or VSS port")
    if counts[1] <= counts[0]:
        faults.append("no physical-only cells left out of the timing netlist")
    report.result("netlists", not faults,
                  f"{len(ports)} ports, {counts[0]} instances for timing, {counts[1]} with fill and taps"
                  + (", " + ", ".join(faults) if faults else ""))


def check_chains(report, path, ports):
    """Every scan port of the design starts or ends exactly one chain of the list."""
    chains = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["chain"]:
                if len(words) != 5:
                    raise ViewError(f"{path}: unread chain line {line.strip()}")
                chains.append((words[2], words[3], int(words[4])))
    ends = [name for chain in chains for name in chain[:2]]
    scan_ports = sorted(name for name in ports if re.match(r"scan_(in|out)\[", name))
    faults = []
    if sorted(ends) != scan_ports:
        faults.append("chain ends and scan ports differ")
    if any(ports.get(chain[0]) != "input" or ports.get(chain[1]) != "output" for chain in chains):
        faults.append("a chain starts at no input or ends at no output")
    lengths = [chain[2] for chain in chains]
    report.result("scan chains", bool(chains) and not faults,
                  f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops"
                  + (", " + ", ".join(faults) if faults else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder of the views")
    parser.add_argument("--design", default="rsd")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the track grid")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--settings", required=True, action="append",
                        help="layout settings (flow/setup.tcl), then the files that change them, later ones winning")
    parser.add_argument("--config", required=True, help="sign-off configuration, for the clocks and exempt ports")
    parser.add_argument("--reports", required=True, help="folder of the layout reports with handoff_CORNER.rpt")
    parser.add_argument("--output", default="rec_valid", help="output whose clock-to-output arcs are compared")
    parser.add_argument("--input", default="rec_ready", help="input whose setup and hold arcs are compared")
    args = parser.parse_args()

    report = Report()
    print(f"check_views: {args.handoff}")
    view = os.path.join(args.handoff, args.design)
    try:
        ports = netlist_ports(f"{view}.v", args.design)
        settings = {}
        for path in args.settings:
            settings.update(read_settings(path))
        tech_layers, _ = read_lef_layers(args.tech_lef)
        with open(args.config, "rb") as stream:
            config = tomllib.load(stream)
        load = float(next(entry["load_ff"] for entry in config["timing"]["port"] if entry.get("name") == "*"))
        clocks = {name for group in config.get("related_clocks", []) for name in group}
        for name in ("frozen_die", "supply_pin_layer", "max_signal_layer", "reserved_track_period"):
            if name not in settings:
                raise ViewError(f"the settings have no {name}")

        check_layout(report, f"{view}.gds", args.design)
        check_netlists(report, args.handoff, args.design, ports)
        check_chains(report, f"{view}_scan_chains.txt", ports)
        macro = read_abstract(f"{view}.lef", args.design)
        tracks = def_tracks(args.def_file, settings["max_signal_layer"])
        check_abstract(report, macro, ports, settings, tech_layers, tracks)

        derates = {}
        for mode in MODES:
            path = f"{view}_{mode}.sdc"
            if not os.path.exists(path):
                report.result(f"{mode} constraints", False, f"no {path}")
                continue
            derates[mode] = check_constraints(report, mode, path, clocks)

        wire = {}
        for corner in CORNERS:
            path = f"{view}_{corner}.spef"
            if not os.path.exists(path):
                report.result(f"{corner} parasitics", False, f"no {path}")
                continue
            wire[corner] = check_parasitics(report, corner, path, args.design, ports)

        by_figure = {}
        for corner in CORNERS:
            path = f"{view}_{corner}.lib"
            if not os.path.exists(path):
                report.result(f"{corner} view", False, f"no {path}")
                continue
            if not derates.get("func"):
                report.result(f"{corner} view", False, "no derates from the functional constraints")
                continue
            report_path = os.path.join(args.reports, f"handoff_{corner}.rpt")
            figures = check_model(report, corner, path, args.design, ports, config, report_path, load,
                                  derates["func"], args.output, args.input)
            for name, value in (figures or {}).items():
                by_figure.setdefault(name, {})[corner] = value

        # A view written with another corner loaded takes that corner's figures.
        for name, values in sorted(by_figure.items()):
            ordered = len(values) == len(CORNERS) and all(values[a] > values[b] for a, b in zip(CORNERS, CORNERS[1:]))
            listed = ", ".join(f"{corner} {value:.1f}" for corner, value in values.items())
            report.result(f"corner order of {name}", ordered, f"{listed} ps, slowest first expected")
        if not by_figure:
            report.result("corner order", False, "no figures to compare")
        if wire and all(value is not None for value in wire.values()):
            listed = ", ".join(f"{corner} {value:.3f}" for corner, value in wire.items())
            print(f"  wire capacitance: {listed} pF")
    except (ViewError, OSError, ValueError, KeyError, IndexError, StopIteration, subprocess.SubprocessError,
            tomllib.TOMLDecodeError) as error:
        print(f"check_views: cannot check: {error!r}")
        return 2
    print("check_views: " + ("FAIL: " + ", ".join(report.failed) if report.failed else "PASS"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
