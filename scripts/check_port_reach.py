#!/usr/bin/env python3
"""Hold every signal port of a placed or routed DEF to cells within a reach of its pin."""
import argparse
import csv
import os
import re
import sys

ANTENNA = "sg13g2_antennanp"
SUPPLY_USES = {"POWER", "GROUND"}
ORIENTS = {"N", "S", "FN", "FS", "W", "E", "FW", "FE"}


class Unreadable(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


# cell views: size, and the centre and direction of each pin
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro = {"size": None, "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "rects": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "RECT" and pin is not None:
                pin["rects"].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
    for name, macro in masters.items():
        for pin in macro["pins"].values():
            rects = pin.pop("rects")
            if rects:
                pin["centre"] = ((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2,
                                 (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2)
            else:
                pin["centre"] = None
    return masters


def transform(point, size, orient):
    x, y = point
    width, height = size
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


# DEF statements: each section's statements, from '-' to ';'
def statements(lines, number):
    words = []
    first = None
    for line in lines:
        number[0] += 1
        text = line.split()
        if not text:
            continue
        if text[0] == "END" and not words:
            return
        if not words:
            if text[0] != "-":
                raise Unreadable(f"line {number[0]}: expected a statement, read {line.strip()[:60]}")
            first = number[0]
        words.extend(text)
        if text[-1] == ";":
            yield first, words
            words = []
    raise Unreadable("the file ends inside a section")


def read_def(path):
    design = {"units": None, "die": None, "components": {}, "pins": {}, "nets": {}}
    number = [0]
    sections = set()
    with open(path) as lines:
        for line in lines:
            number[0] += 1
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif words[0] == "COMPONENTS":
                sections.add("COMPONENTS")
                for first, entry in statements(lines, number):
                    match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                                     " ".join(entry))
                    if not match:
                        if "UNPLACED" in entry:
                            raise Unreadable(f"line {first}: component {entry[1]} is not placed")
                        raise Unreadable(f"line {first}: unreadable component {' '.join(entry)[:80]}")
                    name, master, x, y, orient = match.groups()
                    if orient not in ORIENTS:
                        raise Unreadable(f"line {first}: component {name} has orientation {orient}")
                    design["components"][name] = (master, int(x), int(y), orient)
            elif words[0] == "PINS":
                sections.add("PINS")
                for first, entry in statements(lines, number):
                    text = " ".join(entry)
                    name = entry[1]
                    use = re.search(r"\+ USE (\S+)", text)
                    direction = re.search(r"\+ DIRECTION (\S+)", text)
                    if use and use.group(1) in SUPPLY_USES:
                        continue
                    shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    net = re.search(r"\+ NET (\S+)", text)
                    if not (shape and place and net and direction):
                        raise Unreadable(f"line {first}: pin {name} lacks a net, direction, shape or place")
                    x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
                    if place.group(3) != "N":
                        raise Unreadable(f"line {first}: pin {name} has orientation {place.group(3)}")
                    centre = (int(place.group(1)) + (x0 + x1) / 2, int(place.group(2)) + (y0 + y1) / 2)
                    design["pins"][name] = {"net": net.group(1), "direction": direction.group(1), "centre": centre}
            elif words[0] == "NETS":
                sections.add("NETS")
                wanted = {pin["net"] for pin in design["pins"].values()}
                for first, entry in statements(lines, number):
                    if entry[1] not in wanted:
                        continue
                    design["nets"][entry[1]] = read_net(first, entry)
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in sections:
            raise Unreadable(f"no {section} section")
    if design["units"] is None or design["die"] is None:
        raise Unreadable("no UNITS or DIEAREA")
    return design


# a net's connections, and the length of its routed wire in database units
def read_net(first, entry):
    connections = []
    index = 2
    while index < len(entry) and entry[index] == "(":
        if index + 3 >= len(entry) or entry[index + 3] != ")":
            raise Unreadable(f"line {first}: connection of net {entry[1]} is not closed")
        connections.append((entry[index + 1], entry[index + 2]))
        index += 4
    length = 0
    point = None
    words = entry[index:]
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            point = None
            position += 2
            continue
        if word == "RECT" or word == "VIRTUAL":
            position += 6 if word == "RECT" else 4
            continue
        if word == "(":
            end = words.index(")", position)
            values = words[position + 1:end]
            if len(values) < 2:
                raise Unreadable(f"line {first}: unreadable point in net {entry[1]}")
            x = point[0] if values[0] == "*" and point else int(values[0])
            y = point[1] if values[1] == "*" and point else int(values[1])
            if point is not None:
                length += abs(x - point[0]) + abs(y - point[1])
            point = (x, y)
            position = end + 1
            continue
        position += 1
    return {"connections": connections, "length": length}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl", help="settings that name the memory masters")
    parser.add_argument("--reach", type=float,
                        help="farthest cell from its pin, in microns; port_reach of the settings, or 100")
    parser.add_argument("--csv", help="table of every port")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        views = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
        masters = read_lef([os.path.join(views, name + ".lef")
                            for name in ["sg13g2_stdcell"] + settings["memory_masters"].split()])
        design = read_def(args.def_file)
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"PORT REACH ERROR: {args.def_file}: {error}")
        return 2
    if args.reach is None:
        args.reach = float(settings.get("port_reach", 100.0))
    units = design["units"]
    if not design["pins"]:
        print(f"PORT REACH ERROR: {args.def_file}: no signal pin")
        return 2

    # An input is held by every cell on its net, and an output by the cell that drives it.
    rows = []
    for port, pin in sorted(design["pins"].items()):
        net = design["nets"].get(pin["net"])
        if net is None:
            print(f"PORT REACH ERROR: {args.def_file}: net {pin['net']} of pin {port} is not in NETS")
            return 2
        px, py = pin["centre"]
        cells = []
        for instance, terminal in net["connections"]:
            if instance == "PIN":
                continue
            if instance not in design["components"]:
                print(f"PORT REACH ERROR: {args.def_file}: net {pin['net']} names {instance}, which is not placed")
                return 2
            master, x, y, orient = design["components"][instance]
            view = masters.get(master)
            if view is None or terminal not in view["pins"] or view["pins"][terminal]["centre"] is None:
                print(f"PORT REACH ERROR: {args.def_file}: no view of {master} pin {terminal}")
                return 2
            if master == ANTENNA:
                continue
            cx, cy = transform(view["pins"][terminal]["centre"], view["size"], orient)
            distance = (abs(x + cx * units - px) + abs(y + cy * units - py)) / units
            cells.append((distance, instance.replace("\\", ""), terminal, view["pins"][terminal]["direction"]))
        if pin["direction"] == "OUTPUT":
            held = [cell for cell in cells if cell[3] == "OUTPUT"]
        else:
            held = [cell for cell in cells if cell[3] != "OUTPUT"]
        nearest = min(cells) if cells else None
        farthest = max(held) if held else None
        rows.append({
            "port": port, "direction": pin["direction"].lower(), "wire_um": net["length"] / units,
            "cells": len(cells), "nearest": nearest, "farthest": farthest,
            "far": farthest is not None and farthest[0] > args.reach,
        })

    if args.csv:
        with open(args.csv, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["port", "direction", "wire_um", "cells", "nearest_cell", "nearest_um", "held_cell", "held_um"])
            for row in rows:
                nearest = row["nearest"] or (None, "", "")
                farthest = row["farthest"] or (None, "", "")
                writer.writerow([row["port"], row["direction"], f"{row['wire_um']:.1f}", row["cells"],
                                 f"{nearest[1]}/{nearest[2]}" if nearest[0] is not None else "",
                                 f"{nearest[0]:.1f}" if nearest[0] is not None else "",
                                 f"{farthest[1]}/{farthest[2]}" if farthest[0] is not None else "",
                                 f"{farthest[0]:.1f}" if farthest[0] is not None else ""])

    # by port or bus
    groups = {}
    for row in rows:
        groups.setdefault((re.sub(r"\[\d+\]$", "", row["port"]), row["direction"]), []).append(row)
    print(f"{'port':<14} {'dir':<6} {'ports':>5} {'wire_um':>9} {'nearest_um':>10} {'held_um':>8} {'over':>5}")
    for (group, direction), members in sorted(groups.items()):
        wire = max(row["wire_um"] for row in members)
        nearest = [row["nearest"][0] for row in members if row["nearest"]]
        held = [row["farthest"][0] for row in members if row["farthest"]]
        print(f"{group:<14} {direction:<6} {len(members):5d} {wire:9.1f} "
              f"{max(nearest) if nearest else 0:10.1f} {max(held) if held else 0:8.1f} "
              f"{sum(row['far'] for row in members):5d}")
    unloaded = [row["port"] for row in rows if row["farthest"] is None]
    if unloaded:
        print(f"ports without a held cell: {' '.join(unloaded)}")

    far = [row for row in rows if row["far"]]
    for row in far:
        distance, instance, terminal, _ = row["farthest"]
        print(f"far  {row['port']:<18} {row['direction']:<6} {instance}/{terminal} {distance:.1f} um, wire {row['wire_um']:.1f} um")
    if far:
        print(f"PORT REACH FAIL: {len(far)} of {len(rows)} ports have a cell beyond {args.reach:g} um")
        return 1
    print(f"PORT REACH PASS: {len(rows)} ports within {args.reach:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
