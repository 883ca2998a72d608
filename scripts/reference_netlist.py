#!/usr/bin/env python3
"""Write a change's reference netlist: the base's synthesized netlist with the cones of the changed points taken from
the resynthesis of the patched RTL.

Every point that the change's own comparison lists (a register's data or clock, an output port or a macro input) is
driven by a copy of the resynthesis's cone in front of it, read from the base's registers, macros and ports of the
same names. Registers that only the resynthesis has come in as plain flops under its names. Base gates that then
drive nothing are removed, so every unchanged cone keeps the base's gates and shapes.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from late_change_cones import Library, NetlistError, read_verilog, register_base  # noqa: E402

PREFIX = "reference_"
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
PORT_BIT = re.compile(r"([A-Za-z_][A-Za-z0-9_]*)\[(\d+)\]")
INSTANCE_START = re.compile(r"^  (\\\S+|[A-Za-z_]\S*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($")


def read_points(path):
    points = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "open":
                words = words[1:]
            if len(words) != 2 or words[0] not in ("register", "clock", "output", "pin"):
                raise NetlistError(f"{path}: cannot read the point '{line.strip()}'")
            points.append((words[0], words[1]))
    return points


def instance_texts(path):
    """The base's instance statements as written, by instance name, and the text around them."""
    with open(path) as stream:
        lines = stream.read().split("\n")
    head, texts, order, tail = [], {}, [], []
    current = None
    for line in lines:
        if current is not None:
            current.append(line)
            if line == "  );":
                name = current[0].split()[1]
                texts[name[1:] if name.startswith("\\") else name] = "\n".join(current)
                order.append(name[1:] if name.startswith("\\") else name)
                current = None
            continue
        if INSTANCE_START.match(line) and line.split()[0] not in ("module", "input", "output", "wire"):
            current = [line]
        elif texts:
            tail.append(line)
        elif not line.startswith("  wire "):
            head.append(line)
    if current is not None:
        raise NetlistError(f"{path}: an instance statement does not end")
    return head, texts, order, tail


class Reference:
    def __init__(self, base, after, points, keep_base=()):
        self.base = base
        self.after = after
        self.points = points
        self.keep_base = set(keep_base)
        self.library = base.library
        self.connections = {name: dict(connections) for name, (_, connections) in base.insts.items()}
        self.masters = {name: master for name, (master, _) in base.insts.items()}
        self.rewired = set()
        self.imported = {}
        self.net_map = {}
        self.renamed_ports = {}
        self.kept = set()

    def base_register(self, name):
        return self.base.registers.get(register_base(name))

    def check_ports(self):
        if self.base.ports != self.after.ports:
            differ = sorted(set(self.base.ports.items()) ^ set(self.after.ports.items()))
            raise NetlistError(f"the two netlists have other ports: {differ[:4]}")

    def sink_pins(self, kind, name):
        """The pins of the resynthesis that a point names, as (instance, pin) or ('port', port)."""
        after, library = self.after, self.library
        if kind == "output":
            return [("port", name)]
        if kind == "pin":
            instance, _, pin = name.rpartition(".")
            if instance not in after.macros:
                raise NetlistError(f"point pin {name}: no macro {instance} in the resynthesis")
            return [(instance, pin)]
        register = after.registers.get(name)
        if register is None:
            return []
        master = after.insts[register][0]
        pins = []
        for pin in library.signal_pins(master):
            if library.is_output(master, pin):
                continue
            is_clock = library.pins[master][pin]["use"] == "CLOCK" or pin in ("CLK", "clk")
            if is_clock == (kind == "clock"):
                pins.append((register, pin))
        return pins

    def mapped(self, net):
        """The reference's net for a net of the resynthesis, importing the cone that drives it."""
        if net in self.net_map:
            return self.net_map[net]
        after = self.after
        driver = after.drivers.get(net)
        if driver is None:
            raise NetlistError(f"net {net} of the resynthesis has no driver")
        instance, pin = driver
        if instance == "port":
            result = self.base.port_net.get(pin, pin)
        elif after.kind(instance) in ("register", "macro"):
            result = self.boundary(instance, pin, net)
        else:
            result = PREFIX + net
            self.net_map[net] = result
            self.import_instance(instance)
        self.net_map[net] = result
        return result

    def boundary(self, instance, pin, net):
        """A register or macro output: the base's instance of that name where it has one."""
        if self.after.kind(instance) == "macro":
            if instance not in self.base.insts:
                raise NetlistError(f"macro {instance} is not in the base")
            base_name = instance
        else:
            base_name = self.base_register(instance)
            if base_name is None:
                self.net_map[net] = PREFIX + net
                self.import_instance(instance)
                return PREFIX + net
        connections = self.connections[base_name]
        if pin not in connections:
            connections[pin] = PREFIX + "open_" + base_name + "_" + pin
            self.rewired.add(base_name)
        return connections[pin]

    def import_instance(self, instance):
        if instance in self.imported:
            return
        master, connections = self.after.insts[instance]
        name = instance if self.after.kind(instance) == "register" else PREFIX + instance
        if name in self.base.insts:
            raise NetlistError(f"instance {name} of the resynthesis is already in the base")
        self.imported[instance] = (name, master, {})
        pins = self.imported[instance][2]
        for pin, net in connections.items():
            if self.library.is_output(master, pin):
                pins[pin] = self.net_map.setdefault(net, PREFIX + net)
        for pin, net in connections.items():
            if not self.library.is_output(master, pin):
                pins[pin] = self.mapped(net)

    def rewire(self):
        base, after = self.base, self.after
        for kind, name in self.points:
            if name in self.keep_base:
                self.kept.add(name)
                continue
            if kind in ("register", "clock"):
                target = self.base_register(name)
                register = after.registers.get(name)
                if register is None:
                    # a register that the change removes: its cone goes once nothing reads it
                    continue
                if target is None:
                    self.import_instance(register)
                    continue
                if base.insts[target][0] != after.insts[register][0]:
                    outputs = lambda master: sorted(pin for pin in self.library.pins[master]
                                                    if self.library.is_output(master, pin))
                    if outputs(base.insts[target][0]) != outputs(after.insts[register][0]):
                        raise NetlistError(f"register {name} has other outputs in the resynthesis")
                    self.masters[target] = after.insts[register][0]
                for instance, pin in self.sink_pins(kind, name):
                    net = after.insts[instance][1].get(pin)
                    if net is None:
                        self.connections[target].pop(pin, None)
                    else:
                        self.connections[target][pin] = self.mapped(net)
                self.rewired.add(target)
            elif kind == "pin":
                instance, _, pin = name.rpartition(".")
                self.connections[instance][pin] = self.mapped(after.insts[instance][1][pin])
                self.rewired.add(instance)
            else:
                self.rewire_output(name)

    def rewire_output(self, port):
        """An output port: the base's driver keeps its loads on a net of its own, and the new cone drives the port."""
        net = self.after.port_net.get(port, port)
        driver = self.after.drivers.get(net)
        if driver is None or driver[0] == "port" or self.after.kind(driver[0]) in ("register", "macro"):
            raise NetlistError(f"output {port} is not driven by a gate in the resynthesis")
        old = self.base.port_net.get(port, port)
        moved = PREFIX + "base_" + old
        for name, connections in self.connections.items():
            for pin, value in connections.items():
                if value == old:
                    connections[pin] = moved
                    self.rewired.add(name)
        self.net_map[net] = old
        self.import_instance(driver[0])

    def remove_dead(self):
        """Base cells that drive nothing now but did before, and registers that the change removes."""
        def dead(connections, masters):
            loads = {}
            for name, pins in connections.items():
                for pin, net in pins.items():
                    if not self.library.is_output(masters[name], pin):
                        loads[net] = loads.get(net, 0) + 1
            for port, direction in self.base.ports.items():
                if direction == "OUTPUT":
                    net = self.base.port_net.get(port, port)
                    loads[net] = loads.get(net, 0) + 1
            found = set()
            changed = True
            while changed:
                changed = False
                for name, pins in connections.items():
                    if name in found or self.library.kind(masters[name]) == "macro":
                        continue
                    outputs = [net for pin, net in pins.items() if self.library.is_output(masters[name], pin)]
                    if all(loads.get(net, 0) == 0 for net in outputs):
                        found.add(name)
                        changed = True
                        for pin, net in pins.items():
                            if not self.library.is_output(masters[name], pin):
                                loads[net] -= 1
            return found

        before = dead({name: dict(pins) for name, (_, pins) in self.base.insts.items()},
                      {name: master for name, (master, _) in self.base.insts.items()})
        connections = dict(self.connections)
        masters = dict(self.masters)
        for instance, (name, master, pins) in self.imported.items():
            connections[name] = pins
            masters[name] = master
        after_registers = {register_base(name) for name in self.after.registers.values()}
        now = dead(connections, masters)
        removed = []
        for name in sorted(now - before):
            if name not in self.base.insts:
                continue
            if self.library.kind(self.masters[name]) == "register" and register_base(name) in after_registers:
                continue
            removed.append(name)
        for name in removed:
            del self.connections[name]
        self.removed = removed

        # every net that a cell reads must still have a driver
        masters.update((name, self.masters[name]) for name in self.connections)
        cells = dict(self.connections)
        cells.update((name, pins) for name, _, pins in self.imported.values())
        driven = {self.base.port_net.get(port, port) for port, direction in self.base.ports.items()
                  if direction != "OUTPUT"}
        for name, pins in cells.items():
            driven.update(net for pin, net in pins.items() if self.library.is_output(masters[name], pin))
        for name, pins in cells.items():
            for pin, net in pins.items():
                if not self.library.is_output(masters[name], pin) and net not in driven:
                    raise NetlistError(f"{name}/{pin} reads net {net}, which nothing drives in the reference")

    def word(self, net):
        match = PORT_BIT.fullmatch(net)
        if net in self.base.ports and match:
            return net
        if SIMPLE.fullmatch(net):
            return net
        return "\\" + net + " "

    def statement(self, name, master, pins):
        buses = {}
        scalars = []
        for pin in self.library.pins[master]:
            if pin not in pins:
                continue
            match = PORT_BIT.fullmatch(pin)
            if match:
                buses.setdefault(match.group(1), {})[int(match.group(2))] = pins[pin]
            else:
                scalars.append((pin, self.word(pins[pin])))
        for bus, bits in buses.items():
            if sorted(bits) != list(range(len(bits))):
                raise NetlistError(f"{name}: bus {bus} is connected in part")
            words = [self.word(bits[index]) for index in sorted(bits, reverse=True)]
            scalars.append((bus, "{ " + " , ".join(words) + "  }"))
        body = ",\n".join(f"    .{pin}({value})" for pin, value in scalars)
        return f"  {master} {self.word(name).rstrip()}  (\n{body}\n  );"

    def write(self, base_path, out_path, sources):
        head, texts, order, tail = instance_texts(base_path)
        if set(order) != set(self.base.insts):
            raise NetlistError(f"{base_path}: {len(order)} statements read as text, {len(self.base.insts)} instances")
        statements = []
        for name in order:
            if name not in self.connections:
                continue
            if name in self.rewired:
                statements.append(self.statement(name, self.masters[name], self.connections[name]))
            else:
                statements.append(texts[name])
        for name, master, pins in self.imported.values():
            statements.append(self.statement(name, master, pins))

        nets = set()
        for name, pins in self.connections.items():
            nets.update(pins.values())
        for name, master, pins in self.imported.values():
            nets.update(pins.values())
        ports = {self.base.port_net.get(port, port) for port in self.base.ports}
        wires = sorted(net for net in nets - ports)
        comment = "/* reference netlist written by scripts/reference_netlist.py from " + " and ".join(sources) + " */"
        lines = [comment] + [line for line in head if not line.startswith("/*")]
        while lines and lines[-1] == "":
            lines.pop()
        lines += [f"  wire {self.word(net)};" for net in wires]
        lines += statements
        lines += [line for line in tail if line]
        with open(out_path, "w") as stream:
            stream.write("\n".join(lines) + "\n")

    def summary(self):
        library = self.library
        new_registers = sum(1 for instance in self.imported if self.after.kind(instance) == "register")
        gates = len(self.imported) - new_registers
        removed_registers = sum(1 for name in self.removed if library.kind(self.base.insts[name][0]) == "register")
        cells = len(self.connections) + len(self.imported)
        return "\n".join([
            f"points: {len(self.points)}, names kept as the base has them: {len(self.kept)}",
            f"base instances: {len(self.base.insts)}",
            f"rewired base instances: {len(self.rewired)}",
            f"registers added from the resynthesis: {new_registers}",
            f"gates added from the resynthesis: {gates}",
            f"base instances removed: {len(self.removed)} ({removed_registers} registers)",
            f"reference instances: {cells}",
            f"resynthesis instances: {len(self.after.insts)}",
        ])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="the base's synthesized netlist")
    parser.add_argument("--resynthesis", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--points", required=True, help="the points that the change alters")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", help="file for the summary")
    parser.add_argument("--keep-base", action="append", default=[],
                        help="a point left with the base's cone, to see the proof fail")
    args = parser.parse_args()

    try:
        library = Library(args.lef)
        base = read_verilog(args.base, library)
        after = read_verilog(args.resynthesis, library)
        points = read_points(args.points)
        reference = Reference(base, after, points, args.keep_base)
        reference.check_ports()
        reference.rewire()
        reference.remove_dead()
        reference.write(args.base, args.out, [args.base, args.resynthesis, args.points])
    except (NetlistError, OSError, KeyError) as error:
        print(f"reference_netlist: FAIL: {error}")
        return 1
    if reference.kept != set(args.keep_base):
        print(f"reference_netlist: FAIL: points to keep not found: {sorted(set(args.keep_base) - reference.kept)}")
        return 1
    summary = reference.summary()
    print(summary)
    if args.report:
        with open(args.report, "w") as stream:
            stream.write(summary + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
