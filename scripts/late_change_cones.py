#!/usr/bin/env python3
"""Work out the late change as edits of the routed layout, from the synthesized netlists before and after it.

Every register input, macro input and output port is an endpoint. The equivalence checker lists the endpoints
whose function the change alters, and the new netlist's cone of each is built in the layout. A gate of such a cone
that the layout already has, with the same function of the same registers, ports and macros, is taken from the
layout as it stands, so only the rest becomes new cells. Registers keep their names; gates and nets do not, so
cones are compared by structure.
"""

import argparse
import collections
import gzip
import os
import random
import re
import sys

FAMILY = re.compile(r"^(.+?)(x\d|xp\d)")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]")


class NetlistError(Exception):
    pass


def stem(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


def family(master):
    match = FAMILY.match(stem(master))
    return match.group(1) if match else stem(master)


def register_base(name):
    """Register name without the suffix that synthesis gives by the kind of flop."""
    return REGISTER_SUFFIX.sub("", name)


def odb_name(name):
    """A name as the layout database stores an escaped Verilog identifier."""
    return name.replace("[", "\\[").replace("]", "\\]")


def parse_function(text):
    """A Liberty function as a Python callable of a dict of pin values, and the pins that it reads."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'()*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            node = lambda values: not inner(values)
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise NetlistError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = lambda values, constant=token == "1": constant
        else:
            node = lambda values, name=token: values[name]
        while peek() == "'":
            take()
            node = (lambda inner: lambda values: not inner(values))(node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            left, right = node, primary()
            node = (lambda a, b: lambda values: a(values) and b(values))(left, right)
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            left, right = node, conjunction()
            node = (lambda a, b: lambda values: a(values) != b(values))(left, right)
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            left, right = node, exclusive()
            node = (lambda a, b: lambda values: a(values) or b(values))(left, right)
        return node

    function = disjunction()
    if position != len(tokens):
        raise NetlistError(f"cannot read function {text!r}")
    names = sorted({token for token in tokens if re.match(r"[A-Za-z_]", token)})
    return function, names


def swap_classes(text):
    """Input pins of one output in classes of pins that the function lets swap."""
    function, names = parse_function(text)
    table = {}
    for bits in range(1 << len(names)):
        values = {name: bool(bits >> index & 1) for index, name in enumerate(names)}
        table[bits] = function(values)
    parent = {name: name for name in names}

    def root(name):
        while parent[name] != name:
            name = parent[name]
        return name

    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            swapped = True
            for bits in range(1 << len(names)):
                a = bits >> first & 1
                b = bits >> second & 1
                other = bits & ~(1 << first) & ~(1 << second) | b << first | a << second
                if table[bits] != table[other]:
                    swapped = False
                    break
            if swapped:
                parent[root(names[second])] = root(names[first])
    return {name: root(name) for name in names}


def bitwise_function(text):
    """A Liberty function over pin values held as bits of integers, one bit a pattern."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'()*&+|^]|[01]", text)
    words = []
    previous = None
    for token in tokens:
        if token == "'":
            words[-1] = f"(~{words[-1]})"
            previous = "value"
            continue
        starts_value = re.match(r"[A-Za-z_01(!]", token)
        if previous == "value" and starts_value:
            words.append("&")
        if token == "!":
            words.append("~")
            previous = None
        elif token in ("*", "&"):
            words.append("&")
            previous = None
        elif token in ("+", "|"):
            words.append("|")
            previous = None
        elif token == "^":
            words.append("^")
            previous = None
        elif token == "(":
            words.append("(")
            previous = None
        elif token == ")":
            words.append(")")
            previous = "value"
        elif token in ("0", "1"):
            words.append("0" if token == "0" else "mask")
            previous = "value"
        else:
            words.append(f"values[{token!r}]")
            previous = "value"
    return eval("lambda values, mask: (" + " ".join(words) + ") & mask")


def read_liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        marks = sorted([(match.start(), "cell", match.group(1)) for match in
                        re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text)] +
                       [(match.start(), "pin", match.group(1)) for match in
                        re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)", text)] +
                       [(match.start(), "function", match.group(1)) for match in
                        re.finditer(r"\bfunction\s*:\s*\"([^\"]*)\"", text)])
        cell = pin = None
        for _, kind, value in marks:
            if kind == "cell":
                cell, pin = value, None
            elif kind == "pin":
                pin = value
            elif cell and pin:
                functions.setdefault(cell, {})[pin] = value
    return functions


class Library:
    """Pin directions and kinds of the cells and macros from their LEFs, and swappable pins from Liberty."""

    def __init__(self, paths, liberty=()):
        self.functions = read_liberty_functions(liberty)
        self.classes = {}
        self.pins = {}
        self.block = set()
        for path in paths:
            macro = pin = None
            with open(path) as stream:
                for line in stream:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "MACRO":
                        macro = words[1]
                        self.pins[macro] = {}
                    elif macro and words[0] == "CLASS" and words[1].rstrip(";") == "BLOCK":
                        self.block.add(macro)
                    elif macro and words[0] == "PIN":
                        pin = words[1]
                        self.pins[macro][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                    elif macro and pin and words[0] == "DIRECTION":
                        self.pins[macro][pin]["direction"] = words[1].rstrip(";")
                    elif macro and pin and words[0] == "USE":
                        self.pins[macro][pin]["use"] = words[1].rstrip(";")
                    elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
                        pin = None

    def kind(self, master):
        if master not in self.pins:
            raise NetlistError(f"no LEF for {master}")
        if master in self.block:
            return "macro"
        name = stem(master)
        if name.startswith(("DFF", "SDF", "DHL", "DLL", "ICG")):
            return "register"
        if name.startswith("TIE"):
            return "tie"
        if name.startswith(("BUF", "HB")):
            return "buffer"
        if not any(pin["use"] == "SIGNAL" or pin["use"] == "CLOCK" for pin in self.pins[master].values()):
            return "physical"
        return "gate"

    def swap_class(self, master, output, pin):
        """Pins of one class may be swapped; without a function every pin is a class of its own."""
        key = (master, output)
        if key not in self.classes:
            text = self.functions.get(master, {}).get(output)
            self.classes[key] = swap_classes(text) if text else {}
        return self.classes[key].get(pin, pin)

    def is_output(self, master, pin):
        return self.pins[master][pin]["direction"] == "OUTPUT"

    def signal_pins(self, master):
        return [pin for pin, info in self.pins[master].items() if info["use"] in ("SIGNAL", "CLOCK")]


class Netlist:
    """Instances, nets and ports of one flat design."""

    def __init__(self, library):
        self.library = library
        self.insts = {}
        self.raw = {}
        self.ports = {}
        self.port_raw = {}
        self.port_net = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.places = {}

    def add_inst(self, name, master, connections, raw=None):
        self.insts[name] = (master, connections)
        self.raw[name] = raw or odb_name(name)

    def link(self):
        for port, direction in self.ports.items():
            net = self.port_net.setdefault(port, port)
            if direction == "INPUT":
                self.drivers[net] = ("port", port)
            else:
                self.loads[net].append(("port", port))
        for name, (master, connections) in self.insts.items():
            kind = self.library.kind(master)
            for pin, net in connections.items():
                if pin not in self.library.pins[master]:
                    raise NetlistError(f"{name}: {master} has no pin {pin}")
                if self.library.is_output(master, pin):
                    if net in self.drivers:
                        raise NetlistError(f"net {net} has two drivers, {self.drivers[net]} and {name}/{pin}")
                    self.drivers[net] = (name, pin)
                elif kind != "physical":
                    self.loads[net].append((name, pin))
        self.registers = {}
        for name, (master, _) in self.insts.items():
            if self.library.kind(master) == "register":
                base = register_base(name)
                if base in self.registers:
                    raise NetlistError(f"two registers named {base}")
                self.registers[base] = name
        self.macros = {name for name, (master, _) in self.insts.items() if self.library.kind(master) == "macro"}

    def master(self, name):
        return self.insts[name][0]

    def kind(self, name):
        return self.library.kind(self.insts[name][0])


def verilog_tokens(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def read_verilog(path, library):
    """A flat structural netlist as synthesis writes it: one module, instances by named pins."""
    tokens = verilog_tokens(path)
    netlist = Netlist(library)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise NetlistError(f"{path}: ends early")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise NetlistError(f"{path}: '{expected}' expected, '{token}' found near token {position}")
        return token

    def identifier():
        token = take()
        return token[1:] if token.startswith("\\") else token

    def net_expression():
        token = tokens[position]
        if token == "{":
            raise NetlistError(f"{path}: concatenations are not read")
        if re.match(r"\d+'", token):
            take()
            raise NetlistError(f"{path}: constant {token} on a pin; synthesis gives tie cells")
        name = identifier()
        if tokens[position] == "[":
            take("[")
            index = take()
            take("]")
            name = f"{name}[{index}]"
        return name

    while take() != "module":
        pass
    identifier()
    take("(")
    while take() != ")":
        pass
    take(";")
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            while True:
                name = identifier()
                if token != "wire":
                    direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[token]
                    if width is None:
                        netlist.ports[name] = direction
                    else:
                        for bit in range(min(width), max(width) + 1):
                            netlist.ports[f"{name}[{bit}]"] = direction
                if take() == ";":
                    break
            continue
        if token == "assign":
            raise NetlistError(f"{path}: assign statements are not read")
        master = token[1:] if token.startswith("\\") else token
        name = identifier()
        take("(")
        connections = {}
        while tokens[position] != ")":
            take(".")
            pin = take()
            take("(")
            if tokens[position] == "{":
                take("{")
                bits = [net_expression()]
                while take() == ",":
                    bits.append(net_expression())
                for index, net in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = net
            elif tokens[position] != ")":
                connections[pin] = net_expression()
            take(")")
            if tokens[position] == ",":
                take(",")
        take(")")
        take(";")
        netlist.add_inst(name, master, connections)
    netlist.link()
    return netlist


def def_statements(stream, section):
    """Statements of one DEF section, each as its tokens up to the first '+', with the '+' part's first words."""
    inside = False
    words = []
    for line in stream:
        if not inside:
            if line.startswith(section + " "):
                inside = True
            continue
        if line.startswith("END " + section):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


def read_def(path, library):
    """Components, pins and net connections of a DEF; wiring is skipped."""
    netlist = Netlist(library)
    with open(path) as stream:
        units = 1000
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS "):
                break
        words = []
        for line in stream:
            if line.startswith("END COMPONENTS"):
                break
            words.extend(line.split())
            if words and words[-1] == ";":
                raw, master = words[1], words[2]
                name = raw.replace("\\", "")
                netlist.add_inst(name, master, {}, raw)
                if "(" in words:
                    at = words.index("(")
                    netlist.places[name] = (int(words[at + 1]) / units, int(words[at + 2]) / units)
                words = []
        for statement in def_statements(stream, "PINS"):
            raw = statement[1]
            if "USE" in statement and statement[statement.index("USE") + 1] in ("POWER", "GROUND"):
                continue
            direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else "INPUT"
            name = raw.replace("\\", "")
            netlist.ports[name] = direction
            netlist.port_raw[name] = raw
            if "NET" in statement:
                netlist.port_net[name] = statement[statement.index("NET") + 1].replace("\\", "")
        stream.seek(0)
        for statement in def_statements(stream, "NETS"):
            net = statement[1].replace("\\", "")
            words = statement[2:statement.index("+")] if "+" in statement else statement[2:-1]
            for index in range(0, len(words), 4):
                if words[index] != "(":
                    raise NetlistError(f"{path}: net {net}: '(' expected, '{words[index]}' found")
                inst, pin = words[index + 1], words[index + 2]
                if inst == "PIN":
                    continue
                name = inst.replace("\\", "")
                if name not in netlist.insts:
                    raise NetlistError(f"{path}: net {net} names instance {name}, which is not a component")
                netlist.insts[name][1][pin] = net
    netlist.link()
    return netlist


class Signatures:
    """Structural signatures of nets: equal numbers mean the same function of the same registers, ports and macros.
    Buffers and pairs of inverters are looked through; inputs that a cell may swap are sorted."""

    def __init__(self, netlist, table, keys):
        self.netlist = netlist
        self.table = table
        self.keys = keys
        self.memo = {}

    def intern(self, key):
        if key not in self.table:
            self.table[key] = len(self.keys)
            self.keys.append(key)
        return self.table[key]

    def leaf(self, driver):
        inst, pin = driver
        if inst == "port":
            return self.intern(("port", pin))
        kind = self.netlist.kind(inst)
        if kind == "register":
            return self.intern(("register", register_base(inst), pin))
        if kind == "macro":
            return self.intern(("macro", inst, pin))
        if kind == "tie":
            return self.intern(("tie", family(self.netlist.master(inst))))
        return None

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.memo[current] = self.intern(("undriven", current))
                stack.pop()
                continue
            leaf = self.leaf(driver)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            inst, pin = driver
            master, connections = self.netlist.insts[inst]
            inputs = [(name, connections.get(name)) for name in self.netlist.library.signal_pins(master)
                      if not self.netlist.library.is_output(master, name)]
            waiting = [input_net for _, input_net in inputs if input_net is not None and input_net not in self.memo]
            if waiting:
                if len(stack) > 100000:
                    raise NetlistError(f"combinational loop through {inst}")
                stack.extend(waiting)
                continue
            if self.netlist.kind(inst) == "buffer":
                self.memo[current] = self.memo[inputs[0][1]] if inputs[0][1] is not None else self.intern(("open",))
                stack.pop()
                continue
            cell = family(master)
            groups = collections.defaultdict(list)
            for name, input_net in inputs:
                group = self.netlist.library.swap_class(master, pin, name)
                groups[group].append(self.memo[input_net] if input_net is not None else -1)
            key = (cell, pin) + tuple((group, tuple(sorted(values))) for group, values in sorted(groups.items()))
            inner = self.keys[key[2][1][0]] if cell == "INV" and key[2][1][0] >= 0 else None
            if inner is not None and inner[0] == "INV":
                self.memo[current] = inner[2][1][0]
            else:
                self.memo[current] = self.intern(key)
            stack.pop()
        return self.memo[net]


def endpoints(netlist):
    """Register and macro inputs and output ports, as (instance or 'port', pin) -> net. Scan pins and clocks aside."""
    points = {}
    library = netlist.library
    for name, (master, connections) in netlist.insts.items():
        kind = library.kind(master)
        if kind not in ("register", "macro"):
            continue
        for pin in library.signal_pins(master):
            if library.is_output(master, pin) or pin in ("SI", "SE") and stem(master).startswith("SDF"):
                continue
            if library.pins[master][pin]["use"] == "CLOCK" or pin in ("CLK", "clk", "rclk", "wclk"):
                continue
            key = (register_base(name) if kind == "register" else name, pin)
            points[key] = connections.get(pin)
    for port, direction in netlist.ports.items():
        if direction == "OUTPUT" and not port.startswith("scan_out"):
            points[("port", port)] = netlist.port_net.get(port, port)
    return points


def clock_pins(netlist):
    pins = {}
    library = netlist.library
    for name, (master, connections) in netlist.insts.items():
        if library.kind(master) not in ("register", "macro"):
            continue
        for pin in library.signal_pins(master):
            if library.pins[master][pin]["use"] == "CLOCK" or pin in ("CLK", "clk", "rclk", "wclk"):
                key = (register_base(name) if library.kind(master) == "register" else name, pin)
                pins[key] = connections.get(pin)
    return pins


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        raise NetlistError(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


class Simulation:
    """Values of nets under random patterns, one bit a pattern, with the same values on registers, ports and macro
    outputs in every netlist. Nets with equal values are taken as the same function, which the proof of the whole
    changed layout against the RTL then confirms."""

    def __init__(self, netlist, leaves, width):
        self.netlist = netlist
        self.leaves = leaves
        self.width = width
        self.mask = (1 << width) - 1
        self.memo = {}
        self.functions = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = random.Random(repr(key)).getrandbits(self.width)
        return self.leaves[key]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.netlist.library.functions.get(master, {}).get(pin)
            if text is None:
                raise NetlistError(f"no function for {master}/{pin}")
            self.functions[key] = bitwise_function(text)
        return self.functions[key]

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if driver is None:
                self.memo[current] = 0
                stack.pop()
                continue
            inst, pin = driver
            if inst == "port":
                self.memo[current] = self.leaf(("port", pin))
                stack.pop()
                continue
            kind = self.netlist.kind(inst)
            master, connections = self.netlist.insts[inst]
            if kind == "register":
                self.memo[current] = self.leaf(("register", register_base(inst), pin))
            elif kind == "macro":
                self.memo[current] = self.leaf(("macro", inst, pin))
            elif kind == "tie":
                self.memo[current] = self.mask if "HI" in family(master) else 0
            else:
                inputs = [name for name in self.netlist.library.signal_pins(master)
                          if not self.netlist.library.is_output(master, name)]
                waiting = [connections[name] for name in inputs if connections.get(name) is not None
                           and connections[name] not in self.memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                values = {name: self.memo[connections[name]] if connections.get(name) is not None else 0
                          for name in inputs}
                if kind == "buffer":
                    self.memo[current] = values["A"]
                else:
                    self.memo[current] = self.function(master, pin)(values, self.mask)
            stack.pop()
        return self.memo[net]


class Change:
    def __init__(self, before, after, layout, points, unmatched=(), width=4096):
        self.points = points
        self.unmatched = unmatched
        self.before = before
        self.after = after
        self.layout = layout
        table = {}
        keys = []
        self.sig_before = Signatures(before, table, keys)
        self.sig_after = Signatures(after, table, keys)
        self.sig_layout = Signatures(layout, table, keys)
        self.cells = []
        self.cell_names = {}
        self.net_names = {}
        self.realized = {}
        self.reused = 0
        self.matched = 0
        self.layout_nets = self.index_layout()
        leaves = {}
        self.sim_after = Simulation(after, leaves, width)
        self.sim_layout = Simulation(layout, leaves, width)
        self.layout_values = None
        self.inverter = "INVx1_ASAP7_75t_L"

    def index_layout(self):
        """A net of the layout for each signature that a gate (not a buffer) drives."""
        index = {}
        for net, driver in sorted(self.layout.drivers.items()):
            inst, _ = driver
            if inst == "port" or self.layout.kind(inst) != "gate":
                continue
            signature = self.sig_layout.of(net)
            index.setdefault(signature, driver)
        return index

    def value_index(self):
        """A net of the layout for each value under the patterns that a gate drives, constants aside."""
        if self.layout_values is None:
            self.layout_values = {}
            for net, driver in sorted(self.layout.drivers.items()):
                inst, _ = driver
                if inst == "port" or self.layout.kind(inst) != "gate":
                    continue
                value = self.sim_layout.of(net)
                if value not in (0, self.sim_layout.mask):
                    self.layout_values.setdefault(value, driver)
        return self.layout_values

    def new_name(self, name, names):
        parts = name.rsplit(".", 1)
        base = parts[-1].strip("_")
        candidate = (parts[0] + "." if len(parts) > 1 else "") + "eco_" + base
        if candidate in names.values():
            raise NetlistError(f"new name {candidate} given twice")
        return candidate

    def net_name(self, net):
        if net not in self.net_names:
            self.net_names[net] = self.new_name(net, self.net_names)
        return self.net_names[net]

    def ref(self, net):
        """Where a net of the new netlist comes from in the layout, building new cells as needed."""
        if net in self.realized:
            return self.realized[net]
        driver = self.after.drivers.get(net)
        if driver is None:
            raise NetlistError(f"net {net} of the new netlist has no driver")
        inst, pin = driver
        if inst == "port":
            if pin not in self.layout.ports:
                raise NetlistError(f"input {pin} is not a port of the layout")
            result = ("port", self.layout.port_raw[pin])
        else:
            kind = self.after.kind(inst)
            signature = self.sig_after.of(net)
            if kind == "buffer":
                result = self.ref(self.after.insts[inst][1]["A"])
            elif kind == "register":
                base = register_base(inst)
                if base in self.layout.registers:
                    result = ("pin", self.layout.raw[self.layout.registers[base]], pin)
                else:
                    result = ("new", odb_name(self.net_name(net)))
            elif kind == "macro":
                if inst not in self.layout.insts:
                    raise NetlistError(f"macro {inst} is not in the layout")
                result = ("pin", self.layout.raw[inst], pin)
            elif kind == "gate" and signature in self.layout_nets:
                layout_inst, layout_pin = self.layout_nets[signature]
                result = ("pin", self.layout.raw[layout_inst], layout_pin)
                self.reused += 1
            elif kind == "gate" and net not in self.no_match and self.sim_after.of(net) in self.value_index():
                layout_inst, layout_pin = self.value_index()[self.sim_after.of(net)]
                result = ("pin", self.layout.raw[layout_inst], layout_pin)
                self.matched += 1
            elif kind == "gate" and net not in self.no_match and \
                    self.sim_after.of(net) ^ self.sim_after.mask in self.value_index():
                # the complement of a layout net: an inverter of it
                layout_inst, layout_pin = self.value_index()[self.sim_after.of(net) ^ self.sim_after.mask]
                result = ("new", odb_name(self.net_name(net)))
                name = self.new_name(inst, self.cell_names)
                self.cell_names[inst] = name
                self.cells.append((odb_name(name), self.inverter,
                                   [("A", ("pin", self.layout.raw[layout_inst], layout_pin)), ("Y", result)]))
                self.matched += 1
            else:
                result = ("new", odb_name(self.net_name(net)))
                self.realized[net] = result
                self.build(inst)
        self.realized[net] = result
        return result

    def build(self, inst):
        master, connections = self.after.insts[inst]
        name = self.new_name(inst, self.cell_names)
        self.cell_names[inst] = name
        pins = []
        for pin in sorted(connections):
            net = connections[pin]
            if self.after.library.is_output(master, pin):
                self.realized.setdefault(net, ("new", odb_name(self.net_name(net))))
                pins.append((pin, self.realized[net]))
            else:
                pins.append((pin, self.ref(net)))
        self.cells.append((odb_name(name), master, pins))

    def cone(self, net):
        """Nets of the new netlist behind an endpoint's net, up to registers, ports and macros."""
        nets = set()
        stack = [net] if net is not None else []
        while stack:
            current = stack.pop()
            if current in nets:
                continue
            nets.add(current)
            driver = self.after.drivers.get(current)
            if driver is None or driver[0] == "port" or self.after.kind(driver[0]) in ("register", "macro", "tie"):
                continue
            master, connections = self.after.insts[driver[0]]
            stack.extend(net for pin, net in connections.items() if not self.after.library.is_output(master, pin))
        return nets

    def point_keys(self, point, after_points, new_too=False):
        """Endpoints of one line of the checker's list."""
        words = point.split()
        if words[0] == "open":
            self.undecided += 1
            words = words[1:]
        kind, name = words
        if kind == "output":
            return [("port", name)]
        if kind == "clock":
            if name in self.new_registers or name in self.removed_registers:
                return []
            raise NetlistError(f"the clock of register {name} changes, which the change does not take")
        if kind == "register":
            if not new_too and name in self.new_registers or name in self.removed_registers:
                return []
            keys = [key for key in after_points if key[0] == name]
            if not keys:
                raise NetlistError(f"the checker lists register {name}, which has no data input")
            return keys
        if kind == "pin":
            for macro in sorted(self.after.macros, key=len, reverse=True):
                if name.startswith(macro + "."):
                    key = (macro, name[len(macro) + 1:])
                    if key not in after_points:
                        raise NetlistError(f"the checker lists {name}, which is no macro input")
                    return [key]
            raise NetlistError(f"the checker lists {name}, which is on no macro")
        raise NetlistError(f"cannot read the point '{point}'")

    def clock_ref(self, net, where):
        """A layout register clocked as this clock net of the new netlist is, for new clock pins."""
        signature = self.sig_after.of(net)
        for base in sorted(self.layout.registers):
            inst = self.layout.registers[base]
            if stem(self.layout.master(inst)).startswith(("SDF", "DFF")):
                clock = self.layout.insts[inst][1].get("CLK")
                if clock is not None and self.sig_layout.of(clock) == signature:
                    return ("clock", self.layout.raw[inst])
        raise NetlistError(f"no register of the layout shares the clock of {where}")

    def work_out(self):
        before_points = endpoints(self.before)
        after_points = endpoints(self.after)
        before_registers = set(self.before.registers)
        after_registers = set(self.after.registers)
        layout_registers = set(self.layout.registers)
        missing = before_registers - layout_registers
        if missing:
            raise NetlistError(f"{len(missing)} registers of the frozen netlist are not in the layout, "
                               f"first {sorted(missing)[:3]}")
        if self.before.macros != self.after.macros:
            raise NetlistError("the change adds or removes macros")
        if {port: d for port, d in self.before.ports.items()} != self.after.ports:
            raise NetlistError("the change adds or removes ports")

        # clocks stay as they were
        before_clocks = clock_pins(self.before)
        after_clocks = clock_pins(self.after)
        for key, net in sorted(after_clocks.items()):
            if key in before_clocks and self.sig_after.of(net) != self.sig_before.of(before_clocks[key]):
                raise NetlistError(f"the clock of {key[0]}/{key[1]} changes, which the change does not take")

        self.new_registers = sorted(after_registers - before_registers)
        self.removed_registers = sorted(before_registers - after_registers)
        differ = set()
        for key in sorted(after_points):
            net = after_points[key]
            if key[0] != "port" and key[0] in self.new_registers:
                continue
            if key not in before_points:
                raise NetlistError(f"endpoint {key[0]}/{key[1]} is new but not on a new register")
            old = before_points[key]
            if net is None or old is None:
                if net != old:
                    raise NetlistError(f"endpoint {key[0]}/{key[1]} is connected in one netlist only")
                continue
            if self.sig_after.of(net) != self.sig_before.of(old):
                differ.add(key)

        # Synthesis rebuilds much logic that the change leaves alone, so only the points that the checker finds
        # altered are taken. A point that it finds altered must differ in structure too.
        self.changed = []
        self.undecided = 0
        for point in self.points:
            for key in self.point_keys(point, after_points):
                if key[0] != "port" and key[0] in self.new_registers or key[0] in self.removed_registers:
                    continue
                if key not in differ:
                    raise NetlistError(f"the checker finds {key[0]}/{key[1]} altered, but its cone is the same")
                self.changed.append(key)
        self.changed = sorted(set(self.changed))
        self.structural = len(differ)

        # Nets in the cones of endpoints whose build from equal values proved wrong are built by structure alone.
        self.no_match = set()
        for point in self.unmatched:
            if point.split()[-1] in self.removed_registers:
                continue
            for key in self.point_keys(point, after_points, new_too=True):
                self.no_match.update(self.cone(after_points[key]))

        # new registers first, so that cones can read them
        self.registers = []
        for base in self.new_registers:
            inst = self.after.registers[base]
            master, connections = self.after.insts[inst]
            if not stem(master).startswith("DFFHQN"):
                raise NetlistError(f"new register {inst} is a {master}; only DFFHQN flops are taken")
            self.cell_names[inst] = inst
            self.realized[connections["QN"]] = ("new", odb_name(self.net_name(connections["QN"])))
        for base in self.new_registers:
            inst = self.after.registers[base]
            master, connections = self.after.insts[inst]
            pins = [("CLK", self.clock_ref(connections["CLK"], inst)),
                    ("D", self.ref(connections["D"])),
                    ("QN", self.realized[connections["QN"]])]
            self.registers.append((odb_name(inst), master, pins))

        self.connects = []
        self.outputs = []
        for key in self.changed:
            inst, pin = key
            reference = self.ref(after_points[key])
            if inst == "port":
                self.outputs.append((self.layout.port_raw[pin], reference))
            else:
                layout_inst = self.layout.registers.get(inst, inst)
                self.connects.append((self.layout.raw[layout_inst], pin, reference))
        self.removed = [self.layout.raw[self.layout.registers[base]] for base in self.removed_registers]

    def write_tcl(self, path, sources):
        def ref_words(reference):
            return "{" + " ".join(tcl_word(word) for word in reference) + "}"

        def cell_words(name, master, pins):
            return "  {" + tcl_word(name) + " " + master + " {" + \
                " ".join("{" + pin + " " + ref_words(reference) + "}" for pin, reference in pins) + "}}"

        with open(path, "w") as out:
            out.write(f"# Edits of the late change on the routed layout; written by {sys.argv[0]} from\n")
            for source in sources:
                out.write(f"# {source}\n")
            out.write("\n# new registers: name master {pin ref}\n")
            out.write("set change_registers {\n" + "\n".join(cell_words(*cell) for cell in self.registers) + "\n}\n")
            out.write("\n# new gates: name master {pin ref}\n")
            out.write("set change_cells {\n" + "\n".join(cell_words(*cell) for cell in self.cells) + "\n}\n")
            out.write("\n# changed inputs of registers and macros: instance pin ref\n")
            out.write("set change_connects {\n" + "\n".join(
                f"  {{{tcl_word(inst)} {pin} {ref_words(reference)}}}" for inst, pin, reference in self.connects)
                + "\n}\n")
            out.write("\n# changed outputs: port ref\n")
            out.write("set change_outputs {\n" + "\n".join(
                f"  {{{tcl_word(port)} {ref_words(reference)}}}" for port, reference in self.outputs) + "\n}\n")
            out.write("\n# registers that the change removes\n")
            out.write("set change_removed {\n" + "\n".join(f"  {tcl_word(name)}" for name in self.removed) + "\n}\n")

    def write_netlist(self, path, spare_prefix=None):
        """The layout's netlist with the edits made and the scan lockup latches tied off, as Verilog, for the checker
        to compare with the new netlist before the layout is touched. Spare flops, whose data input is tied, are
        tied off as the latches are."""
        layout = self.layout
        alias = {layout.port_net.get(port, port): port for port in layout.ports}
        # A lockup latch only passes the chain on, which scan_en = 0 leaves unread; a tie stands in for it.
        insts = {}
        for name, (master, connections) in layout.insts.items():
            if layout.kind(name) == "physical":
                continue
            if stem(master).startswith("DLL"):
                insts[name] = ("TIELOx1_ASAP7_75t_L", {"L": connections["Q"]})
            elif spare_prefix and name.startswith(spare_prefix) and stem(master).startswith("SDF"):
                if "QN" in connections:
                    insts[name] = ("TIELOx1_ASAP7_75t_L", {"L": connections["QN"]})
            else:
                insts[name] = (master, dict(connections))
        for raw in self.removed:
            insts.pop(raw.replace("\\", ""), None)
        fresh = iter(range(1 << 30))

        def net_of(reference):
            kind, name = reference[0], reference[1].replace("\\", "")
            if kind == "new":
                return name
            if kind == "port":
                return layout.port_net.get(name, name)
            pin = reference[2] if kind == "pin" else "CLK"
            net = layout.insts[name][1].get(pin)
            return net if net is not None else f"open_{next(fresh)}"

        for raw, pin, reference in self.connects:
            insts[raw.replace("\\", "")][1][pin] = net_of(reference)
        for port, reference in self.outputs:
            driver = layout.drivers[layout.port_net.get(port.replace("\\", ""), port.replace("\\", ""))]
            insts[driver[0]][1]["A"] = net_of(reference)
        for name, master, pins in self.registers + self.cells:
            insts[name.replace("\\", "")] = (master, {pin: net_of(reference) for pin, reference in pins})

        def word(net):
            net = alias.get(net, net)
            base = re.sub(r"\[\d+\]$", "", net)
            if net in layout.ports and (base != net) and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", base):
                return net
            if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", net):
                return net
            return "\\" + net + " "

        buses = collections.defaultdict(dict)
        for port, direction in layout.ports.items():
            match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)\[(\d+)\]", port)
            base, index = (match.group(1), int(match.group(2))) if match else (port, None)
            buses[base][index] = direction
        used = set()

        def use(net):
            used.add(net)
            return word(net)

        lines = []
        for name in sorted(insts):
            master, connections = insts[name]
            pins = collections.defaultdict(dict)
            for pin, net in connections.items():
                match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                if match:
                    pins[match.group(1)][int(match.group(2))] = net
                else:
                    pins[pin][None] = net
            words = []
            for pin, bits in sorted(pins.items()):
                if None in bits:
                    words.append(f".{pin}({use(bits[None])})")
                else:
                    parts = [use(bits[index]) if index in bits else use(f"open_{next(fresh)}")
                             for index in range(max(bits), -1, -1)]
                    words.append(f".{pin}({{ {', '.join(parts)} }})")
            lines.append(f"  {master} {word(name)} ({', '.join(words)});\n")
        with open(path, "w") as out:
            out.write(f"// the layout's netlist with the late change's edits; written by {sys.argv[0]}\n")
            out.write("module rsd(" + ", ".join(sorted(buses)) + ");\n")
            for base, bits in sorted(buses.items()):
                direction = {"INPUT": "input", "OUTPUT": "output"}.get(next(iter(bits.values())), "inout")
                if None in bits:
                    out.write(f"  {direction} {base};\n")
                else:
                    out.write(f"  {direction} [{max(bits)}:{min(bits)}] {base};\n")
            for net in sorted(used):
                if alias.get(net, net) not in layout.ports:
                    out.write(f"  wire {word(net)};\n")
            out.writelines(lines)
            out.write("endmodule\n")

    def summary(self):
        lines = []
        units = collections.Counter()
        for inst, pin in self.changed:
            units[unit_of(inst if inst != "port" else "port")] += 1
        new_units = collections.Counter(unit_of(name) for name in self.new_registers)
        cells = collections.Counter(family(master) for _, master, _ in self.cells)
        lines.append(f"endpoints whose cone differs in structure: {self.structural}")
        lines.append(f"endpoints changed: {len(self.changed)} "
                     f"({', '.join(f'{unit} {count}' for unit, count in sorted(units.items()))}), "
                     f"{self.undecided} of the checker's points undecided and taken as changed")
        lines.append(f"registers added: {len(self.new_registers)} "
                     f"({', '.join(f'{unit} {count}' for unit, count in sorted(new_units.items()))})")
        lines.append(f"registers removed: {len(self.removed_registers)}")
        lines.append(f"gates added: {len(self.cells)} ({', '.join(f'{name} {count}' for name, count in cells.most_common())})")
        lines.append(f"gates of the layout reused in new cones: {self.reused} of the same structure, "
                     f"{self.matched} of the same values under {self.sim_after.width} random patterns")
        return "\n".join(lines)


def unit_of(name):
    match = re.match(r"^(u_accum\.g_slice\[\d+\]|u_solver\.g_lane\[\d+\]|u_[a-z_]+)", name)
    return match.group(1) if match else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--after", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="DEF of the routed layout that the change is made on")
    parser.add_argument("--points", required=True, help="the checker's list of the points that differ")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty, for the pins that a cell may swap")
    parser.add_argument("--out", required=True, help="Tcl file of the edits")
    parser.add_argument("--report", help="file for the summary")
    parser.add_argument("--netlist-out", help="the layout's netlist with the edits, as Verilog, for the checker")
    parser.add_argument("--unmatched", help="points whose cones are built by structure alone, as the checker lists "
                        "them")
    parser.add_argument("--spare-prefix", help="name prefix of the layout's spare cells, whose flops the netlist for "
                        "the checker ties off")
    args = parser.parse_args()

    try:
        library = Library(args.lef, args.liberty)
        before = read_verilog(args.before, library)
        after = read_verilog(args.after, library)
        layout = read_def(args.layout, library)
        with open(args.points) as stream:
            points = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
        unmatched = []
        if args.unmatched:
            with open(args.unmatched) as stream:
                unmatched = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
        change = Change(before, after, layout, points, unmatched)
        change.work_out()
        if args.netlist_out:
            change.write_netlist(args.netlist_out, args.spare_prefix)
    except (NetlistError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"late_change_cones: FAIL: {error}")
        return 1
    change.write_tcl(args.out, [args.before, args.after, args.layout])
    summary = change.summary()
    print(summary)
    if args.report:
        with open(args.report, "w") as out:
            out.write(summary + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
