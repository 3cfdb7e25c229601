#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists"""

import argparse
import hashlib
import re
import sys

sys.setrecursionlimit(100000)

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdh][0-9a-fA-FxzXZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.read(path)

    @staticmethod
    def clean(name):
        return name[1:] if name.startswith("\\") else name

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement
            if not words:
                continue
            kind = words[0]
            if kind in ("input", "output"):
                self.declare(kind, words[1:])
            elif kind == "wire":
                continue
            elif kind == "assign":
                raise SystemExit(f"eco_patch: {path}: assign statements are not expected: {' '.join(words)}")
            else:
                self.instance(path, words)
        if not self.cells:
            raise SystemExit(f"eco_patch: {path}: no cells")

    @staticmethod
    def statements(body):
        words = []
        for token in TOKEN.findall(body):
            if token == ";":
                yield words
                words = []
            else:
                words.append(token)
        if words:
            raise SystemExit("eco_patch: netlist ends inside a statement")

    def declare(self, kind, words):
        target = self.inputs if kind == "input" else self.outputs
        low = high = None
        if words[0] == "[":
            high, low = int(words[1]), int(words[3])
            words = words[5:]
        for name in words:
            if name == ",":
                continue
            name = self.clean(name)
            if low is None:
                target.add(name)
            else:
                for bit in range(min(low, high), max(low, high) + 1):
                    target.add(f"{name}[{bit}]")

    def instance(self, path, words):
        master, name = words[0], self.clean(words[1])
        pins = {}
        position = 2
        if words[position] != "(":
            raise SystemExit(f"eco_patch: {path}: cannot read instance {name}")
        position += 1
        while words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            if words[position] != ".":
                raise SystemExit(f"eco_patch: {path}: cannot read a pin of {name}")
            pin = words[position + 1]
            position += 3
            net = []
            while words[position] != ")":
                net.append(words[position])
                position += 1
            position += 1
            if net:
                pins[pin] = self.net_name(net)
        self.cells[name] = (master, pins)

    def net_name(self, tokens):
        name = self.clean(tokens[0])
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return f"{name}[{tokens[2]}]"
        if len(tokens) == 1:
            return name
        raise SystemExit(f"eco_patch: cannot read the net {' '.join(tokens)}")


def read_directions(path):
    outputs = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 3 or fields[2] not in ("INPUT", "OUTPUT", "INOUT"):
                raise SystemExit(f"eco_patch: {path}: cannot read '{line.rstrip()}'")
            outputs.setdefault(fields[0], set())
            if fields[2] == "OUTPUT":
                outputs[fields[0]].add(fields[1])
    return outputs


def read_points(path):
    differ = set()
    rest = None
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 2 and fields[0] == "differ":
                differ.add(fields[1])
            elif len(fields) == 2 and fields[0] == "rest" and fields[1].isdigit():
                rest = int(fields[1])
            elif fields and fields[0] != "new":
                raise SystemExit(f"eco_patch: {path}: cannot read '{line.rstrip()}'")
    if rest is None:
        raise SystemExit(f"eco_patch: {path}: no count of points that rest on new registers")
    return differ, rest


def read_registers(path):
    names = set()
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                raise SystemExit(f"eco_patch: {path}: cannot read '{line.rstrip()}'")
            if fields[1] == "kept":
                names.add(fields[2])
    return names


class Cones:
    """Structural signature of every net, down to registers, ports and constants"""

    def __init__(self, netlist, outputs, registers, clock_pins, tie_masters):
        self.netlist = netlist
        self.outputs = outputs
        self.registers = registers
        self.clock_pins = clock_pins
        self.tie_masters = tie_masters
        self.driver = {}
        for name, (master, pins) in netlist.cells.items():
            if master not in outputs:
                raise SystemExit(f"eco_patch: no pin directions for {master}")
            for pin, net in pins.items():
                if pin in outputs[master]:
                    if net in self.driver:
                        raise SystemExit(f"eco_patch: {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.memo = {}

    def sequential(self, name):
        master, pins = self.netlist.cells[name]
        return name in self.registers or any(pin in self.clock_pins for pin in pins) and "GCLK" in pins

    def leaf(self, net):
        if net in self.netlist.inputs:
            return ("port", net)
        if re.fullmatch(r"\d+'b[01]", net):
            return ("tie", "high" if net.endswith("1") else "low")
        if net not in self.driver:
            raise SystemExit(f"eco_patch: {net} has no driver")
        name, pin = self.driver[net]
        master = self.netlist.cells[name][0]
        if master in self.tie_masters:
            return ("tie", self.tie_masters[master])
        if self.sequential(name):
            return ("register", name, pin)
        return None

    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            text = " ".join(leaf)
        else:
            name, pin = self.driver[net]
            master, pins = self.netlist.cells[name]
            inputs = sorted((p, self.signature(n)) for p, n in pins.items() if p not in self.outputs[master])
            text = master + "/" + pin + "(" + ",".join(f"{p}={s}" for p, s in inputs) + ")"
        digest = hashlib.sha1(text.encode()).hexdigest()
        self.memo[net] = digest
        return digest

    def endpoints(self):
        found = {}
        for name, (master, pins) in self.netlist.cells.items():
            if not self.sequential(name):
                continue
            for pin, net in pins.items():
                if pin in self.outputs[master] or pin in self.clock_pins:
                    continue
                found[("pin", name, pin)] = self.signature(net)
        for port in self.netlist.outputs:
            found[("port", port)] = self.signature(port)
        return found

    def cone(self, net, gates):
        if self.leaf(net) is not None:
            return
        name, _ = self.driver[net]
        if name in gates:
            return
        gates.add(name)
        master, pins = self.netlist.cells[name]
        for pin, other in pins.items():
            if pin not in self.outputs[master]:
                self.cone(other, gates)


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def main():
    parser = argparse.ArgumentParser(description="Patch for a functional ECO from two synthesized netlists")
    parser.add_argument("--old", required=True, help="netlist that the layout was built from")
    parser.add_argument("--old-registers", required=True)
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--changed", required=True, help="registers that the proof found to differ")
    parser.add_argument("--pins", required=True, help="master, pin and direction of every library cell")
    parser.add_argument("--clock-pins", default="CLK", help="clock pin names of sequential cells")
    parser.add_argument("--tie", action="append", default=[], help="MASTER=high or MASTER=low")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--output", required=True, help="Tcl file with the patch")
    arguments = parser.parse_args()

    outputs = read_directions(arguments.pins)
    clock_pins = set(arguments.clock_pins.split(","))
    tie_masters = dict(item.split("=") for item in arguments.tie)

    print(f"eco_patch: reading {arguments.old}", flush=True)
    old = Netlist(arguments.old)
    print(f"eco_patch: reading {arguments.new}", flush=True)
    new = Netlist(arguments.new)
    old_cones = Cones(old, outputs, read_registers(arguments.old_registers), clock_pins, tie_masters)
    new_cones = Cones(new, outputs, read_registers(arguments.new_registers), clock_pins, tie_masters)
    if old.inputs != new.inputs or old.outputs != new.outputs:
        raise SystemExit("eco_patch: the ports differ")

    # Compare every register input and output port
    old_ends = old_cones.endpoints()
    new_ends = new_cones.endpoints()
    removed_registers = sorted(name for name in old.cells
                               if old_cones.sequential(name) and name not in new.cells)
    if removed_registers:
        raise SystemExit(f"eco_patch: registers removed, which this patch does not handle: {removed_registers[:5]}")
    new_registers = sorted(name for name in new.cells if new_cones.sequential(name) and name not in old.cells)
    # A register input is patched when the proof found that its register differs, or when its cone
    # reads a new register, and its structure changed
    differ, rest = read_points(arguments.changed)
    new_set = set(new_registers)
    reading_new = set()
    for name in new.cells:
        if name in new_set or not new_cones.sequential(name):
            continue
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if pin in outputs[master] or pin in clock_pins:
                continue
            gates = set()
            new_cones.cone(net, gates)
            leaves = {new_cones.leaf(n) for g in gates | {None} if g for n in new.cells[g][1].values()}
            leaves.add(new_cones.leaf(net))
            if any(leaf and leaf[0] == "register" and leaf[1] in new_set for leaf in leaves):
                reading_new.add(name)
    changed_ports = []
    for port in new.outputs:
        gates = set()
        new_cones.cone(port, gates)
        leaves = {new_cones.leaf(n) for g in gates for n in new.cells[g][1].values()}
        leaves.add(new_cones.leaf(port))
        if any(leaf and leaf[0] == "register" and leaf[1] in new_set for leaf in leaves):
            changed_ports.append(("port", port))
    if len(reading_new) + len(changed_ports) != rest:
        raise SystemExit(f"eco_patch: {len(reading_new)} registers and {len(changed_ports)} ports read new "
                         f"registers, the proof counted {rest}")
    unknown = differ - set(new.cells)
    if unknown:
        raise SystemExit(f"eco_patch: registers of the proof not in the new netlist: {sorted(unknown)[:5]}")
    changed = sorted(end for end, digest in new_ends.items()
                     if end[0] == "pin" and end[1] in (differ | reading_new) and old_ends.get(end) != digest)
    if {end[1] for end in changed} != differ | reading_new:
        raise SystemExit("eco_patch: a register that differs has no input with a changed cone")
    for register in new_registers:
        master, pins = new.cells[register]
        for pin in pins:
            if pin in clock_pins and not (new_cones.leaf(pins[pin]) or ("",))[0] in ("port", "register"):
                raise SystemExit(f"eco_patch: clock of {register} is not a port or a clock gate")
    print(f"eco_patch: {len(new_registers)} new registers, {len(changed)} register inputs and "
          f"{len(changed_ports)} output ports with a changed cone", flush=True)

    # Gather the cones to copy
    gates = set()
    for register in new_registers:
        master, pins = new.cells[register]
        for pin, net in pins.items():
            if pin not in outputs[master] and pin not in clock_pins:
                new_cones.cone(net, gates)
    for _, name, pin in changed:
        new_cones.cone(new.cells[name][1][pin], gates)
    for _, port in changed_ports:
        new_cones.cone(port, gates)
    print(f"eco_patch: {len(gates)} gates in the cones to copy", flush=True)

    # Name each net by where the layout finds it

    def reference(net):
        leaf = new_cones.leaf(net)
        if leaf is None:
            return f"net {arguments.prefix}{net}"
        if leaf[0] == "register" and leaf[1] in new_set:
            return f"net {arguments.prefix}{net}"
        return " ".join(leaf)

    def connections(name, clock=False):
        master, pins = new.cells[name]
        items = []
        for pin, net in sorted(pins.items()):
            if clock and pin in clock_pins:
                items.append(f"{pin} {{clock {new_cones.leaf(net)[1]}}}")
            else:
                items.append(f"{pin} {{{reference(net)}}}")
        return "{" + " ".join(items) + "}"

    with open(arguments.output, "w") as stream:
        stream.write(f"# Generated by flow/scripts/eco_patch.py from {arguments.old} and {arguments.new}\n")
        stream.write("set patch_registers {\n")
        for name in new_registers:
            stream.write(f"    {{{{{name}}} {new.cells[name][0]} {connections(name, clock=True)}}}\n")
        stream.write("}\nset patch_gates {\n")
        for name in sorted(gates):
            stream.write(f"    {{{{{arguments.prefix}{name}}} {new.cells[name][0]} {connections(name)}}}\n")
        stream.write("}\nset patch_endpoints {\n")
        for _, name, pin in changed:
            stream.write(f"    {{{{{name}}} {pin} {{{reference(new.cells[name][1][pin])}}}}}\n")
        stream.write("}\nset patch_ports {\n")
        for _, port in changed_ports:
            stream.write(f"    {{{{{port}}} {{{reference(port)}}}}}\n")
        stream.write("}\n")
    for end in changed[:200]:
        print(f"eco_patch: changed cone at {end[1]}/{end[2]}")
    for end in changed_ports:
        print(f"eco_patch: changed cone at port {end[1]}")
    print(f"eco_patch: wrote {arguments.output}")


if __name__ == "__main__":
    main()
