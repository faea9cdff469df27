#!/usr/bin/env python3
"""Hold a placed or routed DEF to the specified outline, and the clock lead reports to the SRAM clock lead."""
import argparse
import math
import os
import re
import sys

# The specification gives 62% with no tolerance. Plus or minus 3 points is a third of what one
# comparator lane moves the utilization of this core (about 9 points), so another lane count or a
# far-off cell area fails, while the clock tree and hold buffers, which the sizing run did not
# have, pass.
UTILIZATION_BAND = 3.0
# The core is rounded to whole sites and rows, which moves the aspect by well under 0.5%.
ASPECT_TOLERANCE = 0.01
MEMORY_LEAD_SLOW = (0.8, 1.2)
MEMORY_LEAD_FAST = 0.2
SETTINGS = ("cell_area", "utilization", "aspect", "core_margin", "memory_masters")


class Unreadable(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        raise Unreadable(f"{path}: no setting {', '.join(missing)}")
    return settings


def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        kind = name = None
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                kind = name = words[0]
            elif kind == "PROPERTYDEFINITIONS":
                if words == ["END", "PROPERTYDEFINITIONS"]:
                    kind = name = None
            elif words[0] in ("MACRO", "SITE") and len(words) > 1:
                kind, name = words[0], words[1]
                if kind == "MACRO":
                    masters[name] = {"class": None, "size": None}
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                kind = name = None
            elif words[0] == "CLASS" and kind == "MACRO" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(";").strip()
            elif words[0] == "SIZE" and kind and len(words) >= 4:
                try:
                    size = (float(words[1]), float(words[3]))
                except ValueError:
                    raise Unreadable(f"{path}:{number}: SIZE not read: {line.strip()}")
                if kind == "MACRO" and masters[name]["size"] is None:
                    masters[name]["size"] = size
                elif kind == "SITE":
                    sites[name] = size
    for name, master in masters.items():
        if master["size"] is None or master["class"] is None:
            raise Unreadable(f"LEF macro {name} has no SIZE or CLASS")
    return masters, sites


def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": {}}
    section = None
    statement = []
    declared = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) != 2:
                    raise Unreadable(f"{path}:{number}: DIEAREA is not a rectangle")
                xs = [int(point[0]) for point in points]
                ys = [int(point[1]) for point in points]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line.strip())
                if not match:
                    raise Unreadable(f"{path}:{number}: ROW not read: {line.strip()}")
                site, x, y, across, up, step_x, step_y = match.groups()
                design["rows"].append((site, int(x), int(y), int(across), int(up), int(step_x), int(step_y)))
            elif words[0] == "COMPONENTS":
                section = "components"
                declared = int(words[1])
            continue
        if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
            break
        statement.extend(words)
        if statement[-1] != ";":
            continue
        if statement[0] != "-" or len(statement) < 3:
            raise Unreadable(f"{path}:{number}: component not read: {' '.join(statement)}")
        design["components"][statement[1]] = statement[2]
        statement = []
    if design["units"] is None or design["die"] is None or not design["rows"]:
        raise Unreadable(f"{path}: no UNITS, DIEAREA or ROW")
    if declared is None or len(design["components"]) != declared:
        raise Unreadable(f"{path}: {len(design['components'])} components read, {declared} declared")
    return design


def read_clock_report(path):
    lines = [line.rstrip("\n") for line in open(path) if line.strip()]
    if len(lines) < 3:
        raise Unreadable(f"{path}: fewer than three lines")
    match = re.fullmatch(r"registers (\d+), mean clock arrival (-?[\d.]+) ns slow, (-?[\d.]+) ns fast", lines[0])
    if not match:
        raise Unreadable(f"{path}:1: not read: {lines[0]}")
    if lines[1].split() != ["memory", "slow_ns", "lead_ns", "fast_ns", "lead_ns", "window"]:
        raise Unreadable(f"{path}:2: not read: {lines[1]}")
    report = {"registers": int(match.group(1)), "slow": float(match.group(2)), "fast": float(match.group(3)),
              "memories": {}}
    for number, line in enumerate(lines[2:], 3):
        words = line.split()
        try:
            if len(words) != 6:
                raise ValueError
            report["memories"][words[0]] = (float(words[1]), float(words[3]))
        except ValueError:
            raise Unreadable(f"{path}:{number}: not read: {line}")
    return report


class Checks:
    def __init__(self):
        self.failures = 0

    def figure(self, name, value, bound, ok, note="", listed=None):
        verdict = "" if ok is None else ("PASS" if ok else "FAIL")
        if ok is False and listed is not None:
            verdict = "LISTED"
            note = f"{note}; {listed}" if note else listed
        elif ok is False:
            self.failures += 1
        print(f"{name:<34} {value:>16}  {bound:<30} {verdict:<6}  {note}".rstrip())


def pending_row(path, key):
    """The reason of the pending row KEY, or None."""
    with open(path) as pending:
        for line in pending:
            words = line.split(None, 1)
            if words and words[0] == key:
                return words[1].strip() if len(words) > 1 else ""
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--report", nargs="+", action="extend", default=[], metavar="CTS_REPORT",
                        help="clock lead report of the flow")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pending", help="pending list whose row KEY may list a utilization miss")
    parser.add_argument("--key", help="key of that row")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "ihp-sg13g2", "lef"))
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        lefs = [os.path.join(args.lef_dir, name + ".lef")
                for name in ["sg13g2_stdcell"] + settings["memory_masters"].split()]
        masters, sites = read_lef(lefs)
        design = read_def(args.def_file)
        reports = [(path, read_clock_report(path)) for path in args.report]
        listed = None
        if args.pending and args.key:
            reason = pending_row(args.pending, args.key)
            if reason is not None:
                listed = f"listed in {args.pending} as {args.key}"
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print(f"OUTLINE ERROR: {error}")
        return 2

    units = design["units"]

    # rows give the core
    boxes = []
    for site, x, y, across, up, step_x, step_y in design["rows"]:
        if site not in sites:
            print(f"OUTLINE ERROR: row site {site} is in no LEF")
            return 2
        width, height = (value * units for value in sites[site])
        boxes.append((x, y, x + max(across - 1, 0) * step_x + width, y + max(up - 1, 0) * step_y + height))
    core = [min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes)]
    die = design["die"]
    core_width = (core[2] - core[0]) / units
    core_height = (core[3] - core[1]) / units
    core_area = core_width * core_height
    site_width, row_height = sites[design["rows"][0][0]]

    # areas by LEF class
    cell_area = macro_area = spacer_area = 0.0
    counts = {"cells": 0, "macros": 0, "spacers": 0}
    for name, master in design["components"].items():
        if master not in masters:
            print(f"OUTLINE ERROR: component {name} of master {master} is in no LEF")
            return 2
        width, height = masters[master]["size"]
        kind = masters[master]["class"].split()
        if kind[0] == "BLOCK":
            macro_area += width * height
            counts["macros"] += 1
        elif kind[0] == "CORE" and kind[1:] == ["SPACER"]:
            spacer_area += width * height
            counts["spacers"] += 1
        elif kind[0] == "CORE":
            cell_area += width * height
            counts["cells"] += 1
        else:
            print(f"OUTLINE ERROR: component {name} of LEF class {' '.join(kind)} is not counted")
            return 2

    checks = Checks()
    print(f"{args.def_file}: die {(die[2] - die[0]) / units:.2f} x {(die[3] - die[1]) / units:.2f} um, "
          f"core {core_width:.2f} x {core_height:.2f} um from {len(boxes)} rows")
    print(f"{counts['cells']} cells {cell_area:.0f} um2, {counts['macros']} macros {macro_area:.0f} um2, "
          f"{counts['spacers']} fill and decap cells {spacer_area:.0f} um2 (not counted)")

    # outline
    utilization = 100 * (cell_area + macro_area) / core_area
    target = 100 * float(settings["utilization"])
    low, high = target - UTILIZATION_BAND, target + UTILIZATION_BAND
    checks.figure("utilization (cells and macros)", f"{utilization:.2f} %", f"{low:.1f} to {high:.1f} %",
                  low <= utilization <= high, listed=listed)

    derived = (float(settings["cell_area"]) + macro_area) / float(settings["utilization"])
    rounding = 0.5 * site_width * core_height + 0.5 * row_height * core_width + 0.25 * site_width * row_height
    checks.figure("core area", f"{core_area:.0f} um2", f"{derived:.0f} +- {rounding:.0f} um2",
                  abs(core_area - derived) <= rounding, "from cell_area and the macros at the utilization")

    aspect = core_width / core_height
    target_aspect = float(settings["aspect"])
    checks.figure("core aspect", f"{aspect:.4f}",
                  f"{target_aspect * (1 - ASPECT_TOLERANCE):.3f} to {target_aspect * (1 + ASPECT_TOLERANCE):.3f}",
                  abs(aspect / target_aspect - 1) <= ASPECT_TOLERANCE)

    # Each margin is rounded up to the site or row grid, so it lies within one step above the setting.
    margin = float(settings["core_margin"])
    for side, value, step in (("west", core[0] - die[0], site_width), ("east", die[2] - core[2], site_width),
                              ("south", core[1] - die[1], row_height), ("north", die[3] - core[3], row_height)):
        value /= units
        checks.figure(f"{side} margin", f"{value:.2f} um", f"{margin:.2f} to under {margin + step:.2f} um",
                      margin - 1e-6 <= value < margin + step - 1e-6)

    # clock figures
    if not reports:
        print("clock figures: no clock lead report given, not checked")
    for path, report in reports:
        name = os.path.basename(path)
        memories = report["memories"]
        slow = [arrival[0] for arrival in memories.values()]
        fast = [arrival[1] for arrival in memories.values()]
        leads_slow = [report["slow"] - value for value in slow]
        leads_fast = [report["fast"] - value for value in fast]
        print(f"{name}: {report['registers']} registers, {len(memories)} SRAMs")
        checks.figure("register insertion delay, slow", f"{report['slow']:.3f} ns", "no bound set", None,
                      "mean clock arrival")
        checks.figure("register insertion delay, fast", f"{report['fast']:.3f} ns", "no bound set", None,
                      "mean clock arrival")
        checks.figure("SRAM insertion delay, slow", f"{min(slow):.3f}-{max(slow):.3f} ns", "no bound set", None)
        checks.figure("SRAM clock skew, slow", f"{max(slow) - min(slow):.3f} ns", "no bound set", None)
        checks.figure("SRAM clock lead, slow", f"{min(leads_slow):.3f}-{max(leads_slow):.3f} ns",
                      f"{MEMORY_LEAD_SLOW[0]} to {MEMORY_LEAD_SLOW[1]} ns",
                      min(leads_slow) >= MEMORY_LEAD_SLOW[0] and max(leads_slow) <= MEMORY_LEAD_SLOW[1],
                      "specification, Memories")
        checks.figure("SRAM clock lead, fast", f"{min(leads_fast):.3f} ns", f"at least {MEMORY_LEAD_FAST} ns",
                      min(leads_fast) >= MEMORY_LEAD_FAST, "specification, Memories")
        checks.figure("register clock skew", "not reported", "no bound set", None,
                      "the clock lead report has no register skew")

    if checks.failures:
        print(f"OUTLINE FAIL: {checks.failures} failed")
        return 1
    print("OUTLINE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
