#!/usr/bin/env python3
"""Check that the worst slacks of the lane arithmetic stages lie within one band.

The report has a header line and then one line a stage, `stageN ENDPOINTS WORST_SLACK_NS`.
"""

import argparse
import re
import sys

HEADER = "stage endpoints worst_slack_ns"
LINE = re.compile(r"^stage(\d+)\s+(\d+)\s+(-?\d+(?:\.\d+)?)$")


def read_report(path, stage_list):
    errors = []
    stages = {}
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        return stages, [f"cannot read {path}: {error.strerror}"]

    if not lines or lines[0].split() != HEADER.split():
        errors.append(f"{path}:1: header '{HEADER}' missing")
        body = enumerate(lines, start=1)
    else:
        body = enumerate(lines[1:], start=2)

    for number, text in body:
        text = text.strip()
        if not text:
            continue
        match = LINE.match(text)
        if not match:
            errors.append(f"{path}:{number}: unparsed line '{text}'")
            continue
        stage, endpoints, slack = int(match.group(1)), int(match.group(2)), float(match.group(3))
        if stage not in stage_list:
            errors.append(f"{path}:{number}: stage {stage} is not a lane stage ({format_stages(stage_list)})")
        elif stage in stages:
            errors.append(f"{path}:{number}: stage {stage} reported twice")
        elif endpoints == 0:
            errors.append(f"{path}:{number}: stage {stage} has no endpoints")
        else:
            stages[stage] = (endpoints, slack)

    for stage in stage_list:
        if stage not in stages and not any(f"stage {stage} " in error for error in errors):
            errors.append(f"{path}: stage {stage} missing")
    return stages, errors


def format_stages(stage_list):
    return ",".join(str(stage) for stage in stage_list)


def parse_stages(text):
    """A count N gives stages 1 to N; a list such as 1,2,3,4,6 gives those."""
    try:
        if "," in text:
            stage_list = [int(word) for word in text.split(",")]
        else:
            stage_list = list(range(1, int(text) + 1))
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{text}' is neither a count nor a list of stages")
    if not stage_list or min(stage_list) < 1 or len(set(stage_list)) != len(stage_list):
        raise argparse.ArgumentTypeError(f"'{text}' gives no stages, a stage below 1 or one twice")
    return stage_list


def listed_miss(path, key):
    """The reason of the pending row KEY, or None."""
    try:
        with open(path) as pending:
            for line in pending:
                words = line.split(None, 1)
                if words and words[0] == key:
                    return words[1].strip() if len(words) > 1 else ""
    except OSError:
        return None
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="stage report of the layout flow")
    parser.add_argument("--spread", type=float, default=0.6, help="largest allowed spread in ns")
    parser.add_argument("--stages", type=parse_stages, default=parse_stages("10"),
                        help="number of lane stages, or the list of them")
    parser.add_argument("--pending", help="pending list whose row KEY may list a spread miss")
    parser.add_argument("--key", default="stage_balance_routed", help="key of that row")
    options = parser.parse_args()

    stages, errors = read_report(options.report, options.stages)

    if stages:
        worst = min(slack for _, slack in stages.values())
        print(f"{'stage':>5} {'endpoints':>9} {'worst slack':>11} {'above worst':>11}")
        for stage in sorted(stages):
            endpoints, slack = stages[stage]
            print(f"{stage:>5} {endpoints:>9} {slack:>11.3f} {slack - worst:>11.3f}")

    if errors:
        for error in errors:
            print(f"error: {error}", file=sys.stderr)
        print(f"stage balance FAIL: {len(errors)} error(s) in {options.report}")
        return 1

    best = max(slack for _, slack in stages.values())
    worst_stage = min(stages, key=lambda stage: stages[stage][1])
    best_stage = max(stages, key=lambda stage: stages[stage][1])
    # the report gives whole picoseconds, so the spread is compared in them
    spread = best - worst
    if round(best * 1000) - round(worst * 1000) > round(options.spread * 1000):
        print(f"stage balance FAIL: spread {spread:.3f} ns between stage {worst_stage} ({worst:.3f} ns) "
              f"and stage {best_stage} ({best:.3f} ns) exceeds {options.spread:.3f} ns")
        listed = listed_miss(options.pending, options.key) if options.pending else None
        if listed is None:
            return 1
        print(f"listed in {options.pending} as {options.key}: {listed}")
        return 0
    print(f"stage balance PASS: spread {spread:.3f} ns (limit {options.spread:.3f} ns)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
