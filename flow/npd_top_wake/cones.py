#!/usr/bin/env python3
"""Fan-in cones of the registers and ports that a resynthesis adds.

Both netlists are Yosys's hierarchical output. A module whose cells differ
between them is a changed module. Its new registers and the top's new ports
are traced back through the changed modules' gates to registers, unchanged
modules and input ports, which exist in the released database under the
same names. The result is a JSON list of cells to create and of the
released objects that their pins join.
"""

import argparse
import json
import re
import sys

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")


def fail(message):
    print(f"cones: {message}", file=sys.stderr)
    sys.exit(1)


# Netlist reading

def tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{}:;,.=]")
    position = 0
    for match in pattern.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            fail(f"cannot read {gap.strip()[:40]!r}")
        position = match.end()
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token
    if text[position:].strip():
        fail(f"cannot read {text[position:].strip()[:40]!r}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.cells = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            fail(f"{self.name}: {name} is not declared")
        high, low = self.ranges[name]
        if high is None:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            fail("unexpected end of netlist")
        if expected is not None and token != expected:
            fail(f"expected {expected!r}, read {token!r}")
        self.index += 1
        return token

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            self.take("(")
            while self.take() != ")":
                pass
            self.take(";")
            while self.peek() != "endmodule":
                self.statement(module)
            self.take("endmodule")
            found[module.name] = module
        return found

    def statement(self, module):
        keyword = self.take()
        if keyword in ("input", "output", "inout", "wire", "reg"):
            high = low = None
            if self.peek() == "[":
                self.take("[")
                high = int(self.take())
                self.take(":")
                low = int(self.take())
                self.take("]")
            while True:
                name = self.take()
                module.ranges[name] = (high, low)
                if keyword != "wire":
                    module.ports.append(name)
                    module.directions[name] = keyword
                if self.take() == ";":
                    return
        if keyword == "assign":
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            if len(left) != len(right):
                fail(f"{module.name}: assignment of {len(right)} bits to {len(left)}")
            module.assigns += list(zip(left, right))
            return
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.cells[name] = (keyword, pins)


def read_netlist(path):
    with open(path) as handle:
        return Reader(handle.read()).modules()


def lef_directions(paths):
    directions = {}
    macro = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    pins = directions.setdefault(macro, {})
                    pins[pin] = words[1].lower()
                    pins[re.sub(r"\[\d+\]$", "", pin)] = words[1].lower()
    return directions


# Hierarchy

class Design:
    def __init__(self, modules, top, directions):
        self.modules = modules
        self.directions = directions
        self.top = top
        self.paths = {top: ""}
        self.parents = {}
        self.twice = set()
        self.walk(top, "")
        self.drivers = {name: self.driver_map(module) for name, module in modules.items() if name in self.paths}

    def walk(self, name, path):
        for cell, (kind, pins) in self.modules[name].cells.items():
            if kind in self.modules:
                child = path + cell
                if kind in self.paths:
                    self.twice.add(kind)
                self.paths[kind] = child + "/"
                self.parents[kind] = (name, cell)
                self.walk(kind, child + "/")

    def pin_direction(self, kind, pin):
        if kind in self.modules:
            return self.modules[kind].directions.get(pin)
        if kind not in self.directions or pin not in self.directions[kind]:
            fail(f"no direction for {kind}/{pin}")
        return self.directions[kind][pin]

    def driver_map(self, module):
        drivers = {}
        for port in module.ports:
            if module.directions[port] == "input":
                for bit in module.bits(port):
                    drivers[bit] = ("port", port, bit)
        for cell, (kind, pins) in module.cells.items():
            for pin, bits in pins.items():
                if self.pin_direction(kind, pin) == "output":
                    for index, bit in enumerate(bits):
                        if bit in drivers:
                            fail(f"{module.name}: {bit} has two drivers")
                        drivers[bit] = ("cell", cell, pin, index)
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        return drivers


def module_body(module):
    return sorted((name, kind, sorted((pin, tuple(bits)) for pin, bits in pins.items()))
                  for name, (kind, pins) in module.cells.items()), sorted(module.assigns)


# Cone tracing

class Cones:
    def __init__(self, design, changed):
        self.design = design
        self.changed = changed
        self.cells = {}
        self.order = []
        self.boundary_registers = set()

    def leaf_output(self, module_name, bit):
        """The released object that drives a bit of an unchanged module."""
        module = self.design.modules[module_name]
        driver = self.design.drivers[module_name].get(bit)
        if driver is None:
            fail(f"{module_name}: {bit} has no driver")
        if driver[0] == "assign":
            return self.leaf_output(module_name, driver[1])
        if driver[0] == "port":
            return self.from_parent(module_name, driver[2])
        _, cell, pin, index = driver
        kind, pins = module.cells[cell]
        if kind in self.design.modules:
            return self.submodule_output(kind, pins, pin, index)
        return {"kind": "inst", "inst": self.design.paths[module_name] + cell, "pin": pin}

    def submodule_output(self, kind, pins, pin, index):
        child = self.design.modules[kind]
        bit = child.bits(pin)[index]
        if kind in self.changed:
            return self.trace(kind, bit)
        return self.leaf_output(kind, bit)

    def from_parent(self, module_name, bit):
        if module_name == self.design.top:
            return {"kind": "port", "port": bit}
        parent, instance = self.design.parents[module_name]
        module = self.design.modules[module_name]
        port = re.sub(r"\[\d+\]$", "", bit)
        index = module.bits(port).index(bit)
        outer = self.design.modules[parent].cells[instance][1][port][index]
        if outer.startswith("1'b"):
            fail(f"{module_name}: {bit} is tied to a constant")
        return self.trace(parent, outer)

    def trace(self, module_name, bit):
        """The reference for a bit seen inside a changed module."""
        if bit.startswith("1'b"):
            fail(f"{module_name}: a constant {bit} in a cone")
        if module_name not in self.changed:
            return self.leaf_output(module_name, bit)
        module = self.design.modules[module_name]
        driver = self.design.drivers[module_name].get(bit)
        if driver is None:
            fail(f"{module_name}: {bit} has no driver")
        if driver[0] == "assign":
            return self.trace(module_name, driver[1])
        if driver[0] == "port":
            return self.from_parent(module_name, driver[2])
        _, cell, pin, index = driver
        kind, pins = module.cells[cell]
        if kind in self.design.modules:
            return self.submodule_output(kind, pins, pin, index)
        flat = self.design.paths[module_name] + cell
        if REGISTER.match(kind) and flat not in self.new_registers:
            self.boundary_registers.add(flat)
            return {"kind": "inst", "inst": flat, "pin": pin}
        if BUFFER.match(kind):
            return self.trace(module_name, pins["A"][0])
        self.copy(module_name, cell)
        return {"kind": "new", "net": f"{self.cells[flat]['name']}/{pin}"}

    def copy(self, module_name, cell):
        flat = self.design.paths[module_name] + cell
        if flat in self.cells:
            return
        kind, pins = self.design.modules[module_name].cells[cell]
        register = bool(REGISTER.match(kind))
        if register:
            name = flat
        else:
            name = self.design.paths[module_name] + "eco_" + re.sub(r"[^A-Za-z0-9]+", "_", cell).strip("_")
        entry = {"name": name, "master": kind, "register": register, "synthesised": flat, "pins": {}}
        self.cells[flat] = entry
        self.order.append(flat)
        for pin, bits in pins.items():
            if len(bits) != 1:
                fail(f"{flat}/{pin} has {len(bits)} bits")
            if self.design.pin_direction(kind, pin) == "output":
                entry["pins"][pin] = {"kind": "new", "net": f"{name}/{pin}"}
            elif register and pin == "CLK":
                entry["pins"][pin] = {"kind": "clock_of", "module": module_name, "bit": bits[0]}
            else:
                entry["pins"][pin] = self.trace(module_name, bits[0])

    def clock_like(self, module_name, bit):
        """A released register of the module on the same clock bit, one
        that the cones read if there is one, so that the new registers
        join the leaf of a register they sit beside."""
        module = self.design.modules[module_name]
        path = self.design.paths[module_name]
        old = self.old_cells[module_name]
        candidates = []
        for other, (kind, pins) in sorted(module.cells.items()):
            if other in old and REGISTER.match(kind) and pins.get("CLK") == [bit]:
                candidates.append(path + other)
        read = [name for name in candidates if name in self.boundary_registers]
        if not candidates:
            fail(f"{module_name}: no released register is clocked by {bit}")
        return {"kind": "clock_of", "inst": (read or candidates)[0]}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True, help="the released synthesised netlist")
    parser.add_argument("--patched", required=True, help="the synthesised netlist of the patched copy")
    parser.add_argument("--top", default="npd_top")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for pin directions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    released = Design(read_netlist(args.released), args.top, directions)
    patched = Design(read_netlist(args.patched), args.top, directions)

    changed = set()
    for name, module in patched.modules.items():
        if name not in patched.paths:
            continue
        if name not in released.modules:
            fail(f"module {name} is new; a cone copy can't place its hierarchy")
        if module_body(module) != module_body(released.modules[name]):
            changed.add(name)
    if not changed:
        fail("the two netlists have the same cells")
    if changed & patched.twice:
        fail(f"changed modules {sorted(changed & patched.twice)} have several instances")

    cones = Cones(patched, changed)
    cones.old_cells = {name: released.modules[name].cells for name in changed}
    cones.new_registers = set()
    for name in sorted(changed):
        for cell, (kind, _) in patched.modules[name].cells.items():
            if REGISTER.match(kind) and cell not in released.modules[name].cells:
                cones.new_registers.add(patched.paths[name] + cell)
        for cell, (kind, _) in released.modules[name].cells.items():
            if REGISTER.match(kind) and cell not in patched.modules[name].cells:
                fail(f"register {patched.paths[name]}{cell} is gone; the copy only adds logic")

    top = patched.modules[args.top]
    old_top = released.modules[args.top]
    new_ports = [port for port in top.ports if port not in old_top.ports]
    gone = [port for port in old_top.ports if port not in top.ports]
    if gone:
        fail(f"ports {gone} are gone")
    ports = []
    for port in new_ports:
        if top.directions[port] != "output":
            fail(f"new port {port} is an {top.directions[port]}; only outputs are copied")
        for bit in top.bits(port):
            ports.append({"name": bit, "direction": "output", "driver": cones.trace(args.top, bit)})

    for flat in sorted(cones.new_registers):
        module_name = next(name for name in changed if flat.startswith(patched.paths[name])
                           and flat[len(patched.paths[name]):] in patched.modules[name].cells)
        cones.copy(module_name, flat[len(patched.paths[module_name]):])

    for flat in cones.order:
        entry = cones.cells[flat]
        if entry["register"] and flat not in cones.new_registers:
            fail(f"{flat} is a released register inside a cone")
        clock = entry["pins"].get("CLK")
        if entry["register"] and clock and clock["kind"] == "clock_of":
            entry["pins"]["CLK"] = cones.clock_like(clock["module"], clock["bit"])

    result = {
        "released": args.released,
        "patched": args.patched,
        "changed_modules": sorted(patched.paths[name] or args.top for name in changed),
        "registers": sorted(cones.new_registers),
        "cells": [cones.cells[flat] for flat in cones.order],
        "ports": ports,
    }
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"cones: {len(changed)} changed modules, {len(cones.new_registers)} new registers, "
          f"{len(result['cells'])} cells to copy, {len(ports)} new port bits")


if __name__ == "__main__":
    main()
