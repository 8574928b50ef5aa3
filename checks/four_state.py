#!/usr/bin/env python3
"""Four-state reset simulation of a routed netlist.

Every register starts unknown in Icarus. Each reset is held for exactly its
minimum length with the clocks running and every input known, and then the
control outputs are sampled at every falling edge of their clock. None may be
unknown. Outputs that the specification defines only some cycles after reset
are sampled from that cycle on. A second run, in parallel, puts the design
into shift mode from an unknown start with no reset, and scan_out must be
known once the chains have been flushed with zeros.
"""

import argparse
import concurrent.futures
import os
import random
import re
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import scan_shift  # noqa: E402
from netlist import CheckError  # noqa: E402

# Clocks in ns, with the resets and the cycles each is held for
LEVELS = {
    "lane": {
        "top": "npd_lane",
        "clocks": {"clk": 1.25},
        # The lane's rst comes from its link's reset register, which holds it
        # for at least the two cycles that the block specification promises
        # every register.
        "resets": [("rst", 1, {"clk": 2})],
        "inputs": {"sample": "random"},
        "groups": [
            # name, signals, clock, reset whose release starts the count, cycles after it
            ("control", ["cmd_done", "snap_ready", "snap_wen", "snap_waddr"], "clk", "rst", 0),
            # Decisions and soft samples are defined from the 32nd cycle after rst falls.
            ("decision", ["decision", "soft_sample"], "clk", "rst", 32),
        ],
        # snap_wdata is data, defined only while snap_wen is high.
        "left_out": ["snap_wdata"],
        "run_cycles": ("clk", 64),
        "shift": {"clock": "clk", "set": {"scan_en": 1}},
    },
    "top": {
        "top": "npd_top",
        "clocks": {"clk_a": 1.25, "clk_b": 1.25, "clk_adp": 2.5, "hclk": 5.0},
        "resets": [
            ("rst_a_n", 0, {"clk_a": 8}),
            ("rst_b_n", 0, {"clk_b": 8}),
            ("rst_adp_n", 0, {"clk_adp": 8, "hclk": 4}),
            ("hresetn", 0, {"hclk": 8}),
        ],
        "inputs": {"ffe_a_sample": "random", "ffe_b_sample": "random", "ahb_hready": 1, "ahb_hsize": 2},
        "groups": [
            ("ahb", ["ahb_hreadyout", "ahb_hresp"], "hclk", "hresetn", 0),
            # The lane's reset leaves the link's synchroniser and reset
            # register up to 4 cycles after rst_a_n rises, and decisions are
            # defined from the 32nd cycle after that.
            ("decision_a", ["dec_a_decision", "dec_a_soft"], "clk_a", "rst_a_n", 36),
            ("decision_b", ["dec_b_decision", "dec_b_soft"], "clk_b", "rst_b_n", 36),
            # A port's reset clears its wake marker from the reset's fourth
            # edge on, so the marker is sampled from the end of the reset.
            ("wake_a", ["dec_a_wake"], "clk_a", "rst_a_n", 0),
            ("wake_b", ["dec_b_wake"], "clk_b", "rst_b_n", 0),
        ],
        # AHB read data is defined only in the data phase of a read, and no
        # transfer is made here.
        "left_out": ["ahb_hrdata"],
        "run_cycles": ("clk_a", 64),
        "shift": {"clock": "scan_clk", "set": {"scan_en": 1, "test_mode": 1}},
    },
}

SHIFT_PERIOD_NS = 10.0
SAMPLE_LIMIT = 20


def scan_level(level):
    return LEVELS[level].get("scan_level", level)


def design_files(args):
    """Netlists and models of a level, the lane's netlist under the top"""
    if scan_level(args.level) == "lane":
        return [args.netlist], []
    return [args.netlist, args.lane_netlist], [scan_shift.SRAM_MODEL]


def bench_ports(design, level):
    """Bench header: every port as a reg or wire, and the design"""
    settings = LEVELS[level]
    module = design.modules[settings["top"]]
    outputs = [port for port in module.port_order if module.ports[port] == "output"]
    checked = {signal for group in settings["groups"] for signal in group[1]} | {"scan_out"}
    unsorted = [port for port in outputs if port not in checked and port not in settings["left_out"]]
    if unsorted:
        raise CheckError(f"outputs neither checked nor left out: {', '.join(unsorted)}")
    missing = [signal for signal in checked | set(settings["left_out"]) if signal not in module.ports]
    if missing:
        raise CheckError(f"{module.name} has no port {', '.join(missing)}")
    lines = ["`timescale 1ns/1ps", "module four_state_tb;"]
    connections = []
    for port in module.port_order:
        bits = module.bits(port)
        width = f"[{len(bits) - 1}:0] " if len(bits) > 1 else ""
        kind = "reg" if module.ports[port] == "input" else "wire"
        lines.append(f"  {kind} {width}{port};")
        connections.append(f".{port}({port})")
    lines.append(f"  {settings['top']} dut ({', '.join(connections)});")
    return module, lines


def write_reset_bench(path, design, level, seed):
    settings = LEVELS[level]
    module, lines = bench_ports(design, level)
    generator = random.Random(seed)

    # Clocks, each with its edge count
    lines.append("  reg running = 1;")
    for clock, period in settings["clocks"].items():
        lines += [
            f"  integer {clock}_edges = 0;",
            f"  initial begin {clock} = 0; while (running) begin #{period / 2} {clock} = ~{clock}; end end",
            f"  always @(posedge {clock}) {clock}_edges = {clock}_edges + 1;",
        ]

    # Resets, released once every clock named has had its edges
    for reset, active, lengths in settings["resets"]:
        condition = " && ".join(f"{clock}_edges >= {count}" for clock, count in lengths.items())
        first = next(iter(lengths))
        lines += [
            f"  integer {reset}_released_at = -1;",
            f"  initial begin {reset} = {active}; wait ({condition}); #0.1 {reset} = {1 - active}; "
            f"{reset}_released_at = {first}_edges; end",
        ]

    # Inputs held known, samples random on their clock
    resets = {reset for reset, _, _ in settings["resets"]}
    for port in module.port_order:
        if module.ports[port] != "input" or port in settings["clocks"] or port in resets:
            continue
        value = settings["inputs"].get(port, 0)
        if value == "random":
            width = len(module.bits(port))
            clock = next(iter(settings["clocks"]))
            lines.append(f"  reg [{width - 1}:0] {port}_values [0:15];")
            lines.append(f"  initial begin {port} = 0;")
            lines += [f"    {port}_values[{index}] = {width}'h{generator.getrandbits(width):x};" for index in range(16)]
            lines += ["  end", f"  always @(posedge {clock}) #0.3 {port} <= {port}_values[{clock}_edges % 16];"]
        else:
            lines.append(f"  initial {port} = {value};")

    # Samples at each falling edge, from the group's first cycle. The edge
    # count has then settled for the cycle.
    for name, signals, clock, reset, after in settings["groups"]:
        lines.append(f"  integer {name}_samples = 0;")
        lines.append(f"  always @(negedge {clock}) if (running && {reset}_released_at >= 0 && "
                     f"{clock}_edges >= {reset}_released_at + {after}) begin")
        lines.append(f"    {name}_samples = {name}_samples + 1;")
        for signal in signals:
            lines.append(f"    if (^{signal} === 1'bx) $display(\"X {name} {signal} %0t %b\", $realtime, {signal});")
        lines.append("  end")

    # End of the run, some cycles after the last release
    release = " && ".join(f"{reset}_released_at >= 0" for reset, _, _ in settings["resets"])
    run_clock, run_cycles = settings["run_cycles"]
    lines += [
        "  integer stop_at;",
        "  initial begin",
        f"    wait ({release});",
        f"    stop_at = {run_clock}_edges + {run_cycles};",
        f"    wait ({run_clock}_edges >= stop_at);",
        "    #0.2 running = 0;",
    ]
    lines += [f"    $display(\"SAMPLES {name} %0d\", {name}_samples);" for name, _, _, _, _ in settings["groups"]]
    lines += ["    $display(\"FOUR STATE DONE\");", "    $finish;", "  end", "endmodule"]
    with open(path, "w") as out:
        out.write("// Generated by checks/four_state.py\n" + "\n".join(lines) + "\n")


def write_shift_bench(path, design, level, flush_cycles):
    """Shift mode from an unknown start, with no reset, then scan_out sampled"""
    settings = LEVELS[level]
    module, lines = bench_ports(design, level)
    shift = settings["shift"]
    lines.append("  integer shift_cycle, shift_samples = 0;")
    lines.append("  initial begin")
    for port in module.port_order:
        if module.ports[port] == "input":
            value = shift["set"].get(port, 0)
            for reset, active, _ in settings["resets"]:
                if port == reset:
                    value = 1 - active
            lines.append(f"    {port} = {value};")
    lines += [
        f"    for (shift_cycle = 0; shift_cycle < {flush_cycles + 8}; shift_cycle = shift_cycle + 1) begin",
        f"      #{SHIFT_PERIOD_NS / 2} {shift['clock']} = 1;",
        f"      #{SHIFT_PERIOD_NS / 2} {shift['clock']} = 0;",
        f"      if (shift_cycle >= {flush_cycles}) begin",
        "        shift_samples = shift_samples + 1;",
        "        if (^scan_out === 1'bx) $display(\"X shift scan_out %0t %b\", $realtime, scan_out);",
        "      end",
        "    end",
        "    $display(\"SAMPLES shift %0d\", shift_samples);",
        "    $display(\"FOUR STATE DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as out:
        out.write("// Generated by checks/four_state.py\n" + "\n".join(lines) + "\n")


def read_log(log, groups):
    unknown = {}
    samples = {}
    done = False
    with open(log) as handle:
        for line in handle:
            line = line.strip()
            found = re.fullmatch(r"X (\w+) (\w+) (\d+) ([01xzXZ]+)", line)
            if found:
                group, signal = found.group(1), found.group(2)
                entry = unknown.setdefault((group, signal), [0, found.group(3), found.group(4)])
                entry[0] += 1
                continue
            found = re.fullmatch(r"SAMPLES (\w+) (\d+)", line)
            if found:
                samples[found.group(1)] = int(found.group(2))
            elif line == "FOUR STATE DONE":
                done = True
            elif line and not line.startswith("$ ") and not netlist.finish_line(line):
                raise CheckError(f"{log}: unparsed line {line!r}")
    if not done:
        raise CheckError(f"{log}: bench did not finish")
    for group in groups:
        if samples.get(group, 0) == 0:
            raise CheckError(f"{log}: group {group} was never sampled")
    return unknown, samples


def check(args):
    started = time.time()
    level = args.level
    settings = LEVELS[level]
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    if os.path.exists(os.path.join(work, "summary.txt")):
        os.remove(os.path.join(work, "summary.txt"))
    lines = []
    passed = True
    try:
        netlists, models = design_files(args)
        design = netlist.Design(netlists, settings["top"], models)
        chains, _ = scan_shift.trace_design(design, scan_level(level))
        longest = max(len(chain["elements"]) for chain in chains)
        lines.append(f"netlists: {' '.join(netlists)}")
        for reset, active, lengths in settings["resets"]:
            held = " and ".join(f"{count} {clock} cycles" for clock, count in lengths.items())
            lines.append(f"{reset} held {'high' if active else 'low'} for {held}")
        lines.append(f"left out as data: {', '.join(settings['left_out'])}")

        # The reset run and the shift run start apart, in parallel.
        parts = {"reset": [group[0] for group in settings["groups"]], "shift": ["shift"]}
        benches = {}
        for part in parts:
            os.makedirs(os.path.join(work, part), exist_ok=True)
            benches[part] = os.path.join(work, part, "four_state_tb.sv")
        write_reset_bench(benches["reset"], design, level, args.seed)
        write_shift_bench(benches["shift"], design, level, longest + 8)
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            runs = {part: pool.submit(netlist.simulate, "icarus", "four_state_tb", benches[part], netlists,
                                      [path for path, _ in models], design.masters(),
                                      os.path.join(work, part), args.timeout)
                    for part in parts}
            results = {part: run.result() for part, run in runs.items()}
        unknown, samples = {}, {}
        for part, (run_log, compile_seconds, run_seconds) in results.items():
            found, counted = read_log(run_log, parts[part])
            unknown.update(found)
            samples.update(counted)
            lines.append(f"Icarus, {part} run: compile {compile_seconds:.0f} s, run {run_seconds:.0f} s")
        groups = parts["reset"] + parts["shift"]

        lines.append(f"{'group':<11} {'from cycle':>10} {'samples':>7} {'unknown':>7}  signals")
        shift_group = ("shift", ["scan_out"], settings["shift"]["clock"], "flush", longest + 8)
        for name, signals, clock, reset, after in settings["groups"] + [shift_group]:
            bad = [signal for signal in signals if (name, signal) in unknown]
            count = sum(unknown[(name, signal)][0] for signal in bad)
            start = f"{reset}+{after}"
            lines.append(f"{name:<11} {start:>10} {samples[name]:>7} {count:>7}  {' '.join(signals)}")
            for signal in bad:
                times, first_time, value = unknown[(name, signal)]
                lines.append(f"  {signal} unknown in {times} samples, first at {int(first_time) / 1000:.3f} ns "
                             f"({value})")
                passed = False
        unknown_signals = sorted({signal for _, signal in unknown})
        figures = (f"unknown: {' '.join(unknown_signals)}" if unknown_signals
                   else f"{sum(samples.values())} samples of {len(groups)} groups, none unknown")
    except Exception as error:  # a crash of the check is a failure too
        passed = False
        reason = str(error) if isinstance(error, CheckError) else f"{type(error).__name__}: {error}"
        lines.append(f"cannot run: {reason}")
        figures = f"cannot run: {reason}"
    seconds = time.time() - started
    verdict = netlist.write_summary(work, f"four-state, {level}", lines, passed, seconds)
    print(f"four-state-{level}: {verdict}, {figures}, {seconds:.0f} s, summary in {os.path.relpath(work)}/summary.txt")
    return 0 if passed else 1


def remove_reset(args):
    """Copy of a netlist whose flop behind a control output holds its own value"""
    settings = LEVELS[args.level]
    netlists, models = design_files(args)
    design = netlist.Design(netlists, settings["top"], models)
    module = design.modules[settings["top"]]
    tracer = scan_shift.Tracer(design)
    driver, _ = tracer.source(module, module.canonical(args.output))
    if driver is None or "." not in driver:
        raise CheckError(f"{args.output} is not driven by a cell")
    name, pin = driver.rsplit(".", 1)
    flop = next(instance for instance in module.instances if instance.name == name)
    if not scan_shift.base(flop.master).startswith(("SDF", "DFF")):
        raise CheckError(f"{args.output} comes from {flop.master} {name}, not from a register")

    # D takes the flop's own QN, so the flop toggles and an unknown start stays unknown.
    with open(args.netlist) as handle:
        text = handle.read()
    start, end = scan_shift.instance_span(text, name)
    statement = text[start:end]
    output = re.search(r"\.QN\(([^()]*)\)", statement).group(1)
    statement = re.sub(r"\.D\(([^()]*)\)", lambda _: f".D({output})", statement, count=1)
    with open(args.out, "w") as out:
        out.write(text[:start] + statement + text[end:])
    print(f"{args.output}: D of {name} tied to its own QN, in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=["check", "remove-reset"])
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane-netlist", help="the lane's netlist, for the top")
    parser.add_argument("--work", help="folder for the bench, logs and summary")
    parser.add_argument("--out", help="bad copy of the netlist, for remove-reset")
    parser.add_argument("--output", default="cmd_done", help="control output whose flop loses its reset")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    if scan_level(args.level) == "top" and not args.lane_netlist:
        parser.error("the top needs --lane-netlist")
    try:
        if args.command == "check":
            if not args.work:
                parser.error("check needs --work")
            return check(args)
        if not args.out:
            parser.error("remove-reset needs --out")
        return remove_reset(args)
    except CheckError as error:
        print(f"four-state-{args.level}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
