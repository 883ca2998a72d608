#!/usr/bin/env python3
"""Holds the hand-off abstract and timing models of a block to its netlist, pin plan, M7 reservation and corners."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PORT_EDGES, Report, read_settings  # noqa: E402
from check_m7 import read_lef_layers  # noqa: E402

CORNERS = ("SS", "TT", "FF")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
EDGE_UM = 0.001
# The reports carry the SDC's 5% OCV and the model carries none.
ARC_TOLERANCE = 0.10
ARC_PORT = "rec_valid"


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


def table_at(table, templates, slew, load):
    """Value of a delay table at an input slew and an output load, interpolated linearly."""
    template = templates[table["name"]]
    axes = {}
    for position in ("1", "2"):
        variable = template["attributes"].get(f"variable_{position}")
        index = table["attributes"].get(f"index_{position}") or template["attributes"].get(f"index_{position}")
        if variable:
            axes[variable] = numbers(index)
    slews = axes.get("input_net_transition", [0.0])
    loads = axes.get("total_output_net_capacitance", [0.0])
    rows = [numbers([row]) for row in table["attributes"]["values"]]
    if template["attributes"].get("variable_1") == "total_output_net_capacitance":
        rows = [list(column) for column in zip(*rows)]

    def locate(axis, value):
        upper = next((i for i in range(1, len(axis)) if axis[i] >= value), len(axis) - 1) if len(axis) > 1 else 0
        lower = max(upper - 1, 0)
        share = 0.0 if upper == lower else (value - axis[lower]) / (axis[upper] - axis[lower])
        return lower, upper, share

    r0, r1, rs = locate(slews, slew)
    c0, c1, cs = locate(loads, load)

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


def report_arrival(path, analysis):
    """Data arrival at the endpoint of the first path of one analysis (max or min) in a timing report."""
    with open(path) as stream:
        text = stream.read()
    match = re.search(rf"Path Type: {analysis}\b.*?^\s*([-\d.]+)\s+data arrival time", text, re.S | re.M)
    if not match:
        raise ViewError(f"{path}: no {analysis} path")
    return float(match.group(1))


def matches(name, pattern):
    """Glob match in which brackets stand for themselves, as in bus bit names."""
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def check_model(report, corner, path, design, ports, config, report_path, load):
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

    # clock-to-output against the layout's own report at the same corner
    if ARC_PORT not in pins:
        report.result(f"{corner} {ARC_PORT}", False, "no such pin in the model")
        return None
    delays = {}
    for analysis in ("max", "min"):
        arcs = [timing for timing in groups(pins[ARC_PORT], "timing")
                if timing["attributes"].get("timing_type") == "rising_edge"
                and ("sdf_cond" in timing["attributes"]) == (analysis == "min")]
        if not arcs:
            report.result(f"{corner} {ARC_PORT} {analysis}", False, "no clock-to-output arc in the model")
            return None
        tables = groups(arcs[0], "cell_rise") + groups(arcs[0], "cell_fall")
        values = [table_at(table, templates, 0.0, load) for table in tables]
        delays[analysis] = max(values) if analysis == "max" else min(values)
        arrival = report_arrival(report_path, analysis)
        ratio = arrival / delays[analysis]
        report.result(f"{corner} {ARC_PORT} {analysis}", abs(ratio - 1.0) <= ARC_TOLERANCE,
                      f"model {delays[analysis]:.1f} ps at {load:g} fF, layout report {arrival:.1f} ps"
                      f" (ratio {ratio:.3f}, limit 1 +/- {ARC_TOLERANCE:g})")
    figures = {f"{ARC_PORT} clock-to-output": delays["max"]}
    for clock in sorted(clocks & set(pins)):
        period = [timing for timing in groups(pins[clock], "timing")
                  if timing["attributes"].get("timing_type") == "minimum_period"]
        if period:
            tables = period[0]["groups"]
            figures[f"{clock} minimum period"] = max(numbers(table["attributes"]["values"])[0] for table in tables)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="folder of the views")
    parser.add_argument("--design", default="rsd")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the track grid")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--settings", required=True, help="layout settings (flow/setup.tcl)")
    parser.add_argument("--config", required=True, help="sign-off configuration, for the clocks and exempt ports")
    parser.add_argument("--reports", required=True, help="folder of the layout reports with handoff_CORNER.rpt")
    args = parser.parse_args()

    report = Report()
    print(f"check_views: {args.handoff}")
    try:
        ports = netlist_ports(args.netlist, args.design)
        settings = read_settings(args.settings)
        tech_layers, _ = read_lef_layers(args.tech_lef)
        with open(args.config, "rb") as stream:
            config = tomllib.load(stream)
        load = float(next(entry["load_ff"] for entry in config["timing"]["port"] if entry.get("name") == "*"))
        for name in ("frozen_die", "supply_pin_layer", "max_signal_layer", "reserved_track_period"):
            if name not in settings:
                raise ViewError(f"the settings have no {name}")

        macro = read_abstract(os.path.join(args.handoff, f"{args.design}.lef"), args.design)
        tracks = def_tracks(args.def_file, settings["max_signal_layer"])
        check_abstract(report, macro, ports, settings, tech_layers, tracks)

        by_figure = {}
        for corner in CORNERS:
            path = os.path.join(args.handoff, f"{args.design}_{corner}.lib")
            if not os.path.exists(path):
                report.result(f"{corner} view", False, f"no {path}")
                continue
            report_path = os.path.join(args.reports, f"handoff_{corner}.rpt")
            figures = check_model(report, corner, path, args.design, ports, config, report_path, load)
            for name, value in (figures or {}).items():
                by_figure.setdefault(name, {})[corner] = value

        # A view written with another corner loaded takes that corner's figures.
        for name, values in sorted(by_figure.items()):
            ordered = len(values) == len(CORNERS) and all(values[a] > values[b] for a, b in zip(CORNERS, CORNERS[1:]))
            listed = ", ".join(f"{corner} {value:.1f}" for corner, value in values.items())
            report.result(f"corner order of {name}", ordered, f"{listed} ps, slowest first expected")
        if not by_figure:
            report.result("corner order", False, "no figures to compare")
    except (ViewError, OSError, ValueError, KeyError, IndexError, StopIteration, subprocess.SubprocessError,
            tomllib.TOMLDecodeError) as error:
        print(f"check_views: cannot check: {error!r}")
        return 2
    print("check_views: " + ("FAIL: " + ", ".join(report.failed) if report.failed else "PASS"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
