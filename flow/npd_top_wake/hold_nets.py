#!/usr/bin/env python3
"""Scratch DEF for routing a few nets with every other net held.

Every net but the listed ones moves to SPECIALNETS, with each of its wire
segments, vias and patches written as a fixed shape, so the router sees
them as obstacles and can neither route nor rip them. The listed nets stay
in NETS. With --extract, the routing of the listed nets is read back from
the routed scratch DEF instead, as JSON for the splice into the database.
"""

import argparse
import json
import re
import sys


def fail(message):
    print(f"hold_nets: {message}", file=sys.stderr)
    sys.exit(1)


def layer_widths(tech_lef):
    widths = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "WIDTH" and layer and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
    return widths


def via_layers(tech_lef, def_lines):
    """Metal layers of each via, bottom first."""
    layers = {}
    name = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers[name] = []
            elif name and len(words) >= 2 and words[0] == "LAYER" and words[1].startswith("M"):
                layers[name].append(words[1])
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    for line in def_lines:
        match = re.match(r"\s*- (\S+) .*\+ LAYERS (\S+) \S+ (\S+)", line)
        if match:
            layers[match.group(1)] = [match.group(2), match.group(3)]
            continue
        match = re.match(r"\s*- (\S+) (.*\+ RECT .*);", line)
        if match:
            layers[match.group(1)] = sorted(set(re.findall(r"\+ RECT (M\d+)", match.group(2))))
    return layers


def sections(lines):
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"(SPECIALNETS|NETS|NONDEFAULTRULES) (\d+) ;", line)
        if match:
            found[match.group(1)] = index
        match = re.match(r"END (SPECIALNETS|NETS|NONDEFAULTRULES)\s*$", line)
        if match:
            found["END " + match.group(1)] = index
    for key in ("SPECIALNETS", "END SPECIALNETS", "NETS", "END NETS"):
        if key not in found:
            fail(f"no {key} section")
    return found


def statements(lines):
    """Each net's text, from its '-' to its ';'."""
    current = []
    for line in lines:
        if not current and not line.strip():
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(part.strip() for part in current)
            current = []
    if current:
        fail("a net statement has no end")


def rules(lines, found):
    widths = {}
    if "NONDEFAULTRULES" not in found:
        return widths
    rule = None
    for line in lines[found["NONDEFAULTRULES"] + 1:found["END NONDEFAULTRULES"]]:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            rule = match.group(1)
            widths[rule] = {}
        match = re.match(r"\s*\+ LAYER (\S+) WIDTH (\d+)", line)
        if match and rule:
            widths[rule][match.group(1)] = int(match.group(2))
    return widths


def split_net(text):
    tokens = re.findall(r"\(|\)|;|[^\s();]+", text)
    if tokens[0] != "-":
        fail(f"net statement starts with {tokens[0]!r}")
    name = tokens[1]
    index = 2
    pins = []
    while tokens[index] == "(":
        pins.append(tokens[index + 1:index + 3])
        index += 4
    options = {}
    routing = []
    while tokens[index] != ";":
        if tokens[index] != "+":
            fail(f"{name}: unexpected {tokens[index]!r}")
        key = tokens[index + 1]
        if key == "ROUTED":
            index += 2
            while tokens[index] not in ("+", ";"):
                routing.append(tokens[index])
                index += 1
            continue
        options[key] = tokens[index + 2]
        index += 3
    return name, pins, options, routing


def shapes(name, routing, width_of, vias):
    """Fixed shapes of one net's regular routing: ('rect', layer, box) and
    ('via', via, x, y)."""
    found = []
    index = 0
    layer = None
    last = None
    taper = False
    while index < len(routing):
        token = routing[index]
        if token == "NEW":
            layer = None
            last = None
            taper = False
            index += 1
            continue
        if layer is None:
            layer = token
            index += 1
            continue
        if token == "TAPER":
            taper = True
            index += 1
            continue
        if token == "(":
            end = routing.index(")", index)
            values = routing[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            point = (x, y, extension)
            if last is not None:
                found.append(("rect", layer, segment(last, point, width_of(layer, taper))))
            last = point
            index = end + 1
            continue
        if token == "RECT":
            values = [int(value) for value in routing[index + 2:index + 6]]
            found.append(("rect", layer, (last[0] + values[0], last[1] + values[1],
                                          last[0] + values[2], last[1] + values[3])))
            index += 7
            continue
        if token in ("VIRTUAL", "MASK", "TAPERRULE", "STYLE"):
            fail(f"{name}: {token} in its routing is not handled")
        if token not in vias:
            fail(f"{name}: via {token} is not defined")
        found.append(("via", token, last[0], last[1]))
        pair = vias[token]
        if layer not in pair:
            fail(f"{name}: via {token} does not land on {layer}")
        layer = pair[-1] if layer == pair[0] else pair[0]
        index += 1
    return found


def crosses(found_shapes, cells, layers, vias, reach=50):
    """The first new cell that a wire or via of the net overlaps on its layers."""
    for item in found_shapes:
        if item[0] == "rect":
            _, layer, (x0, y0, x1, y1) = item
            if layer not in layers:
                continue
        else:
            _, via, x, y = item
            if not set(vias[via]) & layers:
                continue
            x0, y0, x1, y1 = x - reach, y - reach, x + reach, y + reach
        for name, cx0, cy0, cx1, cy1 in cells:
            if x0 < cx1 and cx0 < x1 and y0 < cy1 and cy0 < y1:
                return name
    return None


def segment(start, end, width):
    half = width // 2
    (x0, y0, e0), (x1, y1, e1) = start, end
    e0 = half if e0 is None else e0
    e1 = half if e1 is None else e1
    if y0 == y1:
        if x0 > x1:
            (x0, e0), (x1, e1) = (x1, e1), (x0, e0)
        return (x0 - e0, y0 - half, x1 + e1, y0 + half)
    if x0 == x1:
        if y0 > y1:
            (y0, e0), (y1, e1) = (y1, e1), (y0, e0)
        return (x0 - half, y0 - e0, x0 + half, y1 + e1)
    fail(f"a diagonal segment from {start} to {end}")


def plain(name):
    """A net name without DEF's escapes, as the database and DEF differ there."""
    return name.replace("\\", "")


def pin_text(pins):
    return " ".join(f"( {a} {b} )" for a, b in pins)


def hold(args):
    with open(args.def_in) as handle:
        lines = handle.read().split("\n")
    found = sections(lines)
    widths = layer_widths(args.tech_lef)
    vias = via_layers(args.tech_lef, lines[:found["NETS"]])
    ndr = rules(lines, found)
    with open(args.route) as handle:
        routed = set(plain(name) for name in handle.read().split())

    cells = []
    if args.cells:
        with open(args.cells) as handle:
            for line in handle:
                words = line.split()
                if words:
                    x0, y0, x1, y1 = (int(value) for value in words[1:5])
                    cells.append((words[0], x0 - args.margin, y0 - args.margin, x1 + args.margin, y1 + args.margin))
    conflict_layers = set(args.conflict_layers.split(","))
    released = set()
    if args.release:
        with open(args.release) as handle:
            released = set(plain(name) for name in handle.read().split())

    kept = []
    held = []
    crossing = []
    seen = set()
    route_names = []
    clocks = []
    for text in statements(lines[found["NETS"] + 1:found["END NETS"]]):
        name, pins, options, routing = split_net(text)
        seen.add(plain(name))
        if options.get("USE") == "CLOCK":
            clocks.append(name)
        if plain(name) in routed:
            if routing:
                fail(f"{name} is to be routed but still has wires")
            kept.append(text)
            route_names.append(name)
            continue
        rule = options.get("NONDEFAULTRULE")
        if rule is not None and rule not in ndr:
            fail(f"{name}: rule {rule} is not defined")

        def width_of(layer, taper, rule=rule):
            if rule is not None and not taper and layer in ndr[rule]:
                return ndr[rule][layer]
            return widths[layer]

        found_shapes = shapes(name, routing, width_of, vias)
        hit = crosses(found_shapes, cells, conflict_layers, vias)
        if plain(name) in released:
            hit = hit or "a rule check of an earlier round"
        if hit:
            if options.get("USE") == "CLOCK":
                fail(f"clock net {name} crosses new cell {hit}; move the cell")
            crossing.append(f"{name} {hit}")
            kept.append(f"- {name} {pin_text(pins)} + USE {options.get('USE', 'SIGNAL')}"
                        + (f" + NONDEFAULTRULE {options['NONDEFAULTRULE']}" if "NONDEFAULTRULE" in options else "") + " ;")
            route_names.append(name)
            continue

        # The DEF reader takes no VIA statement in a special net, so each via
        # is a path of one point.
        rects = []
        points = []
        for item in found_shapes:
            if item[0] == "rect":
                _, layer, (x0, y0, x1, y1) = item
                rects.append(f"+ RECT {layer} ( {x0} {y0} ) ( {x1} {y1} )")
            else:
                _, via, x, y = item
                bottom = vias[via][0]
                points.append(f"{bottom} {widths[bottom]} ( {x} {y} ) {via}")
        use = options.get("USE", "SIGNAL")
        body = f"- {name} {pin_text(pins)} + USE {use}"
        if rects:
            body += " + ROUTED " + " ".join(rects)
        if points:
            body += " + ROUTED " + " NEW ".join(points)
        held.append(body + " ;")
    missing = (routed | released) - seen
    if missing:
        fail(f"nets to route not found: {sorted(missing)[:5]}")

    special = lines[found["SPECIALNETS"] + 1:found["END SPECIALNETS"]]
    count = int(re.match(r"SPECIALNETS (\d+)", lines[found["SPECIALNETS"]]).group(1))
    out = lines[:found["SPECIALNETS"]]
    out.append(f"SPECIALNETS {count + len(held)} ;")
    out += special + ["    " + text for text in held]
    out += lines[found["END SPECIALNETS"]:found["NETS"]]
    out.append(f"NETS {len(kept)} ;")
    out += ["    " + text for text in kept]
    out += lines[found["END NETS"]:]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    if args.route_out:
        with open(args.route_out, "w") as handle:
            handle.write("\n".join(route_names) + "\n")
    if args.route_out:
        with open(args.route_out + ".clocks", "w") as handle:
            handle.write("".join(name + "\n" for name in clocks))
    if args.cells:
        with open(args.route_out + ".crossing", "w") as handle:
            handle.write("".join(line + "\n" for line in crossing))
    print(f"hold_nets: {len(held)} nets held as fixed shapes, {len(kept)} left to route, "
          f"{len(crossing)} of them released nets whose wires cross a new cell or broke a rule in an earlier round")


def extract(args):
    with open(args.def_in) as handle:
        lines = handle.read().split("\n")
    found = sections(lines)
    with open(args.route) as handle:
        names = {plain(name): name for name in handle.read().split()}
    routed = set(names)
    result = {}
    for text in statements(lines[found["NETS"] + 1:found["END NETS"]]):
        name, pins, options, routing = split_net(text)
        if plain(name) in routed:
            name = names[plain(name)]
            paths = []
            for part in " ".join(routing).split(" NEW "):
                paths.append(part.split())
            result[name] = {"rule": options.get("NONDEFAULTRULE"), "paths": paths if routing else []}
    missing = routed - {plain(name) for name in result}
    if missing:
        fail(f"routed nets not in the DEF: {sorted(missing)[:5]}")
    unrouted = [name for name, entry in result.items() if not entry["paths"]]
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=0)
    print(f"hold_nets: routing of {len(result)} nets read back, {len(unrouted)} without wires")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_in")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--route", required=True, help="file with the names of the nets to route")
    parser.add_argument("--out", required=True)
    parser.add_argument("--extract", action="store_true")
    parser.add_argument("--cells", help="new cells, one 'name x0 y0 x1 y1' a line: a net whose wires cross one is routed again")
    parser.add_argument("--conflict-layers", default="M1,M2", help="layers on which the new cells have shapes")
    parser.add_argument("--margin", type=int, default=36, help="spacing kept from a new cell, in database units")
    parser.add_argument("--route-out", help="every net to route, the listed ones and those crossing a new cell")
    parser.add_argument("--release", help="file with the names of held nets to route again, wires and all")
    args = parser.parse_args()
    if args.extract:
        extract(args)
    else:
        hold(args)


if __name__ == "__main__":
    main()
