#!/usr/bin/env python3
"""Hold the flow's final database to its targets, less the misses that signoff/pending lists."""
import argparse
import re
import sys
from pathlib import Path

# figure, and the pending key that may list its miss
CHECKS = [
    ("setup slack at the slow corner", "flow_setup_slack"),
    ("hold slack at the fast corner", "flow_hold_slack"),
    ("router DRC markers", "flow_router_drc"),
    ("wiring faults", "flow_wiring"),
    ("antenna nets", "flow_antenna"),
    ("errors in the final stage", "flow_errors"),
    ("global route overflow (tracks)", "flow_route_overflow"),
]


def read_figures(flow):
    log = (flow / "logs" / "final.log").read_text(errors="replace")
    figures = {}

    match = re.search(r"^worst slack max (\S+)", log, re.M)
    if match:
        figures["setup slack at the slow corner"] = float(match.group(1))
    match = re.search(r"^worst slack min (\S+)", log, re.M)
    if match:
        figures["hold slack at the fast corner"] = float(match.group(1))
    match = re.search(r"check_wiring: (\d+) faults", log)
    if match:
        figures["wiring faults"] = int(match.group(1))
    match = re.search(r"ANT-0002\] Found (\d+) net violations", log)
    if match:
        figures["antenna nets"] = int(match.group(1))
    figures["errors in the final stage"] = len(re.findall(r"^\[ERROR", log, re.M))

    # the router's final congestion table of the global route stage
    route_log = flow / "logs" / "global_route.log"
    if route_log.exists():
        tables = re.findall(r"^Total\s+\d+\s+\d+\s+\S+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$",
                            route_log.read_text(errors="replace"), re.M)
        if tables:
            figures["global route overflow (tracks)"] = int(tables[-1])

    # An ECO routes incrementally on the routed design; its figure is what that route leaves.
    eco_log = flow / "logs" / "eco.log"
    if not route_log.exists() and eco_log.exists():
        edges = re.findall(r"GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks",
                           eco_log.read_text(errors="replace"))
        if edges:
            figures["global route overflow (tracks)"] = int(edges[-1])

    # A metal-only ECO routes its changed nets alone, over the held wires, in rounds; its figure is
    # the overflow of the last round's global route.
    rounds = sorted(flow.glob("logs/metal_route_*.log"), key=lambda path: int(re.findall(r"\d+", path.name)[-1]))
    if not route_log.exists() and not eco_log.exists() and rounds:
        tables = re.findall(r"^Total\s+\d+\s+\d+\s+\S+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$",
                            rounds[-1].read_text(errors="replace"), re.M)
        if tables:
            figures["global route overflow (tracks)"] = int(tables[-1])

    drc = flow / "reports" / "final_drc.rpt"
    if drc.exists():
        figures["router DRC markers"] = drc.read_text(errors="replace").count("violation type:")
    return figures


def read_pending(path):
    rows = {}
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split(None, 1)
            if words and not line.startswith("#"):
                rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flow", type=Path, help="flow build folder (build/flow)")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    # LEVEL:key would be read by sign-off as a pending check of that configuration
    parser.add_argument("--level", help="level whose own rows (LEVEL_key) may list a miss, in place of the three-lane rows")
    arguments = parser.parse_args()

    try:
        figures = read_figures(arguments.flow)
    except OSError as error:
        print(f"FAIL  cannot read the flow's results: {error}")
        return 1
    pending = read_pending(arguments.pending)

    failed = 0
    for name, key in CHECKS:
        if arguments.level:
            key = f"{arguments.level}_{key}"
        if name not in figures:
            print(f"FAIL  {name}: not found in the flow's log or reports")
            failed += 1
            continue
        value = figures[name]
        met = value >= 0 if "slack" in name else value == 0
        if met:
            print(f"pass  {name}: {value}")
        elif key in pending:
            print(f"open  {name}: {value} (listed as {key}: {pending[key]})")
        else:
            print(f"FAIL  {name}: {value}, and signoff/pending has no row {key}")
            failed += 1
    print(f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
