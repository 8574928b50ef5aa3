"""Compares the slack tables of the hand-off SDCs with those of sign-off's setup, and sign-off's with its report."""

import argparse
import json
import math
import os
import sys

TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
VIEWS = {"slow": "slow", "typical": "typ", "fast": "fast"}


class CannotRun(Exception):
    pass


def read_table(path):
    if not os.path.isfile(path):
        raise CannotRun(f"missing table {path}")
    entries = {}
    ended = False
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise CannotRun(f"{path}:{number}: line after end_of_table")
            if fields == ["end_of_table"]:
                ended = True
                continue
            if fields[0] == "worst" and len(fields) == 3 and fields[1] in ("setup", "hold"):
                key = ("worst", fields[1], "")
            elif fields[0] in ("end", "port") and len(fields) == 4 and fields[1] in ("setup", "hold") and fields[2]:
                key = (fields[0], fields[1], fields[2])
            else:
                raise CannotRun(f"{path}:{number}: unparsed line {line.rstrip()!r}")
            value = fields[-1]
            if value != "none":
                try:
                    value = float(value)
                except ValueError:
                    raise CannotRun(f"{path}:{number}: unparsed slack {value!r}")
                if not math.isfinite(value):
                    raise CannotRun(f"{path}:{number}: slack {value}")
            if key in entries:
                raise CannotRun(f"{path}:{number}: {' '.join(key)} given twice")
            entries[key] = value
    if not ended:
        raise CannotRun(f"{path} has no end_of_table, so its session did not finish")
    for check in ("setup", "hold"):
        if not isinstance(entries.get(("worst", check, "")), float):
            raise CannotRun(f"{path} has no worst {check} slack")
    return entries


def report_figure(report, level, mode, corner, check):
    name = f"{check}_slack_{mode}_{TAGS[corner]}_ns"
    figures = report.get("figures", {})
    if name not in figures:
        raise CannotRun(f"the sign-off report of {level} has no figure {name}")
    return figures[name] * 1000.0


def figure(value):
    return "not read" if value is None else f"{value:.2f}"


def compare_run(args, level, mode, corner):
    view = VIEWS[corner]
    signoff = read_table(os.path.join(args.work, f"signoff_{level}_{mode}_{view}.tsv"))
    handoff = read_table(os.path.join(args.handoff_tables or args.work, f"handoff_{level}_{mode}_{view}.tsv"))
    report_path = args.reports.get(level, os.path.join(args.signoff, level, "report.json"))
    if level in args.without_report:
        if os.path.exists(report_path):
            raise CannotRun(f"{report_path} is there, so {level} is compared with it")
        report = None
    elif not os.path.isfile(report_path):
        raise CannotRun(f"missing sign-off report {report_path}")
    else:
        with open(report_path) as file:
            report = json.load(file)

    label = f"{level} {mode} {TAGS[corner]}"
    differences = []
    worst = {"port": 0.0, "end": 0.0, "worst": 0.0}
    for key in sorted(set(signoff) | set(handoff)):
        kind, check, name = key
        if key not in handoff:
            differences.append(f"{label}: {kind} {check} {name} is in sign-off's table only")
            continue
        if key not in signoff:
            differences.append(f"{label}: {kind} {check} {name} is in the hand-off table only")
            continue
        ours, theirs = signoff[key], handoff[key]
        if ours == "none" or theirs == "none":
            if ours != theirs:
                differences.append(f"{label}: {kind} {check} {name}: sign-off {ours}, hand-off {theirs}")
            continue
        shift = theirs - ours
        if abs(shift) > abs(worst[kind]):
            worst[kind] = shift
        if abs(shift) > args.tolerance:
            differences.append(f"{label}: {kind} {check} {name}: sign-off {ours:.4f}, hand-off {theirs:.4f} ({shift:+.2f} ps)")

    reported = {"setup": None, "hold": None}
    for check in ("setup", "hold"):
        if report is None:
            continue
        reported[check] = report_figure(report, level, mode, corner, check)
        shift = signoff[("worst", check, "")] - reported[check]
        if abs(shift) > args.tolerance:
            differences.append(f"{label}: worst {check} of sign-off's setup {signoff[('worst', check, '')]:.4f} against the report's {reported[check]:.4f} ({shift:+.2f} ps)")

    ports = sum(1 for key in signoff if key[0] == "port")
    ends = sum(1 for key in signoff if key[0] == "end")
    row = (
        f"{level}\t{mode}\t{TAGS[corner]}"
        f"\t{figure(reported['setup'])}\t{signoff[('worst', 'setup', '')]:.2f}\t{handoff[('worst', 'setup', '')]:.2f}"
        f"\t{figure(reported['hold'])}\t{signoff[('worst', 'hold', '')]:.2f}\t{handoff[('worst', 'hold', '')]:.2f}"
        f"\t{worst['port']:+.4f}\t{worst['end']:+.4f}\t{ports}\t{ends}\t{'FAIL' if differences else 'PASS'}"
    )
    return row, differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of the slack tables")
    parser.add_argument("--signoff", required=True, help="sign-off folder with LEVEL/report.json")
    parser.add_argument("--handoff-tables", help="folder of the hand-off tables, if not the work folder")
    parser.add_argument("--runs", nargs="+", required=True, help="LEVEL:MODE:CORNER")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--summary", help="file for the summary table")
    parser.add_argument("--report", nargs="*", default=[], help="LEVEL=PATH of a sign-off report elsewhere")
    parser.add_argument("--without-report", nargs="*", default=[], help="levels compared with sign-off's session alone")
    args = parser.parse_args()
    args.reports = {}
    for item in args.report:
        level, _, path = item.partition("=")
        if not level or not path:
            print(f"plain-sdc-check FAIL: cannot compare: unparsed report {item!r}")
            return 2
        args.reports[level] = path

    header = ("level\tmode\tcorner\tsetup report\tsetup sign-off\tsetup hand-off\thold report\thold sign-off"
              "\thold hand-off\tworst port shift\tworst end shift\tports\tends\tresult")
    rows = [header]
    failed = 0
    try:
        for run in args.runs:
            fields = run.split(":")
            if len(fields) != 3 or fields[2] not in TAGS:
                raise CannotRun(f"unparsed run {run!r}")
            row, differences = compare_run(args, *fields)
            rows.append(row)
            for text in differences[:400]:
                print(f"differs: {text}")
            if len(differences) > 400:
                print(f"differs: {run}: {len(differences) - 400} more")
            failed += bool(differences)
    except CannotRun as problem:
        print(f"plain-sdc-check FAIL: cannot compare: {problem}")
        return 2

    text = "\n".join(rows) + "\n"
    print(text, end="")
    if args.summary:
        with open(args.summary, "w") as file:
            file.write(text)
    if failed:
        print(f"plain-sdc-check FAIL: {failed} of {len(args.runs)} runs differ by more than {args.tolerance} ps")
        return 1
    print(f"plain-sdc-check PASS: {len(args.runs)} runs within {args.tolerance} ps")
    # A level without a report was compared with the session only, and that
    # must show in the closing lines.
    for level in args.without_report:
        runs = sum(1 for run in args.runs if run.split(":")[0] == level)
        path = args.reports.get(level, os.path.join(args.signoff, level, "report.json"))
        print(f"plain-sdc-check NOT RUN: {runs} runs of {level} against sign-off's report ({path}), compared with sign-off's session alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
