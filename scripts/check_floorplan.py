#!/usr/bin/env python3
"""Holds a placed DEF, the scan chain file and the layout settings to the floorplan and scan targets."""

import argparse
import bisect
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_m7 import DefError, header, read_lef_layers, statements  # noqa: E402

# Edge of every port, by the specification's pin plan
PORT_EDGES = (
    (r"s_axis_.*", "west"),
    (r"m_axis_.*", "east"),
    (r"rec_.*", "east"),
    (r"s_axil_.*", "north"),
    (r"irq", "north"),
    (r"(core|cfg)_(clk|rst_n)", "north"),
    (r"scan_.*", "south"),
)
CHANNEL_MIN_UM = 16.0 - 0.001
FLUSH_UM = 0.3
ORIENT_FLIPS_X = {"N": False, "FS": False, "FN": True, "S": True}


def read_settings(path):
    """Plain 'set name value' lines of the layout settings."""
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_macros(paths):
    """Size and, for blocks, the side that holds the signal pins (as drawn, orientation N)."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        use = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"pins_x": []}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS":
                    macros[name]["class"] = words[1].rstrip(";")
                elif name and words[0] == "PIN":
                    pin = words[1]
                    use = "SIGNAL"
                elif pin and words[0] == "USE":
                    use = words[1].rstrip(";")
                elif pin and words[0] == "RECT" and use not in ("POWER", "GROUND"):
                    macros[name]["pins_x"].append((float(words[1]), float(words[3])))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


def pin_side(macro):
    width = macro["size"][0]
    xs = macro["pins_x"]
    if not xs:
        return None
    if all(x1 <= 0.05 for x1, _ in xs):
        return "west"
    if all(x2 >= width - 0.05 for _, x2 in xs):
        return "east"
    return "other"


def read_placed_def(path):
    components = {}
    pins = {}
    blockages = []
    rows = []
    for section, tokens in statements(path, ("COMPONENTS", "PINS", "BLOCKAGES")):
        if not tokens:
            continue
        if section == "HEADER" and tokens[0] == "ROW":
            x, y = int(tokens[3]), int(tokens[4])
            count_x, count_y = int(tokens[7]), int(tokens[9])
            step_x = int(tokens[11]) if len(tokens) > 11 else 0
            rows.append((x, y, count_x, count_y, step_x))
        elif section == "COMPONENTS" and tokens[0] == "-":
            component = {"master": tokens[2], "status": None}
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                    component["status"] = token
                    component["x"] = int(tokens[index + 2])
                    component["y"] = int(tokens[index + 3])
                    component["orient"] = tokens[index + 5]
            components[tokens[1]] = component
        elif section == "PINS" and tokens[0] == "-":
            pin = {"layers": []}
            for index, token in enumerate(tokens):
                if token == "LAYER":
                    pin["layers"].append(tokens[index + 1])
                elif token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                    pin["x"] = int(tokens[index + 2])
                    pin["y"] = int(tokens[index + 3])
                elif token == "USE":
                    pin["use"] = tokens[index + 1]
            pins[tokens[1]] = pin
        elif section == "BLOCKAGES" and tokens[0] == "-":
            numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
            kind = tokens[1]
            layer = tokens[2] if kind == "LAYER" else None
            blockages.append({"kind": kind, "layer": layer, "soft": "SOFT" in tokens,
                              "box": tuple(numbers[-4:]) if len(numbers) >= 4 else None})
    return components, pins, blockages, rows


class Report:
    def __init__(self):
        self.failed = []

    def result(self, name, passed, text):
        print(f"  {'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failed.append(name)


def core_box(rows, site_height=270):
    if not rows:
        raise DefError("the DEF has no rows")
    x1 = min(row[0] for row in rows)
    y1 = min(row[1] for row in rows)
    x2 = max(row[0] + row[2] * row[4] for row in rows)
    y2 = max(row[1] + row[3] * site_height for row in rows)
    return x1, y1, x2, y2


def check_utilization(report, path, lef, settings):
    units, die, _ = header(path)
    components, _, _, rows = read_placed_def(path)
    x1, y1, x2, y2 = core_box(rows)
    core_area = (x2 - x1) * (y2 - y1) / units / units
    used = 0.0
    for name, component in components.items():
        macro = lef.get(component["master"])
        if macro is None:
            raise DefError(f"no LEF size for {component['master']}")
        if macro.get("class") in ("CORE", "BLOCK") or component["master"].startswith("TAPCELL"):
            if component["master"].startswith(("FILLER", "DECAP")):
                continue
            used += macro["size"][0] * macro["size"][1]
    target = float(settings["target_utilization"])
    utilization = 100.0 * used / core_area
    report.result("utilization", abs(utilization - target) <= 1.0,
                  f"{utilization:.2f}% of a {core_area:.0f} um2 core in {os.path.basename(path)}, target {target:g} +/- 1%")


def check_outline(report, die, settings, units):
    """Width to height, within 1% of aspect_ratio or inside aspect_ratio_range; the die, where the settings fix it."""
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    if "aspect_ratio_range" in settings:
        low, high = (float(value) for value in settings["aspect_ratio_range"].split())
        report.result("outline", low <= ratio <= high, f"width:height {ratio:.3f}, range {low:g} to {high:g}")
    else:
        target = float(settings["aspect_ratio"])
        report.result("outline", abs(ratio / target - 1.0) <= 0.01,
                      f"width:height {ratio:.3f}, target {target:g} +/- 1%")
    fixed = settings.get("frozen_die", "").split()
    if len(fixed) == 2:
        width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
        want = tuple(float(value) for value in fixed)
        report.result("die", abs(width - want[0]) <= 0.001 and abs(height - want[1]) <= 0.001,
                      f"{width:.3f} x {height:.3f} um ({width * height:.1f} um2), "
                      f"settings {want[0]:.3f} x {want[1]:.3f} um")


# A room for a later change is a soft placement blockage at least this wide on both sides; the channels' mouths are
# 4 um deep.
ROOM_MIN_UM = 8.0


def check_keepouts(report, blockages, rows, settings, units):
    """The rooms for a later change: eco_reserve_pct of the core in soft blockages, within half a point."""
    x1, y1, x2, y2 = core_box(rows)
    core_area = (x2 - x1) * (y2 - y1) / units / units
    rooms = [block["box"] for block in blockages
             if block["kind"] == "PLACEMENT" and block["soft"] and block["box"] is not None
             and min(block["box"][2] - block["box"][0], block["box"][3] - block["box"][1]) >= ROOM_MIN_UM * units]
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in rooms) / units / units
    share = 100.0 * area / core_area
    target = float(settings.get("eco_reserve_pct", 0))
    report.result("keep-outs", abs(share - target) <= 0.5,
                  f"{len(rooms)} rooms for a later change, {share:.2f}% of the core, settings {target:g}%")


def edge_of(pin, die, units):
    x, y = pin["x"], pin["y"]
    tolerance = units  # within 1 um of the die edge
    if x - die[0] <= tolerance:
        return "west"
    if die[2] - x <= tolerance:
        return "east"
    if y - die[1] <= tolerance:
        return "south"
    if die[3] - y <= tolerance:
        return "north"
    return "inside"


def macro_box(component, lef, units):
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component["x"] / units
    y = component["y"] / units
    return (x, y, x + width, y + height)


def facing(component, lef):
    side = pin_side(lef[component["master"]])
    if side in ("west", "east") and ORIENT_FLIPS_X.get(component["orient"], False):
        side = "east" if side == "west" else "west"
    return side


def check_pins(report, pins, components, lef, die, units):
    misplaced = []
    unplaced = []
    for name, pin in sorted(pins.items()):
        if pin.get("use") in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        expected = next((edge for pattern, edge in PORT_EDGES if re.fullmatch(pattern, base)), None)
        if "x" not in pin:
            unplaced.append(name)
            continue
        edge = edge_of(pin, die, units)
        if expected is None or edge != expected:
            misplaced.append(f"{name} on {edge}, wants {expected}")
    report.result("pin edges", not misplaced and not unplaced,
                  f"{len(pins)} pins, {len(misplaced)} on a wrong edge, {len(unplaced)} unplaced"
                  + ("; " + ", ".join((misplaced + unplaced)[:8]) if misplaced or unplaced else ""))

    # stripe data pins in their slice's macro row
    rows = {}
    for name, component in components.items():
        match = re.search(r"g_bank\\?\[(\d+)\\?\][./]g_word\\?\[(\d+)\\?\]", name)
        if match and component.get("x") is not None:
            box = macro_box(component, lef, units)
            rows.setdefault(int(match.group(2)), []).append(box)
    outside = []
    for slice_index in range(8):
        if slice_index not in rows:
            outside.append(f"no macros for slice {slice_index}")
            continue
        low = min(box[1] for box in rows[slice_index])
        high = max(box[3] for box in rows[slice_index])
        for bit in range(16 * slice_index, 16 * slice_index + 16):
            pin = pins.get(f"s_axis_tdata[{bit}]")
            if pin is None or "y" not in pin or not low <= pin["y"] / units <= high:
                outside.append(f"s_axis_tdata[{bit}]")
    report.result("stripe pin rows", not outside,
                  "every s_axis_tdata byte pair beside its slice's macro row" if not outside
                  else f"{len(outside)} outside their slice's row: " + ", ".join(outside[:8]))


def gap_x(a, b):
    return b[0] - a[2]


def overlaps_y(a, b):
    return min(a[3], b[3]) - max(a[1], b[1]) > FLUSH_UM


def check_macros(report, components, lef, units, core):
    macros = {name: component for name, component in components.items()
              if lef.get(component["master"], {}).get("class") == "BLOCK"}
    if len(macros) != 21:
        report.result("macro count", False, f"{len(macros)} macros, 21 expected")
        return
    faults = []
    boxes = {name: macro_box(component, lef, units) for name, component in macros.items()}
    core_um = tuple(value / units for value in core)

    # every macro faces free rows at least a channel wide
    for name, component in macros.items():
        box = boxes[name]
        side = facing(component, lef)
        if side not in ("west", "east"):
            faults.append(f"{name}: pins on no single side ({component['orient']})")
            continue
        if side == "east":
            limit = core_um[2]
            for other, other_box in boxes.items():
                if other != name and overlaps_y(box, other_box) and other_box[0] >= box[2] - FLUSH_UM:
                    limit = min(limit, other_box[0])
            clear = limit - box[2]
        else:
            limit = core_um[0]
            for other, other_box in boxes.items():
                if other != name and overlaps_y(box, other_box) and other_box[2] <= box[0] + FLUSH_UM:
                    limit = max(limit, other_box[2])
            clear = box[0] - limit
        if clear < CHANNEL_MIN_UM:
            faults.append(f"{name}: pins face {side} with {clear:.2f} um free")

    # back sides and gaps: flush, or wide enough for tapped rows
    for name, box in boxes.items():
        for other, other_box in boxes.items():
            if other == name or not overlaps_y(box, other_box):
                continue
            gap = gap_x(box, other_box)
            if gap < -FLUSH_UM:
                continue
            if FLUSH_UM < gap < CHANNEL_MIN_UM:
                faults.append(f"{name} and {other}: {gap:.2f} um gap")
        for edge_gap, edge in ((box[0] - core_um[0], "west"), (core_um[2] - box[2], "east"),
                               (box[1] - core_um[1], "south"), (core_um[3] - box[3], "north")):
            if FLUSH_UM < edge_gap < CHANNEL_MIN_UM:
                faults.append(f"{name}: {edge_gap:.2f} um from the {edge} core edge")

    # syndrome pairs face each other across their slice's channel
    pairs = {}
    for name, component in macros.items():
        match = re.search(r"g_bank\\?\[(\d+)\\?\][./]g_word\\?\[(\d+)\\?\]", name)
        if match:
            pairs.setdefault(int(match.group(2)), {})[int(match.group(1))] = name
    for word in range(8):
        pair = pairs.get(word, {})
        if set(pair) != {0, 1}:
            faults.append(f"word {word}: banks {sorted(pair)}")
            continue
        west, east = boxes[pair[0]], boxes[pair[1]]
        if facing(macros[pair[0]], lef) != "east" or facing(macros[pair[1]], lef) != "west":
            faults.append(f"word {word}: bank 0 must face east and bank 1 west")
        elif abs(west[1] - east[1]) > FLUSH_UM or gap_x(west, east) < CHANNEL_MIN_UM:
            faults.append(f"word {word}: bank macros not across one channel ({gap_x(west, east):.2f} um)")
    report.result("macros", not faults,
                  f"21 macros, pins facing channels of 16 um or more" if not faults
                  else f"{len(faults)} faults: " + "; ".join(faults[:6]))


def check_layers(report, pins, settings, layer_order):
    top = settings.get("max_signal_layer")
    limit = "M7"
    if top not in layer_order:
        report.result("routing layers", False, f"max_signal_layer {top!r} is not a routing layer")
        return
    high = [name for name, pin in pins.items() if pin.get("use") not in ("POWER", "GROUND")
            and any(layer_order.index(layer) > layer_order.index(limit) for layer in pin["layers"] if layer in layer_order)]
    passed = layer_order.index(top) <= layer_order.index(limit) and not high
    report.result("routing layers", passed,
                  f"signals up to {top} in the settings, {len(high)} signal pins above {limit}"
                  + (": " + ", ".join(high[:5]) if high else ""))


def check_reservation(report, path, blockages, settings, units, die):
    _, _, tracks = header(path)
    layer = settings.get("reserved_layer", "M7")
    period = int(settings.get("reserved_track_period", 3))
    grid = next((grid for grid in tracks if grid["axis"] == "X" and layer in grid["layers"]), None)
    if grid is None:
        report.result("M7 reservation", False, f"no {layer} tracks in the DEF")
        return
    boxes = sorted(block["box"] for block in blockages if block["kind"] == "LAYER" and block["layer"] == layer)
    starts = [box[0] for box in boxes]
    missing = []
    wrong = []
    for index in range(grid["count"]):
        x = grid["start"] + index * grid["step"]
        position = bisect.bisect_right(starts, x) - 1
        covered = position >= 0 and boxes[position][0] <= x <= boxes[position][2] \
            and boxes[position][1] <= die[1] and boxes[position][3] >= die[3]
        if index % period == 0 and not covered:
            missing.append(x)
        elif index % period != 0 and covered:
            wrong.append(x)
    reserved = (grid["count"] + period - 1) // period
    report.result("M7 reservation", not missing and not wrong,
                  f"{reserved - len(missing)} of {reserved} reserved {layer} tracks blocked over the die's height, "
                  f"{len(wrong)} free tracks blocked"
                  + (f"; first missing at x = {missing[0] / units:.3f} um" if missing else ""))


def check_chains(report, path, components, settings):
    count = int(settings.get("scan_chain_count", 16))
    chains = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "in": words[2], "out": words[3],
                               "flops": int(words[4]), "elements": []})
            else:
                if not chains:
                    raise DefError("element before the first chain line")
                chains[-1]["elements"].append((words[0], words[1], words[2]))
    faults = []
    if len(chains) != count:
        faults.append(f"{len(chains)} chains, {count} expected")
    lengths = []
    in_chains = set()
    for chain in chains:
        flops = [element for element in chain["elements"] if element[1].startswith("SDF")]
        if len(flops) != chain["flops"]:
            faults.append(f"chain {chain['index']} lists {len(flops)} flops, says {chain['flops']}")
        if chain["in"] != f"scan_in[{chain['index']}]" or chain["out"] != f"scan_out[{chain['index']}]":
            faults.append(f"chain {chain['index']} runs {chain['in']} to {chain['out']}")
        lengths.append(len(flops))
        in_chains.update(element[0] for element in flops)
        clocks = [element[2] for element in chain["elements"]]
        for position in range(1, len(clocks)):
            if clocks[position] != clocks[position - 1] and not chain["elements"][position - 1][1].startswith("DLL"):
                faults.append(f"chain {chain['index']} changes clock at {chain['elements'][position][0]} "
                              "without a lockup latch")
        last = chain["elements"][-1][0] if chain["elements"] else ""
        if "reset_sync" in last:
            faults.append(f"chain {chain['index']} ends on {last}")
    scan_flops = {name.replace("\\", "") for name, component in components.items()
                  if component["master"].startswith("SDF")}
    if scan_flops != in_chains:
        faults.append(f"{len(scan_flops - in_chains)} scan flops on no chain, "
                      f"{len(in_chains - scan_flops)} chain entries not in the DEF")
    spread = (max(lengths) - min(lengths)) / min(lengths) if lengths and min(lengths) > 0 else 1.0
    if spread > 0.10:
        faults.append(f"lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.1f}%")
    report.result("scan chains", not faults,
                  f"{len(chains)} chains of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops "
                  f"({100 * spread:.1f}% apart), {len(in_chains)} flops" if not faults
                  else "; ".join(faults[:6]))


def check_frozen_macros(report, components, frozen_path, lef):
    """Every macro of the frozen layout stands exactly where it stood, and no other is there."""
    frozen, _, _, _ = read_placed_def(frozen_path)

    def macros(found):
        return {name: (component["master"], component.get("x"), component.get("y"), component.get("orient"))
                for name, component in found.items() if lef.get(component["master"], {}).get("class") == "BLOCK"}

    before = macros(frozen)
    after = macros(components)
    moved = [name for name in before if name in after and after[name] != before[name]]
    missing = sorted(before.keys() - after.keys())
    added = sorted(after.keys() - before.keys())
    faults = [f"{name} moved" for name in moved] + [f"{name} missing" for name in missing] + \
             [f"{name} added" for name in added]
    report.result("frozen macros", bool(before) and not faults,
                  f"{len(before)} macros where {os.path.basename(frozen_path)} has them" if before and not faults
                  else "; ".join(faults[:6]) or f"no macros in {frozen_path}")


def spare_plan(settings):
    """{region: {(type, master, clock): cells}} and the group counts, from the layout settings"""
    words = settings["spare_groups"].split()
    groups = {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)}
    words = settings["spare_group_mix"].split()
    mixes = {words[index]: words[index + 1] for index in range(0, len(words), 2)}
    plan = {}
    for region, count in groups.items():
        words = settings["spare_mix_" + mixes[region]].split()
        cells = {}
        for index in range(0, len(words), 4):
            kind, master, number, clock = words[index:index + 4]
            cells[(kind, master, clock)] = count * int(number)
        cells[("tie", settings["spare_tie_master"], "-")] = count
        plan[region] = cells
    return plan, groups


def read_spare_regions(path):
    """Region boxes in um from the spare file of the layout flow"""
    regions = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] == "region":
                regions[words[1]] = [tuple(float(value) for value in box.split(",")) for box in words[2:]]
    if not regions:
        raise DefError(f"no regions in {path}")
    return regions


def read_nets(path):
    """{net: [(instance, pin)]} of the DEF's NETS"""
    nets = {}
    for section, tokens in statements(path, ("NETS",)):
        if section != "NETS" or not tokens or tokens[0] != "-":
            continue
        pins = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            pins.append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
            index += 4
        nets[tokens[1].replace("\\", "")] = pins
    return nets


SPARE_PINS_TIED = {"A", "A1", "A2", "B", "B1", "B2", "D"}
SPARE_SLACK_UM = 2.0


def clock_root(net, nets, masters, pin_net):
    """The port that a clock net comes from, through buffers, inverters and clock gates, and whether a gate is on the
    way; None where the trace ends elsewhere."""
    gated = False
    for _ in range(64):
        pins = nets.get(net, [])
        ports = [pin for inst, pin in pins if inst == "PIN"]
        if ports:
            return ports[0], gated
        drivers = [(inst, pin) for inst, pin in pins if pin in ("Y", "GCLK")]
        if len(drivers) != 1:
            return None, gated
        inst, pin = drivers[0]
        master = masters.get(inst, "")
        if master.startswith("ICG"):
            gated = True
            source = "CLK"
        elif master.startswith(("BUF", "INV", "CKINV", "HB")):
            source = "A"
        else:
            return None, gated
        net = pin_net.get((inst, source))
        if net is None:
            return None, gated
    return None, gated


def check_spares(report, path, components, settings, spares_path, units, lef, used=()):
    """Spare cells by region, type and clock against the plan of the settings: each inside its region, its inputs on
    its group's tie, its clock pin on an ungated leaf of its clock, its outputs on nothing but its scan chain. Spares
    that a change has taken (used) may leave their ties and drive logic."""
    plan, groups = spare_plan(settings)
    regions = read_spare_regions(spares_path)
    nets = read_nets(path)
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net
    masters = {raw.replace("\\", ""): component["master"] for raw, component in components.items()}

    def scan_load(load, depth=0):
        # a spare flop's output goes on along its chain, through repair buffers, to a scan input, a lockup latch or
        # the chain's port
        inst, pin = load
        master = masters.get(inst, "")
        if pin == "SI" or inst == "PIN" or (master.startswith("DLL") and pin == "D"):
            return True
        if master.startswith(("BUF", "HB")) and pin == "A" and depth < 8:
            net = pin_net.get((inst, "Y"))
            return net is not None and all(scan_load(item, depth + 1) for item in nets[net] if item != (inst, "Y"))
        return False

    names = sorted(plan, key=len, reverse=True)
    found = {region: {} for region in plan}
    faults = []
    for raw, component in components.items():
        name = raw.replace("\\", "")
        if not name.startswith("spare_"):
            continue
        region = next((region for region in names if name.startswith(f"spare_{region}_")), None)
        match = re.fullmatch(r"(\d+)_(?:(tie)|([a-z0-9]+)_\d+)", name[len(f"spare_{region}_"):]) if region else None
        if not match:
            faults.append(f"{name} has no region and type in its name")
            continue
        group = f"spare_{region}_{match.group(1)}"
        kind = match.group(2) or match.group(3)
        clock = "-"
        if kind != "tie" and (name, "CLK") in pin_net:
            clock, gated = clock_root(pin_net[(name, "CLK")], nets, masters, pin_net)
            if clock is None or gated:
                faults.append(f"{name}/CLK is on {pin_net[(name, 'CLK')]}, "
                              + ("behind a clock gate" if gated else "which no trace takes to a clock port"))
        if kind != "tie" and name not in used:
            for pin in SPARE_PINS_TIED:
                net = pin_net.get((name, pin))
                if net is not None and net != f"{group}_lo":
                    faults.append(f"{name}/{pin} is on {net}, not on its tie")
            for pin in ("Y", "QN", "Q"):
                net = pin_net.get((name, pin))
                if net is None:
                    continue
                loads = [item for item in nets[net] if item != (name, pin)]
                if any(not scan_load(load) for load in loads):
                    faults.append(f"{name}/{pin} drives {net}")
        key = (kind, component["master"], clock)
        found[region][key] = found[region].get(key, 0) + 1
        size = lef.get(component["master"], {}).get("size", (0.0, 0.0))
        x = component.get("x", 0) / units + size[0] / 2
        y = component.get("y", 0) / units + size[1] / 2
        if not any(box[0] - SPARE_SLACK_UM <= x <= box[2] + SPARE_SLACK_UM and
                   box[1] - SPARE_SLACK_UM <= y <= box[3] + SPARE_SLACK_UM for box in regions.get(region, [])):
            faults.append(f"{name} at ({x:.1f}, {y:.1f}) um is outside its region {region}")
    for region, cells in plan.items():
        for key in sorted(set(cells) | set(found[region])):
            want = cells.get(key, 0)
            have = found[region].get(key, 0)
            if want != have:
                faults.append(f"{region}: {have} {key[0]} ({key[1]}, {key[2]}), the plan has {want}")
    total = sum(sum(cells.values()) for cells in found.values())
    missing = sorted(set(used) - {raw.replace("\\", "") for raw in components})
    if missing:
        faults.append(f"{len(missing)} spares named as used are not in the DEF, first {missing[0]}")
    report.result("spare cells", not faults,
                  (f"{len(used)} taken, " if used else "") +
                  f"{total} cells in {sum(groups.values())} groups as planned: " +
                  ", ".join(f"{region} {sum(found[region].values())}" for region in plan) if not faults
                  else "; ".join(faults[:8]) + (f"; and {len(faults) - 8} more" if len(faults) > 8 else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--floorplan", help="floorplan DEF, on which utilization is judged (default: the placed DEF)")
    parser.add_argument("--chains", required=True, help="scan chain file of the layout flow")
    parser.add_argument("--settings", required=True, action="append",
                        help="layout settings (flow/setup.tcl), then the files that change them, later ones winning")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--frozen", help="DEF of a frozen layout, whose macros the checked one must keep in place")
    parser.add_argument("--spares", help="spare file of the layout flow, when the settings plan spare cells")
    parser.add_argument("--spares-used", help="list of the spares that a change has taken, one a line")
    args = parser.parse_args()

    report = Report()
    print(f"check_floorplan: {args.def_file}")
    try:
        settings = {}
        for path in args.settings:
            settings.update(read_settings(path))
        lef = read_lef_macros(args.lef)
        tech_layers, _ = read_lef_layers(args.lef[0])
        layer_order = [name for name, values in tech_layers.items() if values.get("type") == "ROUTING"]
        units, die, _ = header(args.def_file)
        components, pins, blockages, rows = read_placed_def(args.def_file)
        if not components or not pins:
            raise DefError("the DEF has no components or no pins")
        check_utilization(report, args.floorplan or args.def_file, lef, settings)
        check_outline(report, die, settings, units)
        check_keepouts(report, blockages, rows, settings, units)
        check_pins(report, pins, components, lef, die, units)
        check_macros(report, components, lef, units, core_box(rows))
        check_chains(report, args.chains, components, settings)
        check_layers(report, pins, settings, layer_order)
        check_reservation(report, args.def_file, blockages, settings, units, die)
        if args.frozen:
            check_frozen_macros(report, components, args.frozen, lef)
        if "spare_groups" in settings:
            if not args.spares:
                raise DefError("the settings plan spare cells, and no spare file is given")
            used = set()
            if args.spares_used:
                with open(args.spares_used) as stream:
                    used = {line.split()[0] for line in stream if line.strip() and not line.startswith("#")}
            check_spares(report, args.def_file, components, settings, args.spares, units, lef, used)
    except (DefError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_floorplan: cannot check: {error!r}")
        return 2
    print("check_floorplan: " + ("FAIL: " + ", ".join(report.failed) if report.failed else "PASS"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
