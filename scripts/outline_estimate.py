#!/usr/bin/env python3
"""Outline of a level from its first synthesized netlist, by the floorplan plan's rules.

The standard cell area that sizes the core is the netlist's cell area times the growth from
synthesis to placement of a reference run, without its spare cells, plus the spare cells.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_plan  # noqa: E402

ROUNDING = 1000
LIBERTY = os.path.join("sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")


# cell areas of the Liberty that synthesis reads, so that the sum is the one synthesis reports
def read_areas(path):
    areas = {}
    cell = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)\s*;", line)
        if match and cell is not None and cell not in areas:
            areas[cell] = float(match.group(1))
    if not areas:
        raise SystemExit(f"{path}: no cell areas")
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the level")
    parser.add_argument("--settings", required=True, help="layout settings that give utilization, aspect and margins")
    parser.add_argument("--synthesized", type=float, required=True,
                        help="standard cell area of the reference run's netlist, um2")
    parser.add_argument("--placed", type=float, required=True,
                        help="standard cell area of the reference run's placed design, spare cells included, um2")
    parser.add_argument("--spares", type=float, required=True,
                        help="area of the spare cells and their ties, um2, in the reference run and in this level")
    args = parser.parse_args()

    settings = floorplan_plan.read_settings(args.settings)
    plan = floorplan_plan.Plan(settings, args.netlist)
    areas = read_areas(os.path.join(floorplan_plan.expand(settings["kit"]), LIBERTY))

    area = 0.0
    unknown = set()
    for master in plan.instances.values():
        if master in plan.blocks:
            continue
        if master not in areas:
            unknown.add(master)
            continue
        area += areas[master]
    if unknown:
        raise SystemExit(f"{args.netlist}: no Liberty area for {', '.join(sorted(unknown))}")
    if area <= 0:
        raise SystemExit(f"{args.netlist}: no standard cells")

    growth = (args.placed - args.spares) / args.synthesized
    cell_area = round((area * growth + args.spares) / ROUNDING) * ROUNDING
    print(f"netlist: {len(plan.instances)} instances, {len(plan.memories)} SRAMs, standard cells {area:.0f} um2")
    print(f"growth: ({args.placed:.0f} - {args.spares:.0f}) / {args.synthesized:.0f} = {growth:.4f}")
    print(f"cell area: {area:.0f} x {growth:.4f} + {args.spares:.0f} = {area * growth + args.spares:.0f}, "
          f"set cell_area {cell_area}")

    settings["cell_area"] = str(cell_area)
    outline = dict((record[0], record[1:]) for record in plan.outline())
    die_lx, die_ly, die_ux, die_uy = outline["die"]
    core_lx, core_ly, core_ux, core_uy = outline["core"]
    core_width, core_height = core_ux - core_lx, core_uy - core_ly
    macro_area = sum(floorplan_plan.to_microns(plan.size(name)[0]) * floorplan_plan.to_microns(plan.size(name)[1])
                     for name in plan.memories)
    print(f"die: {die_ux - die_lx:.2f} x {die_uy - die_ly:.2f} um, {(die_ux - die_lx) * (die_uy - die_ly):.0f} um2")
    print(f"core: {core_width:.2f} x {core_height:.2f} um, {core_width * core_height:.0f} um2, "
          f"aspect {core_width / core_height:.3f}, "
          f"utilization {100 * (cell_area + macro_area) / (core_width * core_height):.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
