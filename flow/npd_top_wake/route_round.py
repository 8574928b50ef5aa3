#!/usr/bin/env python3
"""Held nets to release for the next scratch route.

The router keeps spacing to the fixed shapes of held nets but does not check
every rule against them, corner spacing among them. Each violation of the
rule check between a routed net and a held one puts the held net on the list
for the next round, where both are routed. A violation that no round can
clear (between two routed nets, with a cell, or with a held clock net, which
is never released) is printed and fails.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="the rule check's report")
    parser.add_argument("--routed", required=True, help="the nets routed in this round")
    parser.add_argument("--extra", required=True, help="held nets released so far; new ones are added")
    parser.add_argument("--clocks", required=True, help="clock nets, which are never released")
    args = parser.parse_args()

    with open(args.routed) as handle:
        routed = set(handle.read().split())
    with open(args.extra) as handle:
        extra = [line.strip() for line in handle if line.strip()]
    with open(args.clocks) as handle:
        clocks = set(handle.read().split())

    with open(args.report) as handle:
        text = handle.read()
    violations = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)", text)
    if text.strip() and not violations:
        print("route_round: the report has no violation this script can read", file=sys.stderr)
        sys.exit(2)

    released = []
    stuck = []
    for kind, sources, box in violations:
        names = sources.split()
        nets = [name[4:] for name in names if name.startswith("net:")]
        ours = [net for net in nets if net in routed]
        if not ours:
            continue
        held = [net for net in nets if net not in routed]
        if len(names) == len(nets) and held and not set(held) & clocks:
            for net in held:
                if net not in extra and net not in released:
                    released.append(net)
        else:
            stuck.append(f"{kind}: {sources} at {box}")

    with open(args.extra, "a") as handle:
        for net in released:
            handle.write(net + "\n")
    print(f"route_round: {len(violations)} violations in the box, {len(released)} held nets released for the next round")
    for line in stuck:
        print(f"route_round: cannot clear {line}")
    if stuck:
        sys.exit(1)
    sys.exit(0 if not released else 3)


if __name__ == "__main__":
    main()
