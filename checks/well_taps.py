#!/usr/bin/env python3
"""N-well tap check of a merged GDS.

We flatten the top cell, merge the n-well and take an n-tap to be active
under N-select inside the n-well, as the kit's tap cells draw it. Every merged
n-well must hold at least one tap, and no tap may lie outside a tap cell.
With --drop-taps the script instead writes a copy of the GDS without tap
cells, as a bad input for the check.
"""

import argparse
import fnmatch
import os
import sys
import time

import klayout.db as db

CHECK = "well-taps"
NWELL = (1, 0)
ACTIVE = (11, 0)
NSELECT = (12, 0)
TAP_CELLS = "TAPCELL_*"
LANE_CELL = "npd_lane"

# GDS property of an instance name, as written by the flow's merge step
INSTANCE_NAME = 1

MAX_LOCATIONS = 10


class CheckError(Exception):
    pass


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"missing GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"unreadable GDS {path}: {error}")

    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CheckError(f"no cell {top_name} in {path}")
        return layout, top
    tops = layout.top_cells()
    if len(tops) != 1:
        names = " ".join(cell.name for cell in tops) or "none"
        raise CheckError(f"{path} must have exactly one top cell, it has {len(tops)} ({names})")
    return layout, tops[0]


def flat_layer(layout, top, layer, cells=None):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    if cells:
        shapes.unselect_all_cells()
        shapes.select_cells(cells)
    return db.Region(shapes)


def micron_box(layout, box):
    box = box.to_dtype(layout.dbu)
    return f"({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})"


def lane_areas(layout, top, lane_cell):
    lanes = []
    for inst in top.each_inst():
        if inst.cell.name != lane_cell:
            continue
        properties = dict(layout.properties(inst.prop_id)) if inst.prop_id else {}
        name = properties.get(INSTANCE_NAME) or f"{lane_cell} at {micron_box(layout, inst.bbox())}"
        lanes.append((str(name), inst.bbox()))
    return sorted(lanes)


def area_of(polygon_box, lanes):
    for name, box in lanes:
        if box.contains(polygon_box.p1) and box.contains(polygon_box.p2):
            return name
    return None


def check(args, report):
    start = time.time()
    layout, top = read_layout(args.gds, args.top)
    report(f"GDS: {args.gds}")
    report(f"top cell: {top.name}, {layout.cells()} cells, database unit {layout.dbu} um")

    nwell = flat_layer(layout, top, NWELL).merged()
    taps = flat_layer(layout, top, NSELECT) & nwell
    taps = (flat_layer(layout, top, ACTIVE) & taps).merged()
    untapped = nwell.not_interacting(taps)

    # The kit draws n-taps only in its tap cells, so a tap found elsewhere is
    # stray geometry that could hide an open n-well, and it fails the check.
    tap_cell_active = flat_layer(layout, top, ACTIVE, TAP_CELLS)
    stray_taps = taps.not_interacting(tap_cell_active)

    # Split by area
    lanes = lane_areas(layout, top, args.lane_cell)
    own = f"{top.name} outside the lanes" if lanes else top.name
    figures = {name: [0, 0, 0] for name, _ in lanes}
    figures[own] = [0, 0, 0]
    for column, region in enumerate((nwell, taps, untapped)):
        for polygon in region.each():
            figures[area_of(polygon.bbox(), lanes) or own][column] += 1

    totals = [nwell.count(), taps.count(), untapped.count()]
    report(f"lane copies ({args.lane_cell}): {len(lanes)}")
    report("")
    width = max(len(name) for name in figures) + 2
    report(f"{'area':<{width}}{'n-wells':>9}{'taps':>9}{'untapped':>10}")
    for name, (wells, tap_count, open_count) in figures.items():
        report(f"{name:<{width}}{wells:>9}{tap_count:>9}{open_count:>10}")
    report(f"{'total':<{width}}{totals[0]:>9}{totals[1]:>9}{totals[2]:>10}")
    report("")
    report(f"taps outside {TAP_CELLS} cells: {stray_taps.count()}")
    for polygon in list(stray_taps.each())[:MAX_LOCATIONS]:
        report(f"  stray tap at {micron_box(layout, polygon.bbox())} um")

    if untapped.count():
        report(f"untapped n-wells, first {min(MAX_LOCATIONS, untapped.count())} of {untapped.count()}:")
        boxes = sorted((polygon.bbox() for polygon in untapped.each()), key=lambda box: (box.bottom, box.left))
        for box in boxes[:MAX_LOCATIONS]:
            report(f"  {micron_box(layout, box)} um, {area_of(box, lanes) or own}")
    report(f"run time {time.time() - start:.0f} s")

    figures_line = f"{totals[0]} n-wells, {totals[1]} taps, {totals[2]} untapped"
    if totals[0] == 0:
        return False, f"no n-well in {args.gds}"
    if totals[1] == 0:
        return False, f"no n-tap in {args.gds}, {figures_line}"
    if totals[2]:
        return False, figures_line
    if stray_taps.count():
        return False, f"{figures_line}, {stray_taps.count()} taps outside tap cells"
    return True, figures_line


def drop_taps(args):
    layout, top = read_layout(args.gds, args.top)
    dropped = 0
    kept = 0
    limit = None if args.drop_below is None else int(round(args.drop_below / layout.dbu))
    for cell in layout.each_cell():
        doomed = []
        for inst in cell.each_inst():
            if not fnmatch.fnmatch(inst.cell.name, TAP_CELLS):
                continue
            if limit is not None and inst.trans.disp.y >= limit:
                kept += 1
                continue
            doomed.append(inst)
        for inst in doomed:
            inst.delete()
        dropped += len(doomed)
    if dropped == 0:
        raise CheckError(f"no {TAP_CELLS} instance to drop in {args.gds}")

    # A tap cell left without instances would be a second top cell.
    orphans = [cell.cell_index() for cell in layout.each_cell()
               if fnmatch.fnmatch(cell.name, TAP_CELLS) and cell.is_top()]
    for index in orphans:
        layout.delete_cell(index)
    os.makedirs(os.path.dirname(os.path.abspath(args.drop_taps)), exist_ok=True)
    layout.write(args.drop_taps)
    print(f"dropped {dropped} tap cell instances and kept {kept}, wrote {args.drop_taps}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("out_dir", nargs="?", help="folder for summary.txt")
    parser.add_argument("--top", help="top cell, when the GDS has several")
    parser.add_argument("--lane-cell", default=LANE_CELL)
    parser.add_argument("--drop-taps", metavar="OUT_GDS", help="write a copy without tap cells and stop")
    parser.add_argument("--drop-below", type=float, metavar="Y_UM",
                        help="drop only tap cells whose origin lies below this y (um)")
    args = parser.parse_args()

    if args.drop_taps:
        try:
            drop_taps(args)
        except CheckError as error:
            print(f"tap drop FAIL: {error}")
            return 1
        return 0

    lines = []

    def report(line):
        print(line, flush=True)
        lines.append(line)

    try:
        passed, detail = check(args, report)
    except CheckError as error:
        passed, detail = False, str(error)
    except Exception as error:
        passed, detail = False, f"crash: {type(error).__name__}: {error}"
    report(f"{CHECK} {'PASS' if passed else 'FAIL'}: {detail}")

    if args.out_dir:
        os.makedirs(args.out_dir, exist_ok=True)
        with open(os.path.join(args.out_dir, "summary.txt"), "w") as summary:
            summary.write("\n".join(lines) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
