#!/usr/bin/env python3
"""Router markers of a metal-only ECO round, traced to the spare cells that caused them.

A marker within reach of a spare cell of the patch, or on a tie net that had to be routed again
whole, names the spare cells to leave out of the next round. A marker between a changed net and
a held one frees the held net, and one between a freed net and a supply wire or a cell holds the
freed net again. Exit 0: no marker. Exit 3: a list grew, try again. Exit 1: markers that nothing
explains, or a report that cannot be read.
"""

import argparse
import re
import sys

from eco_netlist import read_def_places

CELL_WIDTH = 6.0  # um, wider than any spare cell of the mix
ROW_HEIGHT = 3.78
REACH = 1.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--markers", required=True, help="the router's marker report of the round")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF that the ECO starts from")
    parser.add_argument("--hold-log", required=True, help="log of the hold step, for tie nets routed again whole")
    parser.add_argument("--avoid", required=True, help="list of spare cells to leave out, extended here")
    parser.add_argument("--nets", required=True, help="the changed nets")
    parser.add_argument("--freed", required=True, help="nets freed by the patch")
    parser.add_argument("--free-more", required=True, help="more nets to free, extended here")
    parser.add_argument("--hold-more", required=True, help="freed nets to hold again, extended here")
    args = parser.parse_args()

    text = open(args.markers).read()
    markers = re.findall(r"violation type: (.*)\n\s+srcs: (.*)\n\s+bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\)", text)
    if text.count("violation type:") != len(markers):
        sys.exit(f"eco_metal_markers: {text.count('violation type:')} markers, {len(markers)} read")
    if not markers:
        print("eco_metal_markers: no marker")
        return 0

    places, units, _ = read_def_places(args.def_path)
    spares = []
    tie_pins = {}
    for line in open(args.patch):
        words = line.replace("{", "").replace("}", "").split()
        if words[:1] == ["disconnect"] and words[1].startswith("spare_"):
            spares.append(words[1])
            tie_pins.setdefault(words[3], set()).add(words[1])
    spares = sorted(set(spares))
    whole = set(re.findall(r"hold: (\S+) cannot be cut back", open(args.hold_log).read()))

    changed = {line.strip() for line in open(args.nets) if line.strip()}
    freed = set()
    for path in (args.freed, args.free_more):
        freed |= {line.split()[0] for line in open(path) if line.strip() and not line.startswith("#")}
    freed = {re.sub(r"([\[\]])", r"\\\1", name.replace("\\", "")) for name in freed}
    free_more = set()
    hold_more = set()
    blamed = set()
    unexplained = []
    for kind, sources, *box in markers:
        x1, y1, x2, y2 = (float(value) for value in box)
        nets = set(re.findall(r"net:(\S+)", sources))
        near = set()
        for spare in spares:
            x, y = places[spare][0] / units, places[spare][1] / units
            if x - REACH <= x2 and x1 <= x + CELL_WIDTH + REACH and y - REACH <= y2 and y1 <= y + ROW_HEIGHT + REACH:
                near.add(spare)
        for net in nets & whole:
            near |= tie_pins.get(net, set())
        # A held net in the way of a changed or freed one is freed; a freed net that meets a supply
        # or a cell is held again.
        moving = nets & (changed | freed)
        fixed = nets - changed - freed
        if near:
            blamed |= near
        elif moving and fixed and not fixed & {"VDD", "VSS"}:
            free_more |= fixed
        elif nets & freed and (fixed & {"VDD", "VSS"} or "inst:" in sources):
            hold_more |= nets & freed
        else:
            unexplained.append(f"{kind} {sources} at ({x1}, {y1})")

    known = set()
    try:
        known = {line.split()[0] for line in open(args.avoid) if line.strip() and not line.startswith("#")}
    except FileNotFoundError:
        pass
    new = sorted(blamed - known)
    held_known = {line.split()[0] for line in open(args.hold_more) if line.strip() and not line.startswith("#")}
    free_new = sorted(free_more - freed)
    hold_new = sorted(hold_more - held_known)
    print(f"eco_metal_markers: {len(markers)} markers, {len(blamed)} spare cells near them, {len(new)} new, "
          f"{len(free_new)} held nets freed, {len(hold_new)} freed nets held again, {len(unexplained)} unexplained")
    for line in unexplained[:10]:
        print(f"  unexplained: {line}")
    with open(args.avoid, "a") as stream:
        for spare in new:
            stream.write(f"{spare} marker of the router beside it\n")
    with open(args.free_more, "a") as stream:
        for net in free_new:
            stream.write(f"{net} in the way of a changed net\n")
    with open(args.hold_more, "a") as stream:
        for net in hold_new:
            stream.write(f"{net} moved onto a supply wire or a cell\n")
    return 3 if new or free_new or hold_new else 1


if __name__ == "__main__":
    sys.exit(main())
