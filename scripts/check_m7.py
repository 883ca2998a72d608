#!/usr/bin/env python3
"""Fails when a routed DEF has wiring on the M7 tracks kept for the controller's buses."""

import argparse
import math
import re
import sys

TOKEN = re.compile(r"[()]|[^\s()]+")
SECTIONS = ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")
ROUTING_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_OPTIONS = {"SHAPE", "MASK", "STYLE"}


class DefError(Exception):
    pass


def read_lef_layers(path):
    """Routing layer widths, spacings and directions, and the fixed vias, from a technology LEF."""
    layers = {}
    vias = {}
    layer = None
    via = None
    via_layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = {"name": words[1]}
                layers[words[1]] = layer
            elif words[0] == "VIA" and len(words) >= 2:
                via = {}
                vias[words[1]] = via
            elif words[0] == "END" and via is not None and len(words) == 2 and words[1] in vias:
                via = None
                via_layer = None
            elif words[0] == "END" and layer is not None and len(words) == 2 and words[1] == layer["name"]:
                layer = None
            elif via is not None and words[0] == "LAYER":
                via_layer = words[1].rstrip(";")
            elif via is not None and words[0] == "RECT" and via_layer:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                via.setdefault(via_layer, []).append((x1, y1, x2, y2))
            elif layer is not None and words[0] in ("WIDTH", "SPACING", "DIRECTION", "TYPE") and len(words) >= 2:
                layer.setdefault(words[0].lower(), words[1].rstrip(";"))
    return layers, vias


def statements(path, wanted):
    """Yields (section, tokens) for every statement of the wanted sections, and
    ("HEADER", tokens) for the statements outside any section."""
    section = None
    buffer = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                words = stripped.split()
                if words[0] in SECTIONS and len(words) >= 2:
                    section = words[0]
                    continue
                yield "HEADER", TOKEN.findall(stripped)
                continue
            if stripped.startswith("END " + section):
                section = None
                buffer = []
                continue
            if section not in wanted:
                continue
            buffer.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(buffer)
                buffer = []
                yield section, TOKEN.findall(text[:-1])


def header(path):
    """Units, die area and tracks, read from the statements before the first section."""
    units = None
    die = None
    tracks = []
    for section, tokens in statements(path, ()):
        if section != "HEADER" or not tokens:
            continue
        if tokens[0] == "UNITS":
            units = int(tokens[3])
        elif tokens[0] == "DIEAREA":
            numbers = [int(value) for value in tokens if re.fullmatch(r"-?\d+", value)]
            xs = numbers[0::2]
            ys = numbers[1::2]
            die = (min(xs), min(ys), max(xs), max(ys))
        elif tokens[0] == "TRACKS":
            tracks.append({"axis": tokens[1], "start": int(tokens[2]), "count": int(tokens[4]),
                           "step": int(tokens[6]), "layers": tokens[8:]})
    if units is None or die is None:
        raise DefError("the DEF has no UNITS or DIEAREA")
    return units, die, tracks


def via_geometry(tokens, units):
    """Shapes of a DEF via definition, by layer, in database units."""
    name = tokens[1]
    shapes = {}
    index = 2
    rule = {}
    while index < len(tokens):
        word = tokens[index]
        if word == "+" and index + 1 < len(tokens):
            key = tokens[index + 1]
            if key in ("RECT", "POLYGON"):
                layer = tokens[index + 2]
                numbers = []
                index += 3
                while index < len(tokens) and tokens[index] != "+":
                    if re.fullmatch(r"-?\d+", tokens[index]):
                        numbers.append(int(tokens[index]))
                    index += 1
                xs = numbers[0::2]
                ys = numbers[1::2]
                shapes.setdefault(layer, []).append((min(xs), min(ys), max(xs), max(ys)))
                continue
            if key == "VIARULE":
                rule["rule"] = tokens[index + 2]
                index += 3
                continue
            if key in ("CUTSIZE", "CUTSPACING", "ORIGIN", "ROWCOL"):
                rule[key] = (int(tokens[index + 2]), int(tokens[index + 3]))
                index += 4
                continue
            if key in ("ENCLOSURE", "OFFSET"):
                rule[key] = tuple(int(value) for value in tokens[index + 2:index + 6])
                index += 6
                continue
            if key == "LAYERS":
                rule[key] = tuple(tokens[index + 2:index + 5])
                index += 5
                continue
        index += 1
    if "LAYERS" in rule:
        rows, columns = rule.get("ROWCOL", (1, 1))
        cut_x, cut_y = rule["CUTSIZE"]
        space_x, space_y = rule.get("CUTSPACING", (0, 0))
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        bottom_x, bottom_y, top_x, top_y = rule.get("ENCLOSURE", (0, 0, 0, 0))
        origin_x, origin_y = rule.get("ORIGIN", (0, 0))
        offsets = rule.get("OFFSET", (0, 0, 0, 0))
        bottom, cut, top = rule["LAYERS"]
        for layer, ex, ey, dx, dy in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                      (top, top_x, top_y, offsets[2], offsets[3])):
            x0 = origin_x + dx
            y0 = origin_y + dy
            shapes.setdefault(layer, []).append(
                (x0 - width // 2 - ex, y0 - height // 2 - ey, x0 + width - width // 2 + ex, y0 + height - height // 2 + ey))
        shapes.setdefault(cut, []).append((origin_x - width // 2, origin_y - height // 2,
                                           origin_x + width - width // 2, origin_y + height - height // 2))
    return name, shapes


def read_vias(path, units, lef_vias):
    vias = {}
    for name, layers in lef_vias.items():
        vias[name] = {layer: [tuple(round(value * units) for value in box) for box in boxes]
                      for layer, boxes in layers.items()}
    for section, tokens in statements(path, ("VIAS",)):
        if section == "VIAS" and tokens and tokens[0] == "-":
            name, shapes = via_geometry(tokens, units)
            vias[name] = shapes
    return vias


def routing_shapes(tokens, special, widths, vias):
    """Yields (kind, layer, box) for every wire, via layer shape and rectangle of one net statement."""
    index = 0
    count = len(tokens)
    in_routing = False
    while index < count:
        word = tokens[index]
        if word == "+":
            key = tokens[index + 1] if index + 1 < count else ""
            if key in ROUTING_STARTS or (special and key == "SHIELD"):
                in_routing = True
                index += 2
                if key == "SHIELD":
                    index += 1
                index = yield from segment(tokens, index, special, widths, vias)
                continue
            if special and key == "RECT":
                layer = tokens[index + 2]
                numbers = []
                index += 3
                while index < count and tokens[index] not in ("+", "NEW"):
                    if re.fullmatch(r"-?\d+", tokens[index]):
                        numbers.append(int(tokens[index]))
                    index += 1
                yield "rect", layer, (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                continue
            if special and key in SPECIAL_OPTIONS and in_routing:
                index += 3
                continue
            in_routing = False
            index += 2
            continue
        if word == "NEW" and in_routing:
            index = yield from segment(tokens, index + 1, special, widths, vias)
            continue
        index += 1


def segment(tokens, index, special, widths, vias):
    """Reads one path from its layer name on; returns the index after it."""
    count = len(tokens)
    layer = tokens[index]
    index += 1
    width = widths.get(layer, 0)
    if special and index < count and re.fullmatch(r"\d+", tokens[index]):
        width = int(tokens[index])
        index += 1
    last = None
    while index < count:
        word = tokens[index]
        if word == "+":
            key = tokens[index + 1] if index + 1 < count else ""
            if special and key in SPECIAL_OPTIONS:
                index += 3
                continue
            return index
        if word == "NEW":
            return index
        if word in ("TAPER", "MASK"):
            index += 1 if word == "TAPER" else 2
            continue
        if word in ("TAPERRULE", "STYLE"):
            index += 2
            continue
        if word == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else (0 if special else width // 2)
            if last is not None and (x, y) != last:
                half = width // 2
                x1, x2 = sorted((last[0], x))
                y1, y2 = sorted((last[1], y))
                if x1 == x2:
                    box = (x1 - half, y1 - extension, x2 + half, y2 + extension)
                else:
                    box = (x1 - extension, y1 - half, x2 + extension, y2 + half)
                yield "wire", layer, box
            last = (x, y)
            index = close + 1
            continue
        if word == "RECT":
            close = tokens.index(")", index)
            values = [int(value) for value in tokens[index + 2:close]]
            yield "rect", layer, (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3])
            index = close + 1
            continue
        if word == "VIRTUAL":
            close = tokens.index(")", index)
            values = tokens[index + 2:close]
            last = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
            index = close + 1
            continue
        if word in vias:
            if last is None:
                raise DefError(f"via {word} before any point")
            for via_layer, boxes in vias[word].items():
                for box in boxes:
                    yield "via", via_layer, (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3])
            index += 1
            continue
        if re.fullmatch(r"[A-Za-z_][\w.\[\]]*", word) and last is not None:
            raise DefError(f"unknown via {word}")
        index += 1
    return index


def reserved_tracks(tracks, layer, period):
    for grid in tracks:
        if layer in grid["layers"] and grid["axis"] == "X":
            return grid["start"], grid["step"] * period, grid["count"]
    raise DefError(f"the DEF has no vertical tracks on {layer}")


def hits_reserved(box, start, period_step, count, step, keep):
    """True when the box comes closer than keep to a reserved track."""
    low = box[0] - keep
    high = box[2] + keep
    first = max((low - start) // period_step + 1, 0)
    x = start + first * period_step
    return x < high and x <= start + (count - 1) * step


def check(def_path, lef_path, layer="M7", period=3, top_layer="M7", supply_only=False, limit=20):
    lef_layers, lef_vias = read_lef_layers(lef_path)
    units, die, tracks = header(def_path)
    if layer not in lef_layers:
        raise DefError(f"the LEF has no layer {layer}")
    widths = {name: round(float(values["width"]) * units)
              for name, values in lef_layers.items() if "width" in values}
    width = widths[layer]
    spacing = round(float(lef_layers[layer]["spacing"]) * units)
    keep = width // 2 + spacing
    routing_layers = [name for name, values in lef_layers.items() if values.get("type") == "ROUTING"]
    above = set(routing_layers[routing_layers.index(top_layer) + 1:])
    start, period_step, count = reserved_tracks(tracks, layer, period)
    step = period_step // period
    if start - die[0] >= step:
        raise DefError(f"the first {layer} track at {start} is not the die's first")
    vias = read_vias(def_path, units, lef_vias)

    faults = {"signal wire on a reserved track": [], "signal via on a reserved track": [],
              "signal shape above " + top_layer: [], "supply shape on a reserved track": [],
              "supply wire on " + layer: []}
    routed_nets = 0
    signal_shapes = 0
    for section, tokens in statements(def_path, ("NETS", "SPECIALNETS")):
        if section not in ("NETS", "SPECIALNETS") or not tokens or tokens[0] != "-":
            continue
        net = tokens[1]
        special = section == "SPECIALNETS"
        supply = special or any(tokens[i] == "USE" and tokens[i + 1] in ("POWER", "GROUND")
                                for i in range(len(tokens) - 1))
        routed = False
        for kind, shape_layer, box in routing_shapes(tokens, special, widths, vias):
            routed = True
            if not supply:
                signal_shapes += 1
                if shape_layer in above:
                    faults["signal shape above " + top_layer].append((net, shape_layer, box))
            if shape_layer != layer:
                continue
            on_track = hits_reserved(box, start, period_step, count, step, keep)
            if supply:
                if on_track:
                    faults["supply shape on a reserved track"].append((net, kind, box))
                if kind == "wire":
                    faults["supply wire on " + layer].append((net, kind, box))
            elif on_track:
                key = "signal via on a reserved track" if kind == "via" else "signal wire on a reserved track"
                faults[key].append((net, kind, box))
        if routed and not supply:
            routed_nets += 1

    print(f"check_m7: {def_path}")
    print(f"  reserved {layer} tracks: every {period}th from x = {start / units:.3f} um, "
          f"{math.ceil(count / period)} of {count}")
    print(f"  routed signal nets: {routed_nets}, signal shapes: {signal_shapes}")
    failed = False
    for name, items in faults.items():
        print(f"  {name}: {len(items)}")
        for net, kind, box in items[:limit]:
            print(f"    {net} {kind} ({box[0] / units:.3f} {box[1] / units:.3f}) ({box[2] / units:.3f} {box[3] / units:.3f})")
        failed = failed or bool(items)
    if routed_nets == 0 and not supply_only:
        print("  no routed signal net: the DEF is not routed")
        failed = True
    print("check_m7: " + ("FAIL" if failed else "PASS"))
    return not failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", required=True, help="technology LEF, for layer widths and fixed vias")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--period", type=int, default=3, help="every this many tracks, from the first, is reserved")
    parser.add_argument("--top-layer", default="M7", help="highest layer for signal wiring")
    parser.add_argument("--supply-only", action="store_true",
                        help="judge the supply grid alone, as on a floorplan before routing")
    args = parser.parse_args()
    try:
        passed = check(args.def_file, args.lef, args.layer, args.period, args.top_layer, args.supply_only)
    except (DefError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"check_m7: cannot check: {error}")
        return 2
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
