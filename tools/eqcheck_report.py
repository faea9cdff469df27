#!/usr/bin/env python3
"""Pass an eqcheck report only for a whole proof: every compare point decided and no difference."""
import json
import sys


def problems(report):
    found = []
    if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0 or report.get("end") != "pass":
        found.append(f"verdict {report.get('verdict')}, exit {report.get('exit_code')}, end {report.get('end')}: {report.get('why') or 'no reason given'}")

    for design in report["designs"]:
        points = design["compare_points"]
        for field in ("open", "agreed_open", "broken", "one_sided"):
            if points[field]:
                found.append(f"{design['role']}: {points[field]} compare points {field.replace('_', ' ')}")
        skipped = sum(points["skipped"].values())
        if skipped:
            found.append(f"{design['role']}: {skipped} compare points skipped")

    comparison = report["comparison"]
    if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        found.append(f"{comparison['compare_points_compared']} of {comparison['compare_points_comparable']} compare points compared")
    if comparison["differences_found"]:
        found.append(f"{comparison['differences_found']} differences")
    return found


def main():
    if len(sys.argv) != 2:
        print("usage: eqcheck_report.py report.json")
        return 2
    try:
        with open(sys.argv[1]) as source:
            report = json.load(source)
        found = problems(report)
        compared = report["comparison"]["compare_points_compared"]
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        print(f"equivalence FAIL: cannot read {sys.argv[1]}: {error!r}")
        return 1

    for problem in found:
        print(f"  {problem}")
    if found:
        print(f"equivalence FAIL: not a whole proof ({sys.argv[1]})")
        return 1
    print(f"equivalence PASS: {compared} compare points proved, none open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
