#!/usr/bin/env python3
"""Static drop map of one supply net, as a PNG.

Reads the per-pin voltage table that the power grid analysis writes
(NET.voltage.csv: Instance, Terminal, Layer, X location, Y location,
Voltage), bins the pins into squares of the given size and colours each
square by its worst drop in percent of the supply: white at none, through
yellow and red, to black at the given full-scale drop. Squares with no pin
stay grey. A legend row at the bottom shows the scale.

usage: ir_map.py VOLTAGE_CSV NET SUPPLY_V FULL_SCALE_PCT BIN_UM OUT.png

NET is VDD (drop = supply - voltage) or VSS (drop = voltage). The worst
drop and its place go to stdout. A table without a header, an unparsed row
or an empty table stops the script.
"""

import csv
import struct
import sys
import zlib


def colour(fraction):
    """White (0) to yellow, red and black (1)."""
    f = max(0.0, min(1.0, fraction))
    if f < 1 / 3:
        t = f * 3
        return (255, 255, int(255 * (1 - t)))
    if f < 2 / 3:
        t = (f - 1 / 3) * 3
        return (255, int(255 * (1 - t)), 0)
    t = (f - 2 / 3) * 3
    return (int(255 * (1 - t)), 0, 0)


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9))
    png += chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(png)


def main(argv):
    if len(argv) != 7:
        sys.exit(__doc__)
    table, net, supply, full, size, out = argv[1], argv[2], float(argv[3]), float(argv[4]), float(argv[5]), argv[6]
    if net not in ("VDD", "VSS"):
        sys.exit("ir_map: NET must be VDD or VSS")
    points = []
    with open(table, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [h.strip() for h in header[3:6]] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"ir_map: {table} has no voltage table header")
        for number, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"ir_map: {table} line {number} is not a voltage row: {row}")
            drop = (supply - volts) if net == "VDD" else volts
            points.append((x, y, 100.0 * drop / supply, row[0]))
    if not points:
        sys.exit(f"ir_map: {table} has no rows")
    x_max = max(p[0] for p in points)
    y_max = max(p[1] for p in points)
    columns = int(x_max / size) + 1
    lines = int(y_max / size) + 1
    worst = {}
    for x, y, pct, _ in points:
        key = (int(x / size), int(y / size))
        worst[key] = max(worst.get(key, 0.0), pct)
    scale = 2
    legend = 6
    width = columns * scale
    height = (lines + legend) * scale
    rows = []
    for line in range(lines - 1, -1, -1):
        row = []
        for column in range(columns):
            pct = worst.get((column, line))
            rgb = (160, 160, 160) if pct is None else colour(pct / full)
            row.extend(rgb * scale)
        rows.extend([row] * scale)
    for _ in range(legend * scale):
        row = []
        for pixel in range(width):
            row.extend(colour(pixel / max(1, width - 1)))
        rows.append(row)
    write_png(out, width, height, rows)
    top = max(points, key=lambda p: p[2])
    print(f"{net}: worst drop {top[2]:.2f}% at {top[3]} ({top[0]:.1f}, {top[1]:.1f} um);"
          f" {len(points)} pins in {len(worst)} squares of {size} um; full scale {full}%")


if __name__ == "__main__":
    main(sys.argv)
