#!/usr/bin/env python3
"""Fails when a layout or its abstract differs from a reference where the top sees it: pins, die and macros."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_m7 import DefError, statements  # noqa: E402

SIDES = ("W", "E", "S", "N")
LEF_UNITS = 10000
EDGE_UM = 0.05
SHOWN = 5

# DEF orientations as maps of a shape's offset from the pin's place
ORIENTS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def numbers(tokens, start):
    """Coordinates of the points from tokens[start] up to the next '+'."""
    values = []
    inside = False
    index = start
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] in ("(", ")"):
            inside = tokens[index] == "("
        elif inside and tokens[index] == "*":
            values.append(values[-2])
        elif inside:
            values.append(int(tokens[index]))
        index += 1
    return values, index


def read_pin(tokens):
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word != "+":
            index += 1
            continue
        key = tokens[index + 1]
        if key == "DIRECTION":
            pin["direction"] = tokens[index + 2]
        elif key == "USE":
            pin["use"] = tokens[index + 2]
        elif key == "PORT" or (port is None and key in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER")):
            port = {"shapes": [], "place": None, "orient": "N"}
            pin["ports"].append(port)
            if key == "PORT":
                index += 2
                continue
        if key == "LAYER":
            values, end = numbers(tokens, index + 3)
            if len(values) != 4:
                raise DefError(f"pin {pin['name']}: LAYER shape without two points")
            port["shapes"].append((tokens[index + 2], "RECT", tuple(values)))
            index = end
            continue
        if key == "POLYGON":
            values, end = numbers(tokens, index + 3)
            port["shapes"].append((tokens[index + 2], "POLYGON", tuple(values)))
            index = end
            continue
        if key == "VIA":
            values, end = numbers(tokens, index + 3)
            port["shapes"].append((tokens[index + 2], "VIA", tuple(values)))
            index = end
            continue
        if key in ("PLACED", "FIXED", "COVER"):
            values, end = numbers(tokens, index + 2)
            if len(values) != 2:
                raise DefError(f"pin {pin['name']}: {key} without a point")
            port["place"] = tuple(values)
            port["orient"] = tokens[end - 1] if tokens[end - 1] in ORIENTS else "N"
            index = end
            continue
        index += 2
    return pin


def placed_box(pin):
    """Bounding box of a pin's shapes on the die, or None for an unplaced pin."""
    xs, ys = [], []
    for port in pin["ports"]:
        if port["place"] is None:
            return None
        turn = ORIENTS[port["orient"]]
        for _, kind, values in port["shapes"]:
            if kind == "VIA":
                values = values[:2] * 2
            for x, y in zip(values[0::2], values[1::2]):
                dx, dy = turn(x, y)
                xs.append(port["place"][0] + dx)
                ys.append(port["place"][1] + dy)
    if not xs:
        return None
    return min(xs), min(ys), max(xs), max(ys)


def pin_side(box, die, units):
    """Die edge that a pin touches, or 'inside'."""
    if box is None:
        return "unplaced"
    gaps = {"W": box[0] - die[0], "E": die[2] - box[2], "S": box[1] - die[1], "N": die[3] - box[3]}
    side = min(SIDES, key=lambda name: gaps[name])
    return side if gaps[side] <= units * EDGE_UM else "inside"


def read_def(path, blocks):
    units = None
    die = None
    pins = {}
    macros = {}
    for section, tokens in statements(path, ("COMPONENTS", "PINS")):
        if not tokens:
            continue
        if section == "HEADER" and tokens[0] == "UNITS":
            units = int(tokens[3])
        elif section == "HEADER" and tokens[0] == "DIEAREA":
            values = [int(value) for value in tokens if re.fullmatch(r"-?\d+", value)]
            die = tuple(values)
        elif section == "PINS" and tokens[0] == "-":
            pin = read_pin(tokens)
            pins[pin["name"]] = pin
        elif section == "COMPONENTS" and tokens[0] == "-" and tokens[2] in blocks:
            macro = {"master": tokens[2], "place": None, "orient": None}
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                    macro["place"] = (int(tokens[index + 2]), int(tokens[index + 3]))
                    macro["orient"] = tokens[index + 5]
            macros[tokens[1]] = macro
    if units is None or die is None:
        raise DefError(f"{path} has no UNITS or DIEAREA")
    if not pins:
        raise DefError(f"{path} has no pins")
    box = (min(die[0::2]), min(die[1::2]), max(die[0::2]), max(die[1::2]))
    for pin in pins.values():
        pin["box"] = placed_box(pin)
        pin["side"] = pin_side(pin["box"], box, units)
        pin["place"] = tuple(port["place"] for port in pin["ports"])
        pin["layers"] = tuple(sorted({shape[0] for port in pin["ports"] for shape in port["shapes"]}))
        pin["shape"] = tuple((port["orient"], tuple(sorted(port["shapes"]))) for port in pin["ports"])
    return {"units": units, "die": die, "pins": pins, "macros": macros}


def read_block_masters(paths):
    masters = set()
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ; ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and words[:2] == ["CLASS", "BLOCK"]:
                    masters.add(name)
                elif len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return masters


class Report:
    def __init__(self):
        self.failed = []

    def result(self, name, faults, text):
        passed = not faults
        shown = "; ".join(faults[:SHOWN]) + (f"; {len(faults) - SHOWN} more" if len(faults) > SHOWN else "")
        print(f"  {'PASS' if passed else 'FAIL'} {name}: {text}" + ("" if passed else f": {shown}"))
        if not passed:
            self.failed.append(name)


def compare_field(report, name, checked, reference, field, show=str):
    common = sorted(checked.keys() & reference.keys())
    faults = [f"{key} {show(checked[key][field])}, reference {show(reference[key][field])}"
              for key in common if checked[key][field] != reference[key][field]]
    report.result(name, faults, f"{len(faults)} of {len(common)} differ" if faults else f"{len(common)} alike")


def compare_set(report, name, checked, reference, noun):
    missing = sorted(reference.keys() - checked.keys())
    added = sorted(checked.keys() - reference.keys())
    faults = [f"{key} missing" for key in missing] + [f"{key} added" for key in added]
    text = f"{len(checked)} {noun}, reference {len(reference)}, {len(missing)} missing, {len(added)} added"
    if not reference:
        faults.insert(0, f"no {noun} in the reference")
    report.result(name, faults, text)


def microns(values, units):
    if values is None:
        return "unplaced"
    return "(" + ", ".join(f"{value / units:g}" for value in values) + ")"


def shape_text(shape, units):
    layer, kind, values = shape
    return f"{layer} {kind.lower()} {microns(values, units)}"


def flat_shapes(value):
    """Shapes of a pin's ports, each with the port's orientation where it has one."""
    shapes = []
    for port in value:
        orient, port_shapes = port if port and isinstance(port[0], str) else ("N", port)
        shapes += [(layer, kind if orient == "N" else f"{kind} {orient}", values)
                   for layer, kind, values in port_shapes]
    return shapes


def compare_shapes(report, name, checked, reference, field, units):
    common = sorted(checked.keys() & reference.keys())
    faults = []
    for key in common:
        if checked[key][field] == reference[key][field]:
            continue
        shapes, wanted = flat_shapes(checked[key][field]), flat_shapes(reference[key][field])
        extra = [shape for shape in shapes if shape not in wanted]
        lacking = [shape for shape in wanted if shape not in shapes]
        if extra or lacking:
            faults.append(f"{key} " + ", ".join([f"has {shape_text(shape, units)}" for shape in extra[:1]]
                                               + [f"lacks {shape_text(shape, units)}" for shape in lacking[:1]]))
        else:
            faults.append(f"{key} has the same shapes in other ports or counts")
    report.result(name, faults, f"{len(faults)} of {len(common)} differ" if faults else f"{len(common)} alike")


def side_order(pins, side):
    axis = 1 if side in ("W", "E") else 0
    placed = [pin for pin in pins.values() if pin["side"] == side]
    return [pin["name"] for pin in sorted(placed, key=lambda pin: (pin["box"][axis], pin["box"][1 - axis]))]


def compare_defs(report, checked, reference):
    faults = [] if checked["die"] == reference["die"] and checked["units"] == reference["units"] else \
        [f"reference {microns(reference['die'], reference['units'])}"
         + (f", {checked['units']} units a micron against {reference['units']}"
            if checked["units"] != reference["units"] else "")]
    report.result("die area", faults, microns(checked["die"], checked["units"]))

    pins, reference_pins = checked["pins"], reference["pins"]
    compare_set(report, "pin set", pins, reference_pins, "pins")
    compare_field(report, "pin direction", pins, reference_pins, "direction")
    compare_field(report, "pin use", pins, reference_pins, "use")
    compare_field(report, "pin layer", pins, reference_pins, "layers", lambda value: "+".join(value))
    compare_shapes(report, "pin shape", pins, reference_pins, "shape", checked["units"])
    compare_field(report, "pin position", pins, reference_pins, "place",
                  lambda value: " ".join(microns(point, checked["units"]) for point in value))
    compare_field(report, "pin side", pins, reference_pins, "side")

    for side in SIDES:
        order = side_order(pins, side)
        reference_order = side_order(reference_pins, side)
        faults = []
        if order != reference_order:
            position = next((index for index, (a, b) in enumerate(zip(order, reference_order)) if a != b),
                            min(len(order), len(reference_order)))
            found = order[position] if position < len(order) else "the end"
            wanted = reference_order[position] if position < len(reference_order) else "the end"
            faults.append(f"place {position + 1} holds {found}, reference {wanted}")
        report.result(f"pin order {side}", faults, f"{len(order)} pins, reference {len(reference_order)}")

    macros, reference_macros = checked["macros"], reference["macros"]
    compare_set(report, "macro names", macros, reference_macros, "macros")
    compare_field(report, "macro masters", macros, reference_macros, "master")
    compare_field(report, "macro places", macros, reference_macros, "place",
                  lambda value: microns(value, checked["units"]))
    compare_field(report, "macro orientations", macros, reference_macros, "orient")


# LEF abstracts

def lef_words(path):
    words = []
    with open(path) as stream:
        for line in stream:
            words.extend(line.split("#", 1)[0].replace(";", " ; ").split())
    return words


class LefReader:
    def __init__(self, path):
        self.words = lef_words(path)
        self.index = 0

    def statement(self):
        end = self.words.index(";", self.index)
        words = self.words[self.index:end]
        self.index = end + 1
        return words

    def scaled(self, values):
        return tuple(round(float(value) * LEF_UNITS) for value in values)

    def geometry(self, shapes):
        layer = None
        while self.words[self.index] != "END":
            words = self.statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                values = words[3:] if words[1] == "MASK" else words[1:]
                shapes.append((layer, words[0], self.scaled(values)))
            elif words[0] == "VIA":
                shapes.append((words[-1], "VIA", self.scaled(words[-3:-1])))
        self.index += 1

    def pin(self, name):
        pin = {"name": name, "direction": None, "use": "SIGNAL", "ports": []}
        while self.words[self.index:self.index + 2] != ["END", name]:
            if self.words[self.index] == "PORT":
                self.index += 1
                shapes = []
                self.geometry(shapes)
                pin["ports"].append(shapes)
                continue
            words = self.statement()
            if words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
        self.index += 2
        return pin

    def macro(self, name):
        macro = {"class": None, "size": None, "pins": {}, "obs": []}
        while self.words[self.index:self.index + 2] != ["END", name]:
            word = self.words[self.index]
            if word == "PIN":
                pin_name = self.words[self.index + 1]
                self.index += 2
                macro["pins"][pin_name] = self.pin(pin_name)
                continue
            if word == "OBS":
                self.index += 1
                self.geometry(macro["obs"])
                continue
            words = self.statement()
            if words[0] == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = self.scaled((words[1], words[3]))
        self.index += 2
        return macro

    def read(self):
        macros = {}
        while self.index < len(self.words):
            word = self.words[self.index]
            if word == "MACRO":
                name = self.words[self.index + 1]
                self.index += 2
                macros[name] = self.macro(name)
            elif word == "PROPERTYDEFINITIONS":
                end = next((index for index in range(self.index, len(self.words) - 1)
                            if self.words[index:index + 2] == ["END", "PROPERTYDEFINITIONS"]), None)
                if end is None:
                    raise DefError("PROPERTYDEFINITIONS without its END")
                self.index = end + 2
            else:
                self.index += 1
        if not macros:
            raise DefError("no MACRO in the LEF")
        return macros


def read_lef(path):
    try:
        return LefReader(path).read()
    except (IndexError, ValueError):
        raise DefError(f"{path} ends inside a macro or has a statement without ';'")


def compare_lefs(report, checked_path, reference_path):
    checked, reference = read_lef(checked_path), read_lef(reference_path)
    units = LEF_UNITS
    compare_set(report, "abstract macros", checked, reference, "macros")
    common = sorted(checked.keys() & reference.keys())
    for name in common:
        macro, wanted = checked[name], reference[name]
        prefix = f"abstract {name}" if len(common) > 1 else "abstract"
        report.result(f"{prefix} size", [] if macro["size"] == wanted["size"] else
                      [f"reference {microns(wanted['size'], units)}"], microns(macro["size"], units))
        report.result(f"{prefix} class", [] if macro["class"] == wanted["class"] else
                      [f"reference {wanted['class']}"], f"{macro['class']}")
        pins, reference_pins = macro["pins"], wanted["pins"]
        for pin in list(pins.values()) + list(reference_pins.values()):
            pin["shapes"] = tuple(sorted(tuple(sorted(port)) for port in pin["ports"]))
        compare_set(report, f"{prefix} pin set", pins, reference_pins, "pins")
        compare_field(report, f"{prefix} pin direction", pins, reference_pins, "direction")
        compare_field(report, f"{prefix} pin use", pins, reference_pins, "use")
        compare_shapes(report, f"{prefix} pin shapes", pins, reference_pins, "shapes", units)
        obs, reference_obs = sorted(macro["obs"]), sorted(wanted["obs"])
        faults = []
        if obs != reference_obs:
            extra = sorted(set(obs) - set(reference_obs))
            lacking = sorted(set(reference_obs) - set(obs))
            faults = [f"{shape_text(shape, units)} added" for shape in extra] + \
                     [f"{shape_text(shape, units)} missing" for shape in lacking]
            if not faults:
                faults = ["the same shapes in other counts"]
        report.result(f"{prefix} obstructions", faults, f"{len(obs)} shapes, reference {len(reference_obs)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or final DEF of the checked layout")
    parser.add_argument("--reference", required=True, help="DEF of the reference layout")
    parser.add_argument("--macro-lef", nargs="+", required=True,
                        help="LEFs of the macros; components of their CLASS BLOCK masters are compared")
    parser.add_argument("--lef", help="abstract of the checked layout")
    parser.add_argument("--reference-lef", help="abstract of the reference layout")
    args = parser.parse_args()
    if bool(args.lef) != bool(args.reference_lef):
        parser.error("--lef and --reference-lef go together")

    report = Report()
    print(f"check_drop_in: {args.def_file} against {args.reference}")
    try:
        blocks = read_block_masters(args.macro_lef)
        if not blocks:
            raise DefError("the macro LEFs hold no CLASS BLOCK macro")
        checked = read_def(args.def_file, blocks)
        reference = read_def(args.reference, blocks)
        compare_defs(report, checked, reference)
        if args.lef:
            print(f"check_drop_in: {args.lef} against {args.reference_lef}")
            compare_lefs(report, args.lef, args.reference_lef)
    except (DefError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_drop_in: cannot check: {error}")
        return 2
    print("check_drop_in: " + ("FAIL: " + ", ".join(report.failed) if report.failed else "PASS"))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
