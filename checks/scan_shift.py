#!/usr/bin/env python3
"""Scan shift simulation of a routed netlist.

We trace every chain in the netlist from its scan_in port along the SI pins,
then shift a flush, a walking one and a random pattern through all chains at
once, in Icarus with the kit's cell models and every register unknown at the
start, or in Verilator with models from the kit's Liberty. Each chain must
deliver its pattern after exactly as many cycles as the trace gives, with the
trace's polarity, and the chains together must shift one cycle for each scan
flop of the netlist.
"""

import argparse
import math
import os
import random
import re
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from netlist import CheckError  # noqa: E402

PERIOD_NS = 10.0

LEVELS = {
    "lane": {"top": "npd_lane", "clock": "clk", "hold": {"scan_en": 1}},
    "top": {"top": "npd_top", "clock": "scan_clk",
            "hold": {"scan_en": 1, "test_mode": 1, "rst_a_n": 1, "rst_b_n": 1, "rst_adp_n": 1, "hresetn": 1}},
}
SRAM_MODEL = ("tb/fakeregfile_128x64.sv", "fakeregfile_128x64")


def base(master):
    found = netlist.CELL_SUFFIX.match(master)
    return found.group(1) if found else master


def bit_index(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


# Chain trace
class Tracer:
    def __init__(self, design):
        self.design = design
        self.chains = {}
        self.faults = []

    def successors(self, module, net):
        """Scan inputs reached from a net through buffers and inverters"""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in module.loads.get(net, []):
                if instance is None:
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inverted))
                    continue
                cell = base(instance.master)
                if re.match(r"^(BUF|HB)", cell) and pin == "A":
                    stack.append((instance.pins["Y"], inverted))
                elif cell.startswith("INV") and pin == "A":
                    stack.append((instance.pins["Y"], inverted ^ 1))
                elif cell.startswith("SDF") and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif re.match(r"^(DLL|DHL)", cell) and pin == "D":
                    found.append(("latch", instance, inverted))
                elif instance.master in self.design.modules and pin.startswith("scan_in["):
                    found.append(("block", instance, inverted, pin))
        return found

    def source(self, module, net):
        """Port or cell output behind buffers, with the inversion between"""
        inverted = 0
        for _ in range(64):
            if net in module.drivers:
                instance, pin = module.drivers[net]
                cell = base(instance.master)
                if re.match(r"^(BUF|HB)", cell):
                    net = instance.pins.get("A")
                    continue
                if cell.startswith("INV"):
                    net = instance.pins.get("A")
                    inverted ^= 1
                    continue
                return f"{instance.name}.{pin}", inverted
            return net, inverted
        return None, inverted

    def trace(self, module_name, chain):
        """Elements of one chain, as clock phases, with its polarity"""
        key = (module_name, chain)
        if key in self.chains:
            return self.chains[key]
        module = self.design.modules[module_name]
        start = f"scan_in[{chain}]"
        net = module.canonical(start)
        elements = []
        counts = {"flops": 0, "latches": 0, "blocks": 0}
        parity = 0
        visited = set()
        broken = []
        while True:
            found = self.successors(module, net)
            if len(found) != 1:
                what = "ends" if not found else f"forks into {len(found)} scan inputs"
                last = elements[-1][1] if elements else start
                broken.append(f"{module_name} chain {chain} {what} after {last}")
                if not found:
                    break
                # Follow the branch that reaches a scan_out port, so that the
                # rest of the report still means something.
                found = sorted(found, key=lambda item: item[0] != "port")[:1]
            kind, target, inverted = found[0][:3]
            parity ^= inverted
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    broken.append(f"{module_name} chain {chain} ends at {target}")
                break
            if id(target) in visited:
                broken.append(f"{module_name} chain {chain} loops at {target.name}")
                break
            visited.add(id(target))
            cell = base(target.master)
            if kind == "flop":
                counts["flops"] += 1
                parity ^= 1
                elements.append(("pos" if cell.startswith("SDFH") else "neg", target.name))
                enable, inverted_enable = self.source(module, target.pins.get("SE"))
                if enable != "scan_en" or inverted_enable:
                    self.faults.append(f"{module_name}: {target.name} takes SE from {enable}")
                net = target.pins["QN"]
            elif kind == "latch":
                counts["latches"] += 1
                elements.append(("low" if cell.startswith("DLL") else "high", target.name))
                net = target.pins["Q"]
            else:
                pin = found[0][3]
                inner = self.trace(target.master, bit_index(pin))
                counts["blocks"] += 1
                counts["flops"] += inner["counts"]["flops"]
                counts["latches"] += inner["counts"]["latches"]
                parity ^= inner["parity"]
                elements.extend((phase, f"{target.name}/{name}") for phase, name in inner["elements"])
                net = target.pins[pin.replace("scan_in", "scan_out")]
        self.faults.extend(broken)
        result = {"elements": elements, "counts": counts, "parity": parity, "visited": visited}
        self.chains[key] = result
        return result


def expected_delay(elements):
    """Cycles from scan_in to scan_out with the bench's drive and strobe times"""
    time_ns = 0.25 * PERIOD_NS
    for phase, _ in elements:
        cycle = math.floor(time_ns / PERIOD_NS)
        offset = time_ns - cycle * PERIOD_NS
        half = PERIOD_NS / 2
        if phase == "pos":
            time_ns = (cycle + 1) * PERIOD_NS
        elif phase == "neg":
            time_ns = cycle * PERIOD_NS + half if offset < half else (cycle + 1) * PERIOD_NS + half
        elif phase == "low":
            time_ns = time_ns if offset >= half else cycle * PERIOD_NS + half
        else:
            time_ns = time_ns if offset < half else (cycle + 1) * PERIOD_NS
    return math.ceil((time_ns - 0.75 * PERIOD_NS) / PERIOD_NS)


def unused_spare(instance):
    """A spare flop that no ECO has taken: named as a spare, QN driving nothing"""
    return instance.name.startswith("spare_") and not instance.pins.get("QN")


def scan_flops(design, module_name):
    """Scan flops of a module and of every block below it, with the plain
    flops and the unused spare flops, which stay out of the chains"""
    module = design.modules[module_name]
    scanned, plain, spares = [], [], []
    for instance in module.instances:
        cell = base(instance.master)
        if cell.startswith("SDF"):
            (spares if unused_spare(instance) else scanned).append(instance)
        elif re.match(r"^(DFF|DHL|DLL)", cell):
            plain.append(instance)
    total = len(scanned)
    for instance in module.instances:
        if instance.master in design.modules:
            total += scan_flops(design, instance.master)[0]
    return total, scanned, plain, spares


def trace_design(design, level):
    top = LEVELS[level]["top"]
    module = design.modules[top]
    chain_count = len(module.bits("scan_in"))
    if chain_count != len(module.bits("scan_out")):
        raise CheckError(f"{top} has {chain_count} scan_in and {len(module.bits('scan_out'))} scan_out bits")
    tracer = Tracer(design)
    chains = [tracer.trace(top, index) for index in range(chain_count)]

    # Every scan flop of every module on exactly one of its chains
    for name in design.modules:
        owned = [key for key in tracer.chains if key[0] == name]
        if not owned:
            continue
        seen = {}
        for key in owned:
            for identity in tracer.chains[key]["visited"]:
                seen[identity] = seen.get(identity, 0) + 1
        _, scanned, _, _ = scan_flops(design, name)
        missing = [flop.name for flop in scanned if id(flop) not in seen]
        if missing:
            tracer.faults.append(f"{name}: {len(missing)} scan flops on no chain, first {missing[0]}")
        twice = [flop.name for flop in scanned if seen.get(id(flop), 0) > 1]
        if twice:
            tracer.faults.append(f"{name}: {len(twice)} scan flops on two chains, first {twice[0]}")
    return chains, tracer.faults


# Bench
def write_bench(path, design, level, chain_count, stimulus, cycles):
    settings = LEVELS[level]
    module = design.modules[settings["top"]]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for port in module.port_order:
        bits = module.bits(port)
        width = f"[{len(bits) - 1}:0] " if len(bits) > 1 else ""
        kind = "reg" if module.ports[port] == "input" else "wire"
        lines.append(f"  {kind} {width}{port};")
        connections.append(f".{port}({port})")
    lines += [
        f"  reg [{chain_count - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        f"  {settings['top']} dut ({', '.join(connections)});",
        "  initial begin",
        f"    $readmemb(\"{stimulus}\", pattern);",
    ]
    for port in module.port_order:
        if module.ports[port] == "input" and port != "scan_in":
            lines.append(f"    {port} = {settings['hold'].get(port, 0)};")
    quarter = PERIOD_NS / 4
    lines += [
        "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
        f"      #{quarter} scan_in = pattern[cycle];",
        f"      #{quarter} {settings['clock']} = 0;",
        f"      #{quarter} $display(\"SO %0d %b\", cycle, scan_out);",
        f"      #{quarter} {settings['clock']} = 1;",
        "    end",
        "    $display(\"SCAN SHIFT DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as out:
        out.write("// Generated by checks/scan_shift.py\n" + "\n".join(lines) + "\n")


def make_stimulus(path, chain_count, longest, seed):
    """Flush with zeros, one walking one, random bits, then a flush to empty the chains"""
    generator = random.Random(seed)
    margin = 8
    flush = longest + margin
    walk_at = flush
    random_from = walk_at + longest + margin
    random_to = random_from + max(longest, 64)
    cycles = random_to + longest + margin
    columns = [[0] * cycles for _ in range(chain_count)]
    for chain in range(chain_count):
        columns[chain][walk_at] = 1
        for cycle in range(random_from, random_to):
            columns[chain][cycle] = generator.getrandbits(1)
    with open(path, "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(columns[chain][cycle]) for chain in reversed(range(chain_count))) + "\n")
    return columns, walk_at, cycles


def read_outputs(log, chain_count, cycles):
    outputs = {}
    done = False
    with open(log) as handle:
        for line in handle:
            line = line.strip()
            if line == "SCAN SHIFT DONE":
                done = True
                continue
            found = re.fullmatch(r"SO (\d+) ([01xzXZ]+)", line)
            if found:
                bits = found.group(2).lower()
                if len(bits) != chain_count:
                    raise CheckError(f"{log}: line with {len(bits)} bits for {chain_count} chains")
                outputs[int(found.group(1))] = bits
            elif line and not line.startswith("$ ") and not netlist.finish_line(line):
                raise CheckError(f"{log}: unparsed line {line!r}")
    if not done or len(outputs) != cycles:
        raise CheckError(f"{log}: bench stopped after {len(outputs)} of {cycles} cycles")
    return [[outputs[cycle][chain_count - 1 - chain] for cycle in range(cycles)] for chain in range(chain_count)]


def judge_chain(stimulus, observed, walk_at, delay, parity):
    """Measured delay from the walking one, and mismatches against the traced delay"""
    steady = observed[walk_at]
    measured = None
    for cycle in range(walk_at + 1, len(observed)):
        if observed[cycle] != steady:
            measured = cycle - walk_at
            break
    mismatches = 0
    first = None
    for cycle in range(delay, len(observed)):
        expected = str(stimulus[cycle - delay] ^ parity)
        if observed[cycle] != expected:
            mismatches += 1
            if first is None:
                first = cycle
    return measured, mismatches, first


def check(args):
    started = time.time()
    level = args.level
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    if os.path.exists(os.path.join(work, "summary.txt")):
        os.remove(os.path.join(work, "summary.txt"))
    lines = []
    passed = True
    try:
        netlists = [args.netlist] + ([args.lane_netlist] if level == "top" else [])
        models = [SRAM_MODEL] if level == "top" else []
        design = netlist.Design(netlists, LEVELS[level]["top"], models)
        chains, faults = trace_design(design, level)
        total, _, plain, spares = scan_flops(design, LEVELS[level]["top"])
        lines.append(f"netlists: {' '.join(netlists)}")
        lines.append(f"{total} scan flops, {len(plain)} plain registers and {len(spares)} unused spare flops"
                     " left out of the chains at this level")
        for fault in faults[:20]:
            lines.append(f"trace fault: {fault}")
        if len(faults) > 20:
            lines.append(f"trace fault: {len(faults) - 20} more")
        if faults:
            passed = False

        # Simulation
        longest = max(len(chain["elements"]) for chain in chains)
        stimulus_path = os.path.join(work, "stimulus.mem")
        stimulus, walk_at, cycles = make_stimulus(stimulus_path, len(chains), longest, args.seed)
        bench = os.path.join(work, "scan_shift_tb.sv")
        write_bench(bench, design, level, len(chains), stimulus_path, cycles)
        run_log, compile_seconds, run_seconds = netlist.simulate(
            args.simulator, "scan_shift_tb", bench, netlists, [path for path, _ in models], design.masters(),
            work, args.timeout, args.threads, args.seed)
        observed = read_outputs(run_log, len(chains), cycles)
        lines.append(f"{args.simulator}: build {compile_seconds:.0f} s, {cycles} shift cycles in {run_seconds:.0f} s")

        lines.append(f"{'chain':>5} {'flops':>6} {'latches':>7} {'blocks':>6} {'traced':>6} "
                     f"{'measured':>8} {'polarity':>8} {'mismatches':>10}  result")
        simulated_total = 0
        for index, chain in enumerate(chains):
            delay = expected_delay(chain["elements"])
            measured, mismatches, first = judge_chain(stimulus[index], observed[index], walk_at, delay,
                                                      chain["parity"])
            ok = measured == delay and mismatches == 0
            simulated_total += measured or 0
            passed = passed and ok
            counts = chain["counts"]
            polarity = "inverted" if chain["parity"] else "true"
            note = "ok" if ok else f"MISMATCH (first bad cycle {first})" if mismatches else "MISMATCH"
            lines.append(f"{index:>5} {counts['flops']:>6} {counts['latches']:>7} {counts['blocks']:>6} "
                         f"{delay:>6} {str(measured):>8} {polarity:>8} {mismatches:>10}  {note}")
        # With rising-edge flops and lockup latches alone, a chain shifts one
        # cycle for each flop, so the simulation counts the netlist's scan
        # flops on its own.
        phases = {phase for chain in chains for phase, _ in chain["elements"]}
        if phases <= {"pos", "low"}:
            counted, what = simulated_total, "chains shift {} cycles in all"
        else:
            counted = sum(chain["counts"]["flops"] for chain in chains)
            what = "chains hold {} traced flops, since some elements take the falling edge"
        if counted != total:
            passed = False
            lines.append(f"simulation: {what.format(counted)}, against {total} scan flops")
        else:
            lines.append(f"simulation: {what.format(counted)}, one for each scan flop")
        lengths = [chain["counts"]["flops"] for chain in chains]
        figures = f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {simulated_total} cycles in all"
    except Exception as error:  # a crash of the check is a failure too
        passed = False
        reason = str(error) if isinstance(error, CheckError) else f"{type(error).__name__}: {error}"
        lines.append(f"cannot run: {reason}")
        figures = f"cannot run: {reason}"
    seconds = time.time() - started
    verdict = netlist.write_summary(work, f"scan shift, {level}", lines, passed, seconds)
    print(f"scan-shift-{level}: {verdict}, {figures}, {seconds:.0f} s, summary in {os.path.relpath(work)}/summary.txt")
    return 0 if passed else 1


# Bad input
def instance_span(text, name):
    """Start and end of an instance statement in the netlist text"""
    pattern = re.escape(name) + (r"\s+\(" if name.startswith("\\") else r"\s*\(")
    found = re.search(r"\s" + pattern, text)
    if not found:
        raise CheckError(f"cannot find instance {name} in the netlist text")
    return found.start() + 1, text.index(";", found.end())


def break_chain(args):
    """Copy of a netlist with one SI pin moved, so that its chain skips a flop"""
    level = args.level
    netlists = [args.netlist] + ([args.lane_netlist] if level == "top" else [])
    models = [SRAM_MODEL] if level == "top" else []
    design = netlist.Design(netlists, LEVELS[level]["top"], models)
    module = design.modules[LEVELS[level]["top"]]
    tracer = Tracer(design)
    flops = {instance.name: instance for instance in module.instances}

    def own_flops(index):
        chain = tracer.trace(module.name, index)
        return [name for _, name in chain["elements"]
                if name in flops and base(flops[name].master).startswith("SDF")]

    if args.flop:
        # The named flop's chain is searched for, and the flop before it on
        # that chain gives the scan input.
        wanted = args.flop.lstrip("\\").strip()
        for index in range(len(module.bits("scan_in"))):
            own = own_flops(index)
            named = [position for position, name in enumerate(own) if name.lstrip("\\").strip() == wanted]
            if named:
                args.chain = index
                break
        else:
            raise CheckError(f"{args.flop} is on no chain")
        if named[0] == 0:
            raise CheckError(f"{args.flop} is the first flop of chain {args.chain}")
        previous, victim = own[named[0] - 1], own[named[0]]
    else:
        own = own_flops(args.chain)
        if len(own) < 3:
            raise CheckError(f"chain {args.chain} has fewer than three flops of its own")
        previous, victim = own[len(own) // 2 - 1], own[len(own) // 2]
    with open(args.netlist) as handle:
        text = handle.read()
    start, end = instance_span(text, previous)
    source = re.search(r"\.SI\(([^()]*)\)", text[start:end]).group(1)
    start, end = instance_span(text, victim)
    statement = re.sub(r"\.SI\(([^()]*)\)", lambda _: f".SI({source})", text[start:end], count=1)
    with open(args.out, "w") as out:
        out.write(text[:start] + statement + text[end:])
    print(f"chain {args.chain}: SI of {victim} moved to the scan input of {previous}, in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=["check", "break"])
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane-netlist", help="the lane's netlist, for the top")
    parser.add_argument("--work", help="folder for the bench, logs and summary")
    parser.add_argument("--out", help="bad copy of the netlist, for break")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--flop", help="flop whose SI pin break moves, instead of the chain's middle one")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    if args.level == "top" and not args.lane_netlist:
        parser.error("the top needs --lane-netlist")
    try:
        if args.command == "check":
            if not args.work:
                parser.error("check needs --work")
            return check(args)
        if not args.out:
            parser.error("break needs --out")
        return break_chain(args)
    except CheckError as error:
        print(f"scan-shift-{args.level}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
