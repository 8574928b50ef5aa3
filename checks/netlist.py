"""Structural Verilog netlists and ASAP7 cell models for the gate-level checks."""

import glob
import os
import re
import subprocess
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
CELL_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")

# Registers and latches whose outputs get a small delay in simulation
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
OUTPUT_DELAY_NS = 0.01


class CheckError(Exception):
    """A check that cannot go on. It always ends in FAIL."""


# Tokens
TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<const>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}:;,.=\#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise CheckError(f"{path}: unexpected character {match.group()!r}")
        tokens.append((kind, match.group()))
    return tokens


def const_bits(text):
    """1'b0 style constants, most significant bit first"""
    size, _, base, digits = re.match(r"(\d*)'([sS]?)([bBhHdDoO])(.+)", text).groups()
    base = base.lower()
    digits = digits.replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(d * 4 if d in "xz?" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        bits = "".join(d * 3 if d in "xz?" else format(int(d, 8), "03b") for d in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{b}" for b in bits]


class Instance:
    __slots__ = ("master", "name", "pins")

    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.alias = {}
        self.loads = None
        self.drivers = None

    def bits(self, name):
        """Bit names of a declared object, most significant first"""
        if name in self.ranges and self.ranges[name] is not None:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        result = []
        for port in self.port_order:
            if direction is None or self.ports[port] == direction:
                result.extend(self.bits(port))
        return result

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.position]
        if expected is not None and token[1] != expected:
            raise CheckError(f"{self.path}: expected {expected!r}, found {token[1]!r}")
        self.position += 1
        return token

    def identifier(self):
        kind, text = self.take()
        if kind == "escaped":
            return text
        if kind != "name":
            raise CheckError(f"{self.path}: expected a name, found {text!r}")
        return text

    def number(self):
        sign = 1
        if self.peek()[1] == "-":
            self.take()
            sign = -1
        kind, text = self.take()
        if kind != "number":
            raise CheckError(f"{self.path}: expected a number, found {text!r}")
        return sign * int(text)

    def modules(self):
        result = {}
        while self.position < len(self.tokens):
            kind, text = self.take()
            if text != "module":
                raise CheckError(f"{self.path}: expected module, found {text!r}")
            module = self.module()
            result[module.name] = module
        return result

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def module(self):
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    raise CheckError(f"{self.path}: ANSI port lists are not read here")
                module.port_order.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, text = self.peek()
            if text == "endmodule":
                self.take()
                break
            if text in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif text == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        raise CheckError(f"{self.path}: assign of unequal widths in {module.name}")
                    module.assigns.extend(zip(left, right))
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise CheckError(f"{self.path}: unexpected {text!r} in {module.name}")
        return module

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        bounds = self.range()
        while True:
            name = self.identifier()
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            module.ranges[name] = bounds if bounds else module.ranges.get(name)
            if self.peek()[1] == ",":
                self.take(",")
                continue
            break
        self.take(";")

    def expression(self, module):
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                break
            self.take("}")
            return bits
        if kind == "const":
            self.take()
            return const_bits(text)
        if kind == "number":
            self.take()
            return const_bits("32'd" + text)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            first = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                second = self.number()
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{i}]" for i in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def instance(self, module):
        master = self.identifier()
        if self.peek()[1] == "#":
            raise CheckError(f"{self.path}: parameterised instance of {master} in {module.name}")
        instance = Instance(master, self.identifier())
        self.take("(")
        connections = []
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            connections.append((pin, bits))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        instance.pins = connections
        module.instances.append(instance)


def read_modules(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such netlist")
    with open(path) as handle:
        text = handle.read()
    return Parser(tokenize(text, path), path).modules()


# Cell library
def kit_model_files():
    files = sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*.v")))
    if not files:
        raise CheckError(f"no ASAP7 cell models under {KIT_MODELS}")
    return files


def kit_ports():
    """Pin directions of every kit cell, keyed by the cell's base name"""
    cells = {}
    for path in kit_model_files():
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)^endmodule", text, re.M | re.S):
            base, order, body = match.groups()
            order = [pin.strip() for pin in order.split(",") if pin.strip()]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for pin in declaration.group(2).split(","):
                    directions[pin.strip()] = declaration.group(1)
            missing = [pin for pin in order if pin not in directions]
            if missing:
                raise CheckError(f"{path}: {base} has no direction for {missing}")
            cells[base] = [(pin, directions[pin]) for pin in order]
    return cells


def ansi_ports(path, name):
    """Ports of an RTL model with an ANSI header, such as the SRAM's"""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    match = re.search(r"module\s+" + name + r"\s*\((.*?)\)\s*;", text, re.S)
    if not match:
        raise CheckError(f"{path}: no module {name}")
    module = Module(name)
    for item in match.group(1).split(","):
        found = re.match(r"\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*$", item)
        if not found:
            raise CheckError(f"{path}: cannot read port {item.strip()!r}")
        direction, msb, lsb, port = found.groups()
        module.port_order.append(port)
        module.ports[port] = direction
        module.ranges[port] = (int(msb), int(lsb)) if msb else None
    return module


class Design:
    """A top module with the modules and cells below it, flattened to nets per module"""

    def __init__(self, netlists, top, models=()):
        self.modules = {}
        for path in netlists:
            for name, module in read_modules(path).items():
                if name in self.modules:
                    raise CheckError(f"{path}: module {name} is defined twice")
                self.modules[name] = module
        self.behavioural = {}
        for path, name in models:
            self.behavioural[name] = ansi_ports(path, name)
        if top not in self.modules:
            raise CheckError(f"no module {top} in {', '.join(netlists)}")
        self.top = top
        self.cells = kit_ports()
        for module in self.modules.values():
            self.bind(module)

    def pin_directions(self, master):
        """Pin bit names with their directions for any master"""
        found = CELL_SUFFIX.match(master)
        if found and found.group(1) in self.cells:
            return {pin: direction for pin, direction in self.cells[found.group(1)]}
        other = self.modules.get(master) or self.behavioural.get(master)
        if other is None:
            return None
        return {bit: other.ports[port] for port in other.port_order for bit in other.bits(port)}

    def pin_bits(self, master, pin):
        other = self.modules.get(master) or self.behavioural.get(master)
        if other is None:
            return [pin]
        if pin not in other.ports:
            raise CheckError(f"{master} has no port {pin}")
        return other.bits(pin)

    def bind(self, module):
        """Nets with their loads and drivers, after assigns are merged"""
        for left, right in module.assigns:
            left, right = module.canonical(left), module.canonical(right)
            if left != right:
                if left.startswith("1'b"):
                    left, right = right, left
                module.alias[left] = right
        module.loads = {}
        module.drivers = {}
        shorted = []
        clashes = [instance.name for instance in module.instances if instance.name in module.ranges]
        if clashes:
            raise CheckError(f"{module.name}: {len(clashes)} instances have the name of a net or port, which "
                             f"Verilog does not allow in one scope, first {', '.join(clashes[:3])}")
        for instance in module.instances:
            found = CELL_SUFFIX.match(instance.master)
            directions = self.pin_directions(instance.master)
            if directions is None:
                if found and found.group(1) in ("TAPCELL", "FILLER", "FILLERxp5") or (
                        found and found.group(1).startswith("DECAP")):
                    instance.pins = {}
                    continue
                raise CheckError(f"{module.name}: no model for {instance.master} ({instance.name})")
            pins = {}
            for pin, bits in instance.pins:
                pin_bits = self.pin_bits(instance.master, pin)
                if bits and len(bits) != len(pin_bits):
                    raise CheckError(f"{module.name}: {instance.name}.{pin} has {len(bits)} bits for {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, bits):
                    net = module.canonical(net)
                    pins[pin_bit] = net
                    direction = directions.get(pin_bit)
                    if direction is None:
                        raise CheckError(f"{module.name}: {instance.master} has no pin {pin_bit}")
                    if direction == "output":
                        if net in module.drivers:
                            shorted.append(net)
                        module.drivers[net] = (instance, pin_bit)
                    else:
                        module.loads.setdefault(net, []).append((instance, pin_bit))
            instance.pins = pins
        for bit in module.port_bits("input"):
            if module.canonical(bit) in module.drivers:
                shorted.append(module.canonical(bit))
        if shorted:
            ports = {module.canonical(bit): bit for bit in module.port_bits()}
            names = [f"{net} (port {ports[net]})" if net in ports and ports[net] != net else net for net in shorted]
            raise CheckError(f"{module.name}: {len(shorted)} nets have two drivers, first {', '.join(names[:3])}")
        for bit in module.port_bits("output"):
            module.loads.setdefault(module.canonical(bit), []).append((None, bit))

    def masters(self):
        """Every kit cell name that an instance uses"""
        used = set()
        for module in self.modules.values():
            for instance in module.instances:
                if CELL_SUFFIX.match(instance.master):
                    used.add(instance.master)
        return sorted(used)


def write_cell_models(masters, directory):
    """Kit models under new names, and one wrapper per cell name used

    The kit ships models of the R flavour only, so the other flavours are
    wrappers of the same function. The kit's flops and latches switch with no
    delay, so a register at the end of a longer clock buffer chain could take
    the new value of its neighbour. Their outputs are delayed by 10 ps, well
    inside a cycle, while clock buffers and gates keep zero delay.
    """
    os.makedirs(directory, exist_ok=True)
    kit = os.path.join(directory, "kit_cells.v")
    with open(kit, "w") as out:
        out.write("// Generated by checks/netlist.py from the ASAP7 kit models, cells renamed kit_*\n")
        for path in kit_model_files():
            with open(path) as handle:
                text = handle.read()
            out.write(re.sub(r"^(\s*module\s+)(\w+)_ASAP7_75t_R\b", r"\1kit_\2", text, flags=re.M))
            out.write("\n`timescale 1ns/1ps\n")
    cells = kit_ports()
    wrappers = os.path.join(directory, "cells.v")
    with open(wrappers, "w") as out:
        out.write("// Generated by checks/netlist.py: the netlists' cell names over the kit models\n")
        out.write("`timescale 1ns/1ps\n")
        for master in masters:
            base = CELL_SUFFIX.match(master).group(1)
            if base not in cells:
                out.write(f"module {master};\nendmodule\n")
                continue
            pins = cells[base]
            out.write(f"module {master} ({', '.join(pin for pin, _ in pins)});\n")
            for pin, direction in pins:
                out.write(f"  {direction} {pin};\n")
            delayed = SEQUENTIAL.match(base) is not None
            connections = []
            for pin, direction in pins:
                if delayed and direction == "output":
                    out.write(f"  wire {pin}_cell;\n  assign #{OUTPUT_DELAY_NS} {pin} = {pin}_cell;\n")
                    connections.append(f".{pin}({pin}_cell)")
                else:
                    connections.append(f".{pin}({pin})")
            out.write(f"  kit_{base} model ({', '.join(connections)});\nendmodule\n")
    return [kit, wrappers]


def write_liberty_models(masters, directory, timeout=600):
    """Cell models for Verilator, from the kit's typical Liberty through Yosys

    read_liberty leaves the integrated clock gate empty, so its model is
    written here from the kit's description: a latch open while CLK is low on
    ENA or SE, and an AND with CLK.
    """
    os.makedirs(directory, exist_ok=True)
    liberty_dir = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
    flavours = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
    wanted = sorted({CELL_SUFFIX.match(master).group(2) for master in masters})
    libraries = []
    for flavour in wanted:
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = glob.glob(os.path.join(liberty_dir, f"asap7sc7p5t_{group}_{flavours[flavour]}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise CheckError(f"no single {group} {flavours[flavour]} typical Liberty under {liberty_dir}")
            libraries.append(found[0])
    gates = [master for master in masters if CELL_SUFFIX.match(master).group(1).startswith("ICG")]
    physical = [master for master in masters
                if re.match(r"^(TAPCELL|FILLER|DECAP)", CELL_SUFFIX.match(master).group(1))]
    logic = [master for master in masters if master not in gates and master not in physical]
    output = os.path.join(directory, "liberty_cells.v")
    script = os.path.join(directory, "liberty_cells.ys")
    with open(script, "w") as out:
        for library in libraries:
            out.write(f"read_liberty -ignore_miss_func {library}\n")
        out.write("select -none\n")
        for master in logic:
            out.write(f"select -add {master}\n")
        out.write(f"write_verilog -noattr -selected {output}\n")
    run(["yosys", "-q", "-s", script], os.path.join(directory, "liberty_cells.log"), timeout)
    with open(output) as handle:
        defined = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), re.M))
    missing = [master for master in logic if master not in defined]
    if missing:
        raise CheckError(f"Liberty gives no model for {', '.join(missing)}")
    own = os.path.join(directory, "own_cells.v")
    with open(own, "w") as out:
        out.write("// Generated by checks/netlist.py: clock gates and physical cells\n")
        for master in gates:
            out.write(f"module {master} (output GCLK, input ENA, input SE, input CLK);\n"
                      "  reg enabled;\n"
                      "  always @* if (!CLK) enabled = ENA | SE;\n"
                      "  assign GCLK = CLK & enabled;\n"
                      "endmodule\n")
        for master in physical:
            out.write(f"module {master};\nendmodule\n")
    return [output, own]


# Running tools
def run(command, log, timeout, cwd=None):
    """Run a tool with its output in a log; a crash or time-out is an error"""
    start = time.time()
    with open(log, "w") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
        except OSError as error:
            raise CheckError(f"{command[0]} cannot run: {error}")
    if result.returncode != 0:
        with open(log) as handle:
            errors = [line.strip() for line in handle if re.search(r"error", line, re.I)]
        first = f": {errors[0][:200]}" if errors else ""
        raise CheckError(f"{command[0]} exited with {result.returncode} (log {log}){first}")
    return time.time() - start


def simulate(simulator, bench_top, bench, netlists, models, masters, work, timeout, threads=3, seed=1):
    """Build and run a bench; returns the run log and the two times in seconds"""
    sources = [bench]
    if simulator == "icarus":
        sources += write_cell_models(masters, os.path.join(work, "cells"))
    else:
        sources += write_liberty_models(masters, os.path.join(work, "cells"), timeout)
    sources += [os.path.abspath(path) for path in netlists] + [os.path.abspath(path) for path in models]
    compile_log = os.path.join(work, "compile.log")
    run_log = os.path.join(work, "simulation.log")
    if simulator == "icarus":
        image = os.path.join(work, bench_top + ".vvp")
        compile_seconds = run(["iverilog", "-g2012", "-s", bench_top, "-o", image] + sources, compile_log, timeout)
        errors = icarus_errors(compile_log)
        if errors:
            raise CheckError(f"iverilog: {errors[0]} (log {compile_log})")
        run_seconds = run(["vvp", "-n", image], run_log, timeout, cwd=work)
    else:
        objects = os.path.join(work, "verilator")
        # Registers start from random values, so the flush is seen to work.
        # The C++ is built without optimisation. At the top that cuts the
        # build from 7.4 to 3.3 minutes, and the run takes seconds either way.
        compile_seconds = run(["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", bench_top,
                               "--Mdir", objects, "-o", bench_top, "-Wno-fatal", "-Wno-lint", "-Wno-style",
                               "--x-assign", "unique", "--x-initial", "unique",
                               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + sources,
                              compile_log, timeout)
        run_seconds = run([os.path.join(objects, bench_top), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                          run_log, timeout, cwd=work)
    return run_log, compile_seconds, run_seconds


def finish_line(line):
    """The simulators' own line at $finish"""
    return (re.search(r":\d+: \$finish called at \d+", line) or re.match(r"^- .*: Verilog \$finish", line)
            or re.match(r"^- (S i m u l a t i o n   R e p o r t|Verilator): ", line))


def icarus_errors(log):
    """Lines of an Icarus log other than the kit's known 'ifnone' notice"""
    with open(log) as handle:
        lines = handle.read().splitlines()[1:]
    return [line for line in lines if line.strip() and "ifnone with an edge-sensitive path" not in line]


def write_summary(directory, name, lines, passed, seconds):
    os.makedirs(directory, exist_ok=True)
    verdict = "PASS" if passed else "FAIL"
    with open(os.path.join(directory, "summary.txt"), "w") as out:
        out.write(f"{name}: {verdict}\n")
        for line in lines:
            out.write(line + "\n")
        out.write(f"run time {seconds:.0f} s\n")
    return verdict
