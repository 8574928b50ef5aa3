"""Given pins of the top's LEF and Liberty views: their shapes, edge and clock arcs, with a failure where one is wrong."""

import argparse
import re
import sys

EDGES = ("north", "south", "east", "west")


def lef_pins(path, cell):
    with open(path) as file:
        text = file.read()
    macro = re.search(rf"^MACRO {re.escape(cell)}\n(.*?)^END {re.escape(cell)}$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"{path} has no MACRO {cell}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([-\d.]+) BY ([-\d.]+) ;", body, re.M)
    if not size:
        raise ValueError(f"{path}: MACRO {cell} has no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                shapes.append((layer, *(float(value) for value in line.split()[1:5])))
        pins[match.group(1)] = shapes
    return (float(size.group(1)), float(size.group(2))), pins


def edge_of(rect, size):
    _, x1, y1, x2, y2 = rect
    width, height = size
    touched = []
    if abs(y2 - height) < 1e-6:
        touched.append("north")
    if abs(y1) < 1e-6:
        touched.append("south")
    if abs(x2 - width) < 1e-6:
        touched.append("east")
    if abs(x1) < 1e-6:
        touched.append("west")
    return touched


def liberty_pin(text, name):
    start = re.search(rf'^\s*pin\("?{re.escape(name)}"?\) {{\n', text, re.M)
    if not start:
        return None
    depth = 1
    position = start.end()
    while depth and position < len(text):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
        position += 1
    return text[start.end():position]


def table(group, name):
    match = re.search(rf"{name}\(\w+\) {{\s*index_1\(\"([^\"]+)\"\);\s*values\(\"([^\"]+)\"\);", group)
    if not match:
        return None
    index = [float(value) for value in match.group(1).split(",")]
    values = [float(value) for value in match.group(2).split(",")]
    return index, values


def at_load(index, values, load):
    for number in range(len(index) - 1):
        if index[number] <= load <= index[number + 1]:
            share = (load - index[number]) / (index[number + 1] - index[number])
            return values[number] + share * (values[number + 1] - values[number])
    raise ValueError(f"load {load} outside the table {index[0]} to {index[-1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="CORNER=PATH")
    parser.add_argument("--cell", default="npd_top")
    parser.add_argument("--pins", nargs="+", required=True, help="PIN:CLOCK, an output timed from that clock")
    parser.add_argument("--layer", required=True)
    parser.add_argument("--edge", choices=EDGES, required=True)
    parser.add_argument("--load", type=float, required=True, help="fF at which the arcs are read")
    args = parser.parse_args()

    failures = []
    lines = []
    try:
        size, pins = lef_pins(args.lef, args.cell)
    except (OSError, ValueError) as problem:
        print(f"pin-views FAIL: {problem}")
        return 1
    lines.append(f"{args.lef}: {args.cell} {size[0]:g} x {size[1]:g} um, {len(pins)} pins")
    for item in args.pins:
        name = item.split(":")[0]
        shapes = pins.get(name)
        if not shapes:
            failures.append(f"{name} has no shape in {args.lef}")
            continue
        for rect in shapes:
            layer, x1, y1, x2, y2 = rect
            edges = edge_of(rect, size)
            lines.append(f"{name}: {layer} {x1:g} {y1:g} {x2:g} {y2:g} ({x2 - x1:.3f} x {y2 - y1:.3f} um, edge {' '.join(edges) or 'none'})")
            if layer != args.layer or args.edge not in edges:
                failures.append(f"{name} has a shape on {layer} at edge {' '.join(edges) or 'none'}, not {args.layer} at {args.edge}")

    for corner_path in args.liberty:
        corner, _, path = corner_path.partition("=")
        try:
            with open(path) as file:
                text = file.read()
        except OSError as problem:
            failures.append(str(problem))
            continue
        for item in args.pins:
            name, _, clock = item.partition(":")
            group = liberty_pin(text, name)
            if group is None:
                failures.append(f"{name} is not a pin of {path}")
                continue
            if not re.search(r"direction : output;", group):
                failures.append(f"{name} is no output in {path}")
            arcs = [arc for arc in re.split(r"\btiming\(\) {", group)[1:]
                    if re.search(rf'related_pin : "{re.escape(clock)}";', arc)]
            if len(arcs) != 1:
                failures.append(f"{name} has {len(arcs)} arcs from {clock} in {path}, not 1")
                continue
            kind = re.search(r"timing_type : (\w+);", arcs[0])
            figures = []
            for delay in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                found = table(arcs[0], delay)
                if found is None:
                    failures.append(f"{name}: no {delay} table from {clock} in {path}")
                    continue
                try:
                    figures.append(f"{delay} {at_load(*found, args.load):.2f}")
                except ValueError as problem:
                    failures.append(f"{name}: {problem}")
            lines.append(f"{corner} {name}: {clock} {kind.group(1) if kind else 'no timing_type'}, at {args.load:g} fF: {', '.join(figures)} ps")

    print("\n".join(lines))
    if failures:
        for text in failures:
            print(f"pin-views FAIL: {text}")
        return 1
    print(f"pin-views PASS: {len(args.pins)} pins on {args.layer} at the {args.edge} edge, each with one arc from its clock at {len(args.liberty)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
