#!/usr/bin/env python3
"""Four-state reset simulation of a routed netlist.

Every register starts unknown in Icarus. Each reset is held for exactly its
minimum length with the clocks running and every input known, and then the
control outputs are sampled at every falling edge of their clock. None may be
unknown. Outputs that the specification defines only some cycles after reset
are sampled from that cycle on. The top's run enables adaptation over AHB and
goes on until every pair has taken its second COMMIT, and while a row of the
coefficient store is valid its head must be known. A second run, in
parallel, puts the design into shift mode from an unknown start with no
reset, and scan_out must be known once the chains have been flushed with
zeros.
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
        # Each random sample is held for 32 cycles. With a new one every
        # cycle the eight lanes' datapaths toggle throughout, and a trial ran
        # about ten times slower, which would put the run to the second
        # COMMIT at about six hours.
        "hold": 32,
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
        # CTRL.ADAPT_EN, written once after hresetn, starts the rounds.
        "writes": [(0x000, 0x00000001)],
        # The run ends 256 clk_a cycles after every lane has taken its second
        # COMMIT, which at TAPS = 28 comes about 31,100 clk_adp cycles after
        # hresetn. The limit is in clk_adp cycles from the release of hresetn.
        "run_until": {"lanes": [f"u_lane_{port}{index}" for port in "ab" for index in range(4)],
                      "commits": 2, "clock": "clk_adp", "limit": 40000, "tail": ("clk_a", 256)},
        # The store's valid bits must be known once hresetn has cleared them,
        # and the head of a valid row must be known. update_valid marks the
        # first update that reads a valid row.
        "store": {"clock": "clk_adp", "reset": "hresetn", "after": 8, "rows": 8, "width": 16,
                  "valid": "valid[{row}]", "head": "u_engine/head[{bit}]", "first_read": "u_engine/update_valid"},
        "shift": {"clock": "scan_clk", "set": {"scan_en": 1, "test_mode": 1}},
    },
}

SHIFT_PERIOD_NS = 10.0
# The store's turn flops in the top netlist, for release-turn
TURN_FLOPS = "u_engine/u_store/turn"
# Unknown samples shown in the log for each signal; the rest are counted.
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


def unknown_sample(lines, name, signal, expression, indent="    "):
    """Count an unknown sample and show the first SAMPLE_LIMIT of them"""
    counter = f"{name}_{re.sub(r'[^A-Za-z0-9_]', '_', signal)}_unknown"
    lines.insert(2, f"  integer {counter} = 0;")
    lines += [
        f"{indent}if (^({expression}) === 1'bx) begin",
        f"{indent}  {counter} = {counter} + 1;",
        f"{indent}  if ({counter} <= {SAMPLE_LIMIT}) $display(\"X {name} {signal} %0t %b\", $realtime, {expression});",
        f"{indent}end",
    ]
    return counter


def internal_net(module, name):
    """Hierarchical reference to a net of the top netlist, which must exist"""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) and name in module.ranges:
        return f"dut.{name}"
    if f"\\{name}" in module.ranges:
        return f"dut.\\{name} "
    raise CheckError(f"{module.name} has no net {name}")


def write_reset_bench(path, design, level, seed):
    settings = LEVELS[level]
    module, lines = bench_ports(design, level)
    generator = random.Random(seed)
    counters = []

    # Clocks, each with its edge count
    lines.append("  reg running = 1;")
    for clock, period in settings["clocks"].items():
        lines += [
            f"  integer {clock}_edges = 0;",
            f"  initial begin {clock} = 0; while (running) begin #{period / 2} {clock} = ~{clock}; end end",
            f"  always @(posedge {clock}) {clock}_edges = {clock}_edges + 1;",
        ]

    # Resets, released once every clock named has had its edges. The release
    # is kept in the edge count of every clock.
    for reset, active, lengths in settings["resets"]:
        condition = " && ".join(f"{clock}_edges >= {count}" for clock, count in lengths.items())
        first = next(iter(lengths))
        lines += [f"  integer {reset}_released_at = -1;"]
        lines += [f"  integer {reset}_at_{clock} = -1;" for clock in settings["clocks"]]
        lines += [
            f"  initial begin {reset} = {active}; wait ({condition}); #0.1 {reset} = {1 - active}; "
            f"{reset}_released_at = {first}_edges; "
            + " ".join(f"{reset}_at_{clock} = {clock}_edges;" for clock in settings["clocks"]) + " end",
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
            index = f"({clock}_edges / {settings['hold']})" if settings.get("hold", 1) > 1 else f"{clock}_edges"
            lines += ["  end", f"  always @(posedge {clock}) #0.3 {port} <= {port}_values[{index} % 16];"]
        else:
            lines.append(f"  initial {port} = {value};")

    # Register writes over AHB, single words, driven at the falling edge of
    # hclk once hresetn has been released for four cycles
    writes = settings.get("writes", [])
    if writes:
        lines += ["  initial begin", "    wait (hresetn_released_at >= 0 && hclk_edges >= hresetn_released_at + 4);"]
        for address, data in writes:
            lines += [
                "    @(negedge hclk);",
                "    while (ahb_hreadyout !== 1'b1) @(negedge hclk);",
                f"    ahb_hsel = 1; ahb_htrans = 2'b10; ahb_hwrite = 1; ahb_haddr = 12'h{address:03x};",
                "    @(negedge hclk);",
                "    while (ahb_hreadyout !== 1'b1) @(negedge hclk);",
                f"    ahb_hsel = 0; ahb_htrans = 2'b00; ahb_hwrite = 0; ahb_hwdata = 32'h{data:08x};",
                "    @(negedge hclk);",
                "    while (ahb_hreadyout !== 1'b1) @(negedge hclk);",
                "    ahb_hwdata = 0;",
                f"    $display(\"WRITE %0d 12'h{address:03x} 32'h{data:08x}\", hclk_edges - hresetn_released_at);",
            ]
        lines.append("  end")

    # Samples at each falling edge, from the group's first cycle. The edge
    # count has then settled for the cycle.
    for name, signals, clock, reset, after in settings["groups"]:
        lines.append(f"  integer {name}_samples = 0;")
        lines.append(f"  always @(negedge {clock}) if (running && {reset}_at_{clock} >= 0 && "
                     f"{clock}_edges >= {reset}_at_{clock} + {after}) begin")
        lines.append(f"    {name}_samples = {name}_samples + 1;")
        for signal in signals:
            counters.append((name, signal, unknown_sample(lines, name, signal, signal)))
        lines.append("  end")

    # Coefficient store: valid bits known, and the head of a valid row known
    store = settings.get("store")
    if store:
        clock, reset = store["clock"], store["reset"]
        lines.append("  integer store_samples = 0;")
        lines.append("  integer first_valid = -1;")
        lines.append("  integer first_read = -1;")
        lines.append(f"  always @(negedge {clock}) if (running && {reset}_at_{clock} >= 0 && "
                     f"{clock}_edges >= {reset}_at_{clock} + {store['after']}) begin")
        lines.append("    store_samples = store_samples + 1;")
        first_read = internal_net(module, store["first_read"])
        lines.append(f"    if (first_read < 0 && {first_read} === 1'b1) first_read = {clock}_edges - {reset}_at_{clock};")
        valids = [internal_net(module, store["valid"].format(row=row)) for row in range(store["rows"])]
        lines.append(f"    if (first_valid < 0 && ({' || '.join(f'{valid} === 1' for valid in valids)})) "
                     f"first_valid = {clock}_edges - {reset}_at_{clock};")
        for row in range(store["rows"]):
            valid = valids[row]
            bits = [internal_net(module, store["head"].format(bit=row * store["width"] + bit))
                    for bit in reversed(range(store["width"]))]
            counters.append(("store", f"valid{row}", unknown_sample(lines, "store", f"valid{row}", valid)))
            lines.append(f"    if ({valid} === 1'b1) begin")
            counters.append(("store", f"head{row}",
                             unknown_sample(lines, "store", f"head{row}", "{" + ", ".join(bits) + "}", "      ")))
            lines.append("    end")
        lines.append("  end")

    # COMMITs taken by each lane, counted at its own clock
    run_until = settings.get("run_until")
    if run_until:
        for index, lane in enumerate(run_until["lanes"]):
            if not any(instance.name == lane for instance in module.instances):
                raise CheckError(f"{module.name} has no instance {lane}")
            lines += [
                f"  integer commits_{index} = 0;",
                f"  always @(posedge dut.{lane}.clk) if (dut.{lane}.cmd_valid === 1'b1 && dut.{lane}.cmd_op === 2'b11) "
                f"begin commits_{index} = commits_{index} + 1; "
                f"$display(\"COMMIT {lane} %0d %0d\", commits_{index}, {run_until['clock']}_edges - hresetn_at_{run_until['clock']}); "
                f"$fflush; end",
            ]

    # End of the run: some cycles after the last release, or once every lane
    # has taken its COMMITs, or at the limit
    release = " && ".join(f"{reset}_released_at >= 0" for reset, _, _ in settings["resets"])
    lines += ["  integer stop_at;", "  initial begin", f"    wait ({release});"]
    if run_until:
        clock = run_until["clock"]
        done = " && ".join(f"commits_{index} >= {run_until['commits']}" for index in range(len(run_until["lanes"])))
        limit = f"{clock}_edges >= hresetn_at_{clock} + {run_until['limit']}"
        tail_clock, tail_cycles = run_until["tail"]
        lines += [
            f"    wait (({done}) || {limit});",
            f"    if (!({done})) $display(\"RUN LIMIT %0d\", {clock}_edges);",
            f"    stop_at = {tail_clock}_edges + {tail_cycles};",
            f"    wait ({tail_clock}_edges >= stop_at);",
        ]
    else:
        run_clock, run_cycles = settings["run_cycles"]
        lines += [f"    stop_at = {run_clock}_edges + {run_cycles};", f"    wait ({run_clock}_edges >= stop_at);"]
    lines.append("    #0.2 running = 0;")
    if run_until:
        lines.append(f"    $display(\"CYCLES {run_until['clock']} %0d\", {run_until['clock']}_edges);")
    if store:
        lines += ["    $display(\"SAMPLES store %0d\", store_samples);", "    $display(\"FIRST VALID %0d\", first_valid);",
                  "    $display(\"FIRST READ %0d\", first_read);"]
    lines += [f"    $display(\"SAMPLES {name} %0d\", {name}_samples);" for name, _, _, _, _ in settings["groups"]]
    lines += [f"    $display(\"UNKNOWN {name} {signal} %0d\", {counter});" for name, signal, counter in counters]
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
    """Unknown samples by group and signal, samples by group, and the run's events"""
    unknown = {}
    samples = {}
    events = {"commits": {}, "limit": None, "cycles": None, "first_valid": None, "first_read": None, "writes": []}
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
            found = re.fullmatch(r"UNKNOWN (\w+) (\w+) (\d+)", line)
            if found:
                if int(found.group(3)) > 0:
                    if (found.group(1), found.group(2)) not in unknown:
                        raise CheckError(f"{log}: {found.group(2)} counted unknown but never shown")
                    unknown[(found.group(1), found.group(2))][0] = int(found.group(3))
                continue
            found = re.fullmatch(r"SAMPLES (\w+) (\d+)", line)
            if found:
                samples[found.group(1)] = int(found.group(2))
                continue
            found = re.fullmatch(r"COMMIT (\w+) (\d+) (\d+)", line)
            if found:
                events["commits"].setdefault(found.group(1), []).append(int(found.group(3)))
                continue
            found = re.fullmatch(r"(RUN LIMIT|CYCLES \w+|FIRST VALID|FIRST READ) (-?\d+)", line)
            if found:
                key = {"RUN LIMIT": "limit", "FIRST VALID": "first_valid", "FIRST READ": "first_read"}.get(
                    found.group(1), "cycles")
                events[key] = int(found.group(2))
                continue
            found = re.fullmatch(r"WRITE (\d+) (\S+) (\S+)", line)
            if found:
                events["writes"].append(line)
            elif line == "FOUR STATE DONE":
                done = True
            elif line and not line.startswith("$ ") and not netlist.finish_line(line):
                raise CheckError(f"{log}: unparsed line {line!r}")
    if not done:
        raise CheckError(f"{log}: bench did not finish")
    for group in groups:
        if samples.get(group, 0) == 0:
            raise CheckError(f"{log}: group {group} was never sampled")
    return unknown, samples, events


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
        store = settings.get("store")
        parts = {"reset": [group[0] for group in settings["groups"]] + (["store"] if store else []),
                 "shift": ["shift"]}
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
        unknown, samples, events = {}, {}, {}
        for part, (run_log, compile_seconds, run_seconds) in results.items():
            found, counted, seen = read_log(run_log, parts[part])
            unknown.update(found)
            samples.update(counted)
            if part == "reset":
                events = seen
            lines.append(f"Icarus, {part} run: compile {compile_seconds:.0f} s, run {run_seconds:.0f} s")
        groups = parts["reset"] + parts["shift"]
        if events["writes"]:
            lines.append("AHB writes (hclk cycle after hresetn, address, data): "
                         + "; ".join(write[6:] for write in events["writes"]))
        if settings.get("writes") and len(events["writes"]) != len(settings["writes"]):
            lines.append(f"  {len(events['writes'])} of {len(settings['writes'])} AHB writes made")
            passed = False

        # COMMITs of every lane, by the clk_adp cycle they came at
        run_until = settings.get("run_until")
        if run_until:
            lines.append(f"run: {events['cycles']} {run_until['clock']} cycles from the start, until every lane had taken "
                         f"{run_until['commits']} COMMITs (limit {run_until['limit']} after hresetn)")
            for lane in run_until["lanes"]:
                cycles = events["commits"].get(lane, [])
                lines.append(f"  {lane} COMMITs at {run_until['clock']} cycles after hresetn: "
                             + (", ".join(str(cycle) for cycle in cycles) if cycles else "none"))
                if len(cycles) < run_until["commits"]:
                    passed = False
            if events["limit"] is not None:
                lines.append(f"  the run reached its limit at {run_until['clock']} cycle {events['limit']}")
                passed = False
        if store:
            for key, what in (("first_valid", "first valid row, read by its transfer"),
                              ("first_read", "first update that reads a valid row")):
                first = events[key]
                if first is not None and first >= 0:
                    lines.append(f"{what}: {store['clock']} cycle {first} after {store['reset']}")
                else:
                    lines.append(f"{what}: none in the run")
                    passed = False

        lines.append(f"{'group':<11} {'from cycle':>10} {'samples':>7} {'unknown':>7}  signals")
        shift_group = ("shift", ["scan_out"], settings["shift"]["clock"], "flush", longest + 8)
        store_group = []
        if store:
            store_group = [("store", [f"{kind}{row}" for kind in ("valid", "head") for row in range(store["rows"])],
                            store["clock"], store["reset"], store["after"])]
        for name, signals, clock, reset, after in settings["groups"] + store_group + [shift_group]:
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


def release_turn(args):
    """Copy of the top's netlist whose store turn counts as release 1.2's did

    The D pin of each of the five turn flops is moved to new kit gates that
    count the turn from its own outputs and wrap it to 0 after TAPS - 1, with
    no term for the clear, so the turn keeps whatever value it powered up
    with. The gates that computed D before are left in place, unloaded.
    """
    settings = LEVELS[args.level]
    netlists, models = design_files(args)
    design = netlist.Design(netlists, settings["top"], models)
    module = design.modules[settings["top"]]
    pattern = re.compile(r"^\\" + re.escape(TURN_FLOPS) + r"\[(\d)\]\S*$")
    flops = {}
    for instance in module.instances:
        found = pattern.match(instance.name)
        if found:
            flops[int(found.group(1))] = instance
    if sorted(flops) != list(range(5)):
        raise CheckError(f"{module.name} has turn flops {sorted(flops)}, not 0 to 4")
    outputs = {}
    for bit, flop in flops.items():
        if not scan_shift.base(flop.master).startswith(("SDF", "DFF")) or "QN" not in flop.pins:
            raise CheckError(f"turn flop {flop.name} is a {flop.master} without QN")
        outputs[bit] = flop.pins["QN"]

    # Counter of release 1.2 for TAPS = 28: the next turn is turn + 1, or 0
    # from 27 up (binary 11011), with t the turn and the flops' QN its inverse.
    name = "turn_r12"
    wires = [f"{name}_t{bit}" for bit in range(5)] + [f"{name}_{net}" for net in
             ("c2", "c3", "c4", "n1", "n2", "n3", "n4", "low", "wrap", "keep")] + [f"{name}_d{bit}" for bit in range(5)]
    cells = [(f"INVx1_ASAP7_75t_R", f"{name}_inv{bit}", {"A": outputs[bit], "Y": f"{name}_t{bit}"}) for bit in range(5)]
    t = [f"{name}_t{bit}" for bit in range(5)]
    cells += [
        ("AND2x2_ASAP7_75t_R", f"{name}_and_c2", {"A": t[1], "B": t[0], "Y": f"{name}_c2"}),
        ("AND3x1_ASAP7_75t_R", f"{name}_and_c3", {"A": t[2], "B": t[1], "C": t[0], "Y": f"{name}_c3"}),
        ("AND4x1_ASAP7_75t_R", f"{name}_and_c4", {"A": t[3], "B": t[2], "C": t[1], "D": t[0], "Y": f"{name}_c4"}),
        ("XOR2x1_ASAP7_75t_R", f"{name}_xor1", {"A": t[1], "B": t[0], "Y": f"{name}_n1"}),
        ("XOR2x1_ASAP7_75t_R", f"{name}_xor2", {"A": t[2], "B": f"{name}_c2", "Y": f"{name}_n2"}),
        ("XOR2x1_ASAP7_75t_R", f"{name}_xor3", {"A": t[3], "B": f"{name}_c3", "Y": f"{name}_n3"}),
        ("XOR2x1_ASAP7_75t_R", f"{name}_xor4", {"A": t[4], "B": f"{name}_c4", "Y": f"{name}_n4"}),
        ("OR2x2_ASAP7_75t_R", f"{name}_or_low", {"A": t[2], "B": f"{name}_c2", "Y": f"{name}_low"}),
        ("AND3x1_ASAP7_75t_R", f"{name}_and_wrap", {"A": t[4], "B": t[3], "C": f"{name}_low", "Y": f"{name}_wrap"}),
        ("INVx1_ASAP7_75t_R", f"{name}_inv_keep", {"A": f"{name}_wrap", "Y": f"{name}_keep"}),
        ("AND2x2_ASAP7_75t_R", f"{name}_and_d0", {"A": outputs[0], "B": f"{name}_keep", "Y": f"{name}_d0"}),
    ]
    cells += [("AND2x2_ASAP7_75t_R", f"{name}_and_d{bit}", {"A": f"{name}_n{bit}", "B": f"{name}_keep",
                                                             "Y": f"{name}_d{bit}"}) for bit in range(1, 5)]

    def net(text):
        return text if not text.startswith("\\") else text + " "

    with open(args.netlist) as handle:
        text = handle.read()
    for bit, flop in sorted(flops.items(), key=lambda item: -scan_shift.instance_span(text, item[1].name)[0]):
        begin, end = scan_shift.instance_span(text, flop.name)
        statement = text[begin:end]
        changed = re.sub(r"\.D\(([^()]*)\)", f".D({name}_d{bit})", statement, count=1)
        if changed == statement:
            raise CheckError(f"turn flop {flop.name} has no D pin")
        text = text[:begin] + changed + text[end:]
    # The wires go after the module's header, ahead of the flops that use
    # them, and the gates at its end.
    gates = [f" {master} {instance} (" + ", ".join(f".{pin}({net(value)})" for pin, value in pins.items()) + ");"
             for master, instance, pins in cells]
    top = re.search(r"^module\s+" + re.escape(module.name) + r"\b", text, re.M)
    header = text.index(";", top.end()) + 1
    close = re.compile(r"^endmodule\b", re.M).search(text, header)
    text = (text[:header] + "\n" + "\n".join(f" wire {wire};" for wire in wires) + text[header:close.start()]
            + "\n".join(gates) + "\n" + text[close.start():])
    with open(args.out, "w") as out:
        out.write(text)
    print(f"D of {', '.join(flops[bit].name for bit in range(5))} moved to {len(cells)} new cells that count "
          f"the turn with no clear, in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=["check", "remove-reset", "release-turn"])
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane-netlist", help="the lane's netlist, for the top")
    parser.add_argument("--work", help="folder for the bench, logs and summary")
    parser.add_argument("--out", help="bad copy of the netlist, for remove-reset and release-turn")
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
            parser.error(f"{args.command} needs --out")
        if args.command == "release-turn":
            return release_turn(args)
        return remove_reset(args)
    except CheckError as error:
        print(f"four-state-{args.level}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
