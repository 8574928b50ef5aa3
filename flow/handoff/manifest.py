"""Manifest of the hand-off folder, from the records that make handoff wrote beside each file."""

import argparse
import hashlib
import os
import subprocess
import sys


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout.strip()


def digest(path):
    hash = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hash.update(block)
    return hash.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--records", required=True)
    parser.add_argument("--databases", nargs="*", default=[], help="LEVEL=PATH of each final database")
    parser.add_argument("--notes", help="file of notes, one a line, listed under the table")
    parser.add_argument("--target", default="handoff", help="make target named in the heading")
    args = parser.parse_args()

    rows = []
    with open(args.records) as records:
        for number, line in enumerate(records, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                print(f"handoff FAIL: record {number} of {args.records} has {len(fields)} fields, not 5")
                return 1
            rows.append(fields)

    failures = []
    listed = set()
    for name, *_ in rows:
        path = os.path.join(args.folder, name)
        if name in listed:
            failures.append(f"{name} is recorded twice")
        listed.add(name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append(f"{name} is recorded but missing or empty")
    kept = {"manifest.rst", os.path.basename(args.records)}
    if args.notes:
        kept.add(os.path.relpath(args.notes, args.folder))
    for root, _, files in os.walk(args.folder):
        for file in files:
            name = os.path.relpath(os.path.join(root, file), args.folder)
            if name.startswith("logs" + os.sep) or name in kept:
                continue
            if name not in listed:
                failures.append(f"{name} is in the folder but has no record")
    if failures:
        for text in failures:
            print(f"handoff FAIL: {text}")
        return 1

    commit = git("rev-parse", "--short", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    untracked = git("status", "--porcelain", "--untracked-files=normal")
    untracked = [line for line in untracked.splitlines() if line.startswith("??")]
    details = []
    if changed:
        details.append(f"{len(changed.splitlines())} tracked files changed")
    if untracked:
        details.append(f"{len(untracked)} untracked paths")
    tree = "dirty" if changed else "clean"
    if details:
        tree += f" ({', '.join(details)})"

    table = [("File", "Target", "Script", "Corner", "Source", "SHA-256 (12)")]
    for name, target, script, corner, source in rows:
        table.append((name, target, script, corner, source, digest(os.path.join(args.folder, name))[:12]))
    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)

    lines = [
        "NPD hand-off manifest",
        "=====================",
        "",
        f"Written by ``make {args.target}`` (flow/handoff/manifest.py) at commit {commit}. The tree was {tree}.",
        "",
    ]
    for database in args.databases:
        level, path = database.split("=", 1)
        real = os.path.realpath(path)
        lines.append(f"* {level} database: {path} (real path {real}), SHA-256 {digest(path)[:12]}")
    lines += ["", rule]
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip())
    lines.append(rule)
    for row in table[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    if args.notes:
        with open(args.notes) as notes:
            for note in notes:
                if note.strip():
                    lines.append(f"* {note.strip()}")
        lines.append("")
    with open(os.path.join(args.folder, "manifest.rst"), "w") as out:
        out.write("\n".join(lines))
    print("\n".join(lines))
    print(f"handoff PASS: {len(rows)} files in {args.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
