"""Cells placed in the top cell of a GDS, with a failure where a merged cell is missing or empty."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--expect", nargs="*", default=[], help="cells that must be placed and hold shapes")
    parser.add_argument("--empty", nargs="*", default=[], help="cells allowed to be empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"gds-contents FAIL: {args.gds} can't be read: {error}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"gds-contents FAIL: {args.gds} has top cells {tops}, not {args.top}")
        return 1

    placed = {}
    for instance in layout.cell(args.top).each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + instance.size()

    failures = []
    lines = [f"{args.gds}: top cell {args.top}, {len(placed)} cells placed in it"]
    for name in args.expect:
        if name not in placed:
            failures.append(f"{name} is not placed in {args.top}")
            continue
        cell = layout.cell(name)
        if cell.is_empty():
            failures.append(f"{name} is placed {placed[name]} times but holds no shapes")
            continue
        lines.append(f"{name}: placed {placed[name]} times, {cell.child_cells()} cells inside, "
                     f"bounding box {cell.dbbox()}")
    for name, count in sorted(placed.items()):
        if layout.cell(name).is_empty():
            if name in args.empty:
                lines.append(f"{name}: placed {count} times, empty (no layout in the kit)")
            else:
                failures.append(f"{name} is placed {count} times but is empty")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
        for text in failures:
            out.write(f"FAIL: {text}\n")
    print("\n".join(lines))
    if failures:
        for text in failures:
            print(f"gds-contents FAIL: {text}")
        return 1
    print(f"gds-contents PASS: {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
