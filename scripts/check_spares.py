#!/usr/bin/env python3
"""Spare cells whose inputs cannot be freed one at a time, by unit, in a placed or routed DEF.

A spare input is free when its net holds that input and the output of one tie cell and nothing
else. Exit 0 when every spare input is free, 1 when some are not, 2 when the DEF or the cell LEF
cannot be read, has no spare cells or has a line that does not parse.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

GATE_NAME = re.compile(r"spare_(.+)_(\d+)_([a-z0-9]+)_(\d+)$")


class Unreadable(Exception):
    pass


def read_lef(paths):
    """Width and input and output signal pins of every macro."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    macros[macro] = {"inputs": [], "outputs": [], "width": None}
                elif words[0] == "SIZE" and macro and not pin:
                    try:
                        macros[macro]["width"] = float(words[1])
                    except (IndexError, ValueError):
                        raise Unreadable(f"{path}:{number}: size of {macro} does not parse")
                elif words[0] == "PIN" and macro and len(words) == 2:
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) == 2 and pin and words[1] == pin["name"]:
                    if pin["direction"] is None:
                        raise Unreadable(f"{path}:{number}: pin {pin['name']} of {macro} has no direction")
                    if pin["use"] in ("SIGNAL", "CLOCK"):
                        if pin["direction"] == "INPUT":
                            macros[macro]["inputs"].append(pin["name"])
                        elif pin["direction"] == "OUTPUT":
                            macros[macro]["outputs"].append(pin["name"])
                    pin = None
                elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                    macro = None
    if not macros:
        raise Unreadable("the LEF holds no macros")
    return macros


def statements(lines, section, declared):
    """Statements of a DEF section, each a list of words with its first line number."""
    words = []
    start = None
    count = 0
    for number, line in lines:
        tokens = line.split()
        if not tokens:
            continue
        if not words and tokens[:2] == ["END", section]:
            if count != declared:
                raise Unreadable(f"line {number}: {section} declares {declared} entries and holds {count}")
            return
        if not words:
            if tokens[0] != "-":
                raise Unreadable(f"line {number}: {section} entry does not begin with '-': {line.strip()[:80]}")
            start = number
        words.extend(tokens)
        if words[-1] == ";":
            count += 1
            yield start, words
            words = []
    raise Unreadable(f"the DEF ends inside {section}")


def read_def(path):
    """Components with their masters and places, and the pins of every net."""
    components = {}
    nets = {}
    seen = set()
    units = None
    with open(path) as stream:
        lines = enumerate(stream, 1)
        for number, line in lines:
            tokens = line.split()
            if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                try:
                    units = int(tokens[3])
                except (IndexError, ValueError):
                    raise Unreadable(f"line {number}: {line.strip()[:80]}")
            if not tokens or tokens[0] not in ("COMPONENTS", "NETS"):
                continue
            section = tokens[0]
            if len(tokens) != 3 or not tokens[1].isdigit() or tokens[2] != ";":
                raise Unreadable(f"line {number}: {line.strip()[:80]}")
            if section in seen:
                raise Unreadable(f"line {number}: a second {section} section")
            seen.add(section)
            for start, words in statements(lines, section, int(tokens[1])):
                if section == "COMPONENTS":
                    read_component(start, words, components)
                else:
                    read_net(start, words, nets)
    for section in ("COMPONENTS", "NETS"):
        if section not in seen:
            raise Unreadable(f"the DEF has no {section} section")
    if not units:
        raise Unreadable("the DEF gives no distance units")
    return components, nets, units


def read_component(start, words, components):
    if len(words) < 4 or words[0] != "-" or words[2] in ("+", ";"):
        raise Unreadable(f"line {start}: component without a master: {' '.join(words)[:80]}")
    place = None
    if "PLACED" in words or "FIXED" in words:
        index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
        try:
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise ValueError
            place = (int(words[index + 2]), int(words[index + 3]))
        except (IndexError, ValueError):
            raise Unreadable(f"line {start}: placement of {words[1]} does not parse")
    components[words[1]] = (words[2], place)


def read_net(start, words, nets):
    if len(words) < 3 or words[0] != "-":
        raise Unreadable(f"line {start}: net does not parse: {' '.join(words)[:80]}")
    name = words[1]
    pins = []
    index = 2
    while words[index] == "(":
        try:
            close = words.index(")", index)
        except ValueError:
            raise Unreadable(f"line {start}: connection of net {name} is not closed")
        inside = words[index + 1:close]
        if len(inside) not in (2, 4) or (len(inside) == 4 and inside[2:] != ["+", "SYNTHESIZED"]) or inside[0] == "*":
            raise Unreadable(f"line {start}: connection ( {' '.join(inside)} ) of net {name} does not parse")
        pins.append((inside[0], inside[1]))
        index = close + 1
    if words[index] not in ("+", ";"):
        raise Unreadable(f"line {start}: net {name} has '{words[index]}' after its connections")
    if name in nets:
        raise Unreadable(f"line {start}: net {name} is listed twice")
    nets[name] = pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path", metavar="DEF")
    default_lef = None
    if os.environ.get("FLOW_HOME"):
        default_lef = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")
    parser.add_argument("--lef", action="append", help="cell LEF (default: the platform's standard cells)")
    parser.add_argument("--list", type=int, default=20, help="blocked inputs to list")
    args = parser.parse_args()
    lefs = args.lef or ([default_lef] if default_lef else [])
    if not lefs:
        print("SPARES ERROR: no cell LEF given and FLOW_HOME is not set")
        return 2

    try:
        macros = read_lef(lefs)
        components, nets, units = read_def(args.def_path)
    except (OSError, Unreadable) as error:
        print(f"SPARES ERROR: {error}")
        return 2

    ties = {name for name, pins in macros.items() if not pins["inputs"] and len(pins["outputs"]) == 1}
    net_of = {}
    for net, pins in nets.items():
        for pin in pins:
            net_of[pin] = net

    # spare gates and their inputs
    gates = defaultdict(list)
    for name, (master, _) in components.items():
        if not name.startswith("spare_"):
            continue
        if master not in macros:
            print(f"SPARES ERROR: spare cell {name} is a {master}, which the LEF lacks")
            return 2
        if master in ties:
            continue
        match = GATE_NAME.match(name)
        gates[match.group(1) if match else "(unnamed)"].append(name)
    if not gates:
        print(f"SPARES ERROR: no spare cells in {args.def_path}")
        return 2

    # every input on a net of its own with one tie output
    blocked = defaultdict(list)
    inputs = defaultdict(int)
    tie_users = defaultdict(int)
    gaps = []
    for unit, names in gates.items():
        for name in names:
            master, place = components[name]
            reasons = []
            for pin in macros[master]["inputs"]:
                inputs[unit] += 1
                net = net_of.get((name, pin))
                if net is None:
                    reasons.append(f"{pin} open")
                    continue
                others = [other for other in nets[net] if other != (name, pin)]
                drivers = [other for other in others if other[0] != "PIN" and other[0] in components
                           and components[other[0]][0] in ties]
                for tie, _ in drivers:
                    tie_users[tie] += 1
                    tie_master, tie_place = components[tie]
                    if place and tie_place and None not in (macros[master]["width"], macros[tie_master]["width"]):
                        across = max(0.0, (tie_place[0] - place[0]) / units - macros[master]["width"],
                                     (place[0] - tie_place[0]) / units - macros[tie_master]["width"])
                        gaps.append(across + abs(place[1] - tie_place[1]) / units)
                if len(others) == 1 and len(drivers) == 1:
                    continue
                if not drivers:
                    reasons.append(f"{pin} on {net} without a tie")
                else:
                    reasons.append(f"{pin} on {net} with {len(others)} other pins")
            if reasons:
                blocked[unit].append((name, reasons))

    total_blocked = sum(len(names) for names in blocked.values())
    print(f"{'unit':<20} {'spares':>7} {'inputs':>7} {'blocked':>8}")
    for unit in sorted(gates):
        print(f"{unit:<20} {len(gates[unit]):>7} {inputs[unit]:>7} {len(blocked[unit]):>8}")
    spare_tie_count = sum(1 for name, (master, _) in components.items() if name.startswith("spare_") and master in ties)
    idle_ties = sum(1 for name, (master, _) in components.items()
                    if name.startswith("spare_") and master in ties and tie_users[name] == 0)
    print(f"spare cells {sum(len(names) for names in gates.values())}, inputs {sum(inputs.values())}, "
          f"spare tie cells {spare_tie_count} ({idle_ties} driving no spare input)")
    if gaps:
        gaps.sort()
        print(f"space between a spare cell and its ties (um): median {gaps[len(gaps) // 2]:.2f}, "
              f"largest {gaps[-1]:.2f}")
    shown = 0
    for unit in sorted(blocked):
        for name, reasons in blocked[unit]:
            if shown < args.list:
                print(f"  blocked {name}: {', '.join(reasons)}")
                shown += 1
    if total_blocked:
        print(f"SPARES FAIL: {total_blocked} spare cells cannot free their inputs one at a time")
        return 1
    print("SPARES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
