#!/usr/bin/env python3
"""Hold each unit reset's buffer tree to the levels that its pin count needs at a fanout of 8, plus one."""
import argparse
import math
import re
import sys

FANOUT = 8
HEADER = ["repeater", "pins", "buffers", "depth", "reach_um", "insertion_ns", "recovery_ns", "removal_ns"]
NUMBER = r"(-?[0-9.]+|inf)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="reset tree report of flow/reset_report.tcl")
    parser.add_argument("--spacing", type=float, default=2500.0,
                        help="longest wire, in microns, that a tree buffer drives within the slow corner's slew limit")
    parser.add_argument("--pending", help="pending list whose row KEY may list the miss")
    parser.add_argument("--key", default="garble_resolver_4lane_reset_trees")
    args = parser.parse_args()

    rows = []
    with open(args.report) as report:
        header = report.readline().split()
        if header != HEADER:
            raise SystemExit(f"{args.report}: unexpected header {header}")
        for line in report:
            if line.startswith("most buffers in series"):
                continue
            match = re.fullmatch(r"(\S+)\s+(\d+)\s+(\d+)\s+(\d+)" + 4 * (r"\s+" + NUMBER), line.strip())
            if not match:
                raise SystemExit(f"{args.report}: unreadable line: {line.strip()}")
            name = match.group(1)
            pins, buffers, depth = (int(match.group(index)) for index in (2, 3, 4))
            reach, insertion, recovery, removal = (float(match.group(index)) for index in (5, 6, 7, 8))
            rows.append((name, pins, buffers, depth, reach, insertion, recovery, removal))
    if not rows:
        raise SystemExit(f"{args.report}: no repeater")

    # The bound has no term for distance while every pin lies within one buffer's reach of its
    # repeater, so a farther pin fails the check rather than loosening the bound.
    misses = []
    for name, pins, buffers, depth, reach, insertion, recovery, removal in rows:
        bound = math.ceil(math.log(max(pins, 2), FANOUT)) + 1
        verdict = "pass"
        if depth > bound:
            misses.append(f"{name} {depth} > {bound}")
            verdict = "miss"
        if reach > args.spacing:
            misses.append(f"{name} reach {reach:.0f} um > {args.spacing:.0f} um")
            verdict = "miss"
        print(f"{verdict}  {name:<40} {pins:5d} pins  {buffers:4d} buffers  depth {depth:3d}  bound {bound}"
              f"  reach {reach:5.0f} um  insertion {insertion:6.3f} ns  recovery {recovery:6.3f} ns  removal {removal:6.3f} ns")

    if not misses:
        print(f"reset trees PASS: {len(rows)} repeaters")
        return 0
    listed = False
    if args.pending:
        listed = any(line.split()[:1] == [args.key] for line in open(args.pending))
    verdict = "listed in pending" if listed else "FAIL"
    print(f"reset trees {verdict}: {len(misses)} misses in {len(rows)} repeaters: {', '.join(misses)}")
    return 0 if listed else 1


if __name__ == "__main__":
    sys.exit(main())
