#!/usr/bin/env python3
"""Hold each unit reset's buffer tree to the levels that its pin count needs at a fanout of 8, plus one."""
import argparse
import math
import re
import sys

FANOUT = 8


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="reset tree report of flow/reset_report.tcl")
    parser.add_argument("--pending", help="pending list whose row KEY may list the miss")
    parser.add_argument("--key", default="garble_resolver_4lane_reset_trees")
    args = parser.parse_args()

    rows = []
    with open(args.report) as report:
        header = report.readline().split()
        if header != ["repeater", "pins", "buffers", "depth"]:
            raise SystemExit(f"{args.report}: unexpected header {header}")
        for line in report:
            if line.startswith("most buffers in series"):
                continue
            match = re.fullmatch(r"(\S+)\s+(\d+)\s+(\d+)\s+(\d+)", line.strip())
            if not match:
                raise SystemExit(f"{args.report}: unreadable line: {line.strip()}")
            rows.append((match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))))
    if not rows:
        raise SystemExit(f"{args.report}: no repeater")

    misses = []
    for name, pins, buffers, depth in rows:
        bound = math.ceil(math.log(max(pins, 2), FANOUT)) + 1
        verdict = "pass" if depth <= bound else "miss"
        if verdict == "miss":
            misses.append(f"{name} {depth} > {bound}")
        print(f"{verdict}  {name:<40} {pins:5d} pins  {buffers:4d} buffers  depth {depth:3d}  bound {bound}")

    if not misses:
        print(f"reset trees PASS: {len(rows)} repeaters")
        return 0
    listed = False
    if args.pending:
        listed = any(line.split()[:1] == [args.key] for line in open(args.pending))
    verdict = "listed in pending" if listed else "FAIL"
    print(f"reset trees {verdict}: {len(misses)} of {len(rows)} over the bound: {', '.join(misses)}")
    return 0 if listed else 1


if __name__ == "__main__":
    sys.exit(main())
