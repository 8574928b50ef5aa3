#!/usr/bin/env python3
"""Power of an instance power table summed by group and by unit, as RST tables."""

import argparse
import fnmatch
import json
import math
import os
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["internal", "switching", "leakage"]

# Units by instance name, first match wins
LANE_UNITS = [
    ("input", r"u_input/"),
    ("predictor", r"u_predictor/"),
    ("slicer", r"u_slicer/"),
    ("coefficient sets", r"u_coef_shadow/"),
    ("snapshot writer", r"u_snapshot_writer/"),
    ("output", r"u_output/"),
    ("clock tree", r"clkbuf_|clkinv_|clkload"),
    ("port, hold and repair buffers",
     r"(input|output|hold|place|wire|load_slew|rebuffer|split|max_cap|max_length)\d+$"
     r"|scan_out_buffer_\d+$|\w+_port_buffer\d+$"),
]

# The clock tree is matched before the units, because the link and engine
# gates sit inside their units' hierarchy.
TOP_UNITS = [
    ("clock tree",
     r"clkbuf_|clkinv_|clkload|clk_(a|b|adp)_|scan_clk_|u_ram_[ab]\d_u_sram_[rw]clk"
     r"|u_clock_root/|u_engine_gate/|.*/u_gate/u_icg$"),
    ("lanes", r"u_lane_[ab]\d(/|$)"),
    ("SRAMs", r"u_ram_[ab]\d/"),
    ("engine store", r"u_engine/u_store/"),
    ("correlation", r"u_engine/u_corr/"),
    ("update", r"u_engine/u_update/"),
    ("transfer", r"u_engine/u_transfer/"),
    ("sender", r"u_engine/u_sender/"),
    ("engine control", r"u_engine/"),
    ("links", r"u_link_[ab]\d/"),
    ("register file", r"u_regs/"),
    ("AHB slave", r"u_ahb/"),
    ("LPI control", r"u_lpi/"),
    ("read bus", r"u_read_bus/"),
    ("reset synchronisers", r"u_(adp|hclk)_reset_sync/"),
    ("port, hold and repair buffers",
     r"(input|output|hold|place|wire|load_slew|rebuffer|split|max_cap|max_length)\d+$"
     r"|output_\w+$|\w+_port_buffer\d+$"),
]

# Cells under a lane copy of a flat top are grouped by the lane's own names
NESTED_UNITS = {"lanes": LANE_UNITS}

PHYSICAL_UNIT = "fill, tap and end cap cells"
PHYSICAL_CELLS = r"(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_"
PHYSICAL_NAMES = r"FILLER_|TAP_|PHY_EDGE_ROW_"
STANDARD_CELL = "_ASAP7_75t_"
SEQUENTIAL_CELL = r"(DFF|SDF|DLL|DHL|ASYNC_DFF|ICG)"
REGISTER_CELL = r"(DFF|SDF|DLL|DHL|ASYNC_DFF)"
OTHER = "other"

GROUPS = ["sequential", "combinational", "clock", "macro", "physical"]
GROUP_TITLES = {
    "sequential": "sequential",
    "combinational": "combinational",
    "clock": "clock",
    "macro": "macro",
    "physical": "fill, tap and end cap",
}


class TableError(Exception):
    pass


def read_table(path, under):
    if not os.path.isfile(path):
        raise TableError(f"missing table {path}")
    rows = []
    copies = set()
    with open(path, newline="") as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise TableError(f"{path}: no column {', '.join(missing)} in the header {header}")
        index = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(table, start=2):
            if not line.endswith("\n"):
                raise TableError(f"{path}:{number}: line cut short: {line!r}")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise TableError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}: {line!r}")
            name, cell, *numbers = [fields[i] for i in index]
            try:
                values = [float(value) for value in numbers]
            except ValueError:
                raise TableError(f"{path}:{number}: a figure is not a number: {line!r}")
            # Liberty's internal power tables may hold negative entries, so
            # a cell's internal power may be slightly negative (release 1.2's
            # top: one AND2x2 at -3.9e-17 W); every other figure may not.
            if not all(math.isfinite(value) for value in values) or \
                    any(value < 0.0 for column, value in zip(COLUMNS[2:], values) if column != "internal_w"):
                raise TableError(f"{path}:{number}: a figure is negative or not finite: {line!r}")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * max(total, 1e-12):
                raise TableError(f"{path}:{number}: the parts do not add up to total_w: {line!r}")
            if not name or not cell:
                raise TableError(f"{path}:{number}: no instance or cell name: {line!r}")
            if under:
                prefix, _, rest = name.partition("/")
                if not rest or not fnmatch.fnmatchcase(prefix, under):
                    continue
                copies.add(prefix)
                name = rest
            rows.append((name, cell, internal, switching, leakage))
    if not rows:
        raise TableError(f"{path}: no instance rows" + (f" under {under}" if under else ""))
    return rows, len(copies)


def unit_of(name, cell, rules):
    if re.match(PHYSICAL_CELLS, cell) or re.match(PHYSICAL_NAMES, name):
        return PHYSICAL_UNIT
    for unit, pattern in rules:
        if re.match(pattern, name):
            return unit
    return OTHER


def group_of(name, cell, unit):
    if unit == PHYSICAL_UNIT:
        return "physical"
    if STANDARD_CELL not in cell:
        return "macro"
    if unit in NESTED_UNITS and "/" in name:
        unit = unit_of(name.partition("/")[2], cell, NESTED_UNITS[unit])
    if unit == "clock tree":
        return "clock"
    if re.match(SEQUENTIAL_CELL, cell):
        return "sequential"
    return "combinational"


def empty_sum():
    return {"cells": 0, "registers": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "added": 0.0}


def total_of(entry):
    return entry["internal"] + entry["switching"] + entry["leakage"] + entry["added"]


def block_figures(specs):
    blocks = {}
    for spec in specs:
        cell, _, path = spec.partition("=")
        if not path:
            raise TableError(f"--block needs CELL=REPORT, not {spec}")
        if not os.path.isfile(path):
            raise TableError(f"missing report {path} for {cell}")
        with open(path) as report:
            figures = json.load(report).get("figures", {})
        if "power_mw" not in figures:
            raise TableError(f"{path} has no power_mw")
        blocks[cell] = (1e-3 * figures["power_mw"], path)
    return blocks


def macro_adders(path):
    if not os.path.isfile(path):
        raise TableError(f"missing limits file {path}")
    with open(path, "rb") as limits:
        table = tomllib.load(limits)
    return {cell: 1e-3 * value for cell, value in table.get("power", {}).get("macro_mw", {}).items()}


def summarise(rows, rules, blocks, adders):
    units = {}
    groups = {group: empty_sum() for group in GROUPS}
    unplaced = []
    seen_blocks = {}
    for name, cell, internal, switching, leakage in rows:
        unit = unit_of(name, cell, rules)
        if unit == OTHER:
            unplaced.append(name)
        group = group_of(name, cell, unit)
        added = 0.0
        if cell in blocks:
            if internal + switching + leakage > 0.0:
                raise TableError(f"{name} ({cell}) has power of its own in the table and a figure from its report")
            added += blocks[cell][0]
            seen_blocks[cell] = seen_blocks.get(cell, 0) + 1
        added += adders.get(cell, 0.0)
        register = re.match(REGISTER_CELL, cell) is not None
        for entry in (units.setdefault(unit, empty_sum()), groups[group]):
            entry["cells"] += 1
            entry["registers"] += register
            entry["internal"] += internal
            entry["switching"] += switching
            entry["leakage"] += leakage
            entry["added"] += added
    for cell in blocks:
        if cell not in seen_blocks:
            raise TableError(f"no instance of {cell} in the table, so its report's figure has nowhere to go")
    return units, groups, unplaced, seen_blocks


def milliwatts(value, scale):
    return f"{1e3 * value / scale:.4f}"


def list_table(title, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        for value in row[1:]:
            lines.append(f"     - {value}")
    return lines


def count(value, scale):
    mean = value / scale
    return f"{mean:,.0f}" if mean == int(mean) else f"{mean:,.1f}"


def rows_for(entries, order, grand, scale):
    body = []
    for name in order:
        entry = entries[name]
        share = 100.0 * total_of(entry) / grand if grand > 0.0 else 0.0
        body.append([name, count(entry["cells"], scale), count(entry["registers"], scale),
                     milliwatts(entry["internal"], scale), milliwatts(entry["switching"], scale),
                     milliwatts(entry["leakage"], scale), milliwatts(entry["added"], scale),
                     milliwatts(total_of(entry), scale), f"{share:.1f}"])
    return body


def report_figures(path):
    with open(path) as report:
        figures = json.load(report).get("figures", {})
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
             "sequential_power_mw", "combinational_power_mw", "clock_power_mw", "macro_power_mw"]
    missing = [name for name in names if name not in figures]
    if missing:
        raise TableError(f"{path} has no {', '.join(missing)}")
    return {name: figures[name] for name in names}


def result_figures(path):
    """Figures of the idle power check's result file, in the report's names."""
    result = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if fields and fields[0] in ("sequential", "combinational", "clock", "macro", "standard"):
                if len(fields) != 5:
                    raise TableError(f"{path}: unexpected line {line!r}")
                result[fields[0]] = [1e3 * float(value) for value in fields[1:]]
    missing = [name for name in ("sequential", "combinational", "clock", "macro", "standard") if name not in result]
    if missing:
        raise TableError(f"{path} has no {', '.join(missing)}")
    figures = {"power_mw": result["standard"][3] + result["macro"][3]}
    for index, part in enumerate(PARTS):
        figures[f"{part}_power_mw"] = result["standard"][index] + result["macro"][index]
    for group in ("sequential", "combinational", "clock", "macro"):
        figures[f"{group}_power_mw"] = result[group][3]
    return figures


def compare(path, reference, groups, grand):
    """The table's sums against a run's own figures, and the misses among them."""
    table = {
        "power_mw": grand,
        "internal_power_mw": sum(entry["internal"] for entry in groups.values()),
        "switching_power_mw": sum(entry["switching"] for entry in groups.values()),
        "leakage_power_mw": sum(entry["leakage"] for entry in groups.values()),
        "sequential_power_mw": total_of(groups["sequential"]),
        "combinational_power_mw": total_of(groups["combinational"]) + total_of(groups["physical"]),
        "clock_power_mw": total_of(groups["clock"]),
        "macro_power_mw": total_of(groups["macro"]),
    }
    # The instance sums must give the run's totals. The groups are found here
    # from cell and instance names, while the tool's come from its clock
    # network, so they are compared and not judged.
    judged = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw"]
    body = []
    misses = []
    for figure, value in table.items():
        reported = reference[figure]
        mine = 1e3 * value
        difference = mine - reported
        if figure in judged and abs(difference) > 1e-4 * max(abs(reported), 1e-3):
            misses.append(f"{figure}: table {mine:.4f} mW, {path} {reported:.4f} mW")
        body.append([f"``{figure}``", f"{reported:.4f}", f"{mine:.4f}", signed(difference),
                     "must match" if figure in judged else "compared"])
    return body, misses


def signed(value):
    text = f"{value:+.4f}"
    return "0.0000" if text in ("+0.0000", "-0.0000") else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="instance power table (instance, cell, internal_w, switching_w, leakage_w, total_w)")
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--under", help="only instances below a first level matching this glob, per copy (u_lane_*)")
    parser.add_argument("--block", action="append", default=[],
                        help="CELL=REPORT: each instance of CELL counts with power_mw of that sign-off report")
    parser.add_argument("--limits", help="limits file whose [power.macro_mw] is added to each instance of its macros")
    checked = parser.add_mutually_exclusive_group()
    checked.add_argument("--report", help="sign-off report.json whose power figures the sums must give")
    checked.add_argument("--result", help="idle power check's result of the same window, whose figures the sums must give")
    parser.add_argument("--title", default="", help="words after the level in the table captions")
    parser.add_argument("--output", help="RST file, default standard output")
    args = parser.parse_args()

    reference = args.report or args.result
    try:
        if reference and args.under:
            raise TableError("--under takes part of the table, so it can't be held to a whole run's figures")
        if reference and not os.path.isfile(reference):
            raise TableError(f"missing {reference}")
        rows, copies = read_table(args.table, args.under)
        scale = copies if args.under else 1
        rules = LANE_UNITS if args.level == "lane" else TOP_UNITS
        blocks = block_figures(args.block)
        adders = macro_adders(args.limits) if args.limits else {}
        units, groups, unplaced, seen_blocks = summarise(rows, rules, blocks, adders)
        grand = sum(total_of(entry) for entry in groups.values())
        if args.report:
            comparison, misses = compare(args.report, report_figures(args.report), groups, grand)
        elif args.result:
            comparison, misses = compare(args.result, result_figures(args.result), groups, grand)
        else:
            comparison, misses = [], []
    except (TableError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"power-units FAIL: {error}", file=sys.stderr)
        return 1

    for name in unplaced:
        print(f"other: {name}", file=sys.stderr)
    total_text = f"{1e3 * grand / scale:.4f} mW"
    if misses:
        for miss in misses:
            print(f"power-units: {miss}", file=sys.stderr)
        print(f"power-units FAIL: {args.table}: {total_text}, {len(misses)} figures differ from {reference}",
              file=sys.stderr)
        return 1

    unit_names = [unit for unit, _ in rules] + [PHYSICAL_UNIT, OTHER]
    order = [unit for unit in unit_names if unit in units]
    header = ["Unit", "Cells", "Registers", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Added (mW)",
              "Total (mW)", "Share (%)"]
    caption = f"{args.level}{' ' + args.title if args.title else ''}"
    per_copy = f", mean of {copies} copies under {args.under}" if args.under else ""

    lines = [f".. Generated by checks/power_units.py from {args.table}; do not edit.", ""]
    lines += list_table(f"Power by unit, {caption}{per_copy}", header, rows_for(units, order, grand, scale))
    lines.append("")
    group_rows = {GROUP_TITLES[group]: groups[group] for group in GROUPS if groups[group]["cells"] > 0}
    lines += list_table(f"Power by group, {caption}{per_copy}", ["Group"] + header[1:],
                        rows_for(group_rows, list(group_rows), grand, scale))
    lines.append("")
    notes = []
    for cell, count in seen_blocks.items():
        notes.append(f"Each of the {count} instances of ``{cell}`` adds {1e3 * blocks[cell][0]:.4f} mW, "
                     f"``power_mw`` of {blocks[cell][1]}.")
    for cell, value in adders.items():
        count = sum(1 for _, row_cell, *_ in rows if row_cell == cell)
        if count:
            notes.append(f"Each of the {count} instances of ``{cell}`` adds {1e3 * value:.4f} mW, "
                         f"``power.macro_mw`` of {args.limits}.")
    notes.append(f"Names placed in no unit: {len(unplaced)}.")
    lines += notes
    lines.append("")
    if comparison:
        lines += list_table(f"Sums against {reference}", ["Figure", "Run (mW)", "Table (mW)", "Difference (mW)", "Rule"],
                            comparison)
        lines.append("")

    text = "\n".join(lines).rstrip("\n") + "\n"
    if args.output:
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, "w") as output:
            output.write(text)
    else:
        print(text, end="")
    print(f"power-units PASS: {args.table}: {len(rows)} instances, {total_text}, "
          f"{len(unplaced)} placed in no unit", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
