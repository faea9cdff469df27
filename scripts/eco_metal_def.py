#!/usr/bin/env python3
"""DEF steps of the metal-only ECO: hold the routed nets as special wiring, and splice routes back.

hold:   every net of the patched DEF but the changed ones becomes a special net whose wires and
        vias are the same shapes, so that the router sees them as fixed and routes only the changed
        nets, which keep what wires they have.
splice: the nets that the router completed in the held DEF replace their open entries in the
        patched DEF; every other line stays as it was.
"""

import argparse
import itertools
import re
import sys
from collections import defaultdict

from eco_netlist import read_def_places

ENTRY_START = re.compile(r"^\s+- (\S+)")


def sections(lines):
    """Index of the NETS header and of its END line, and of the SPECIALNETS header and END."""
    found = {}
    for index, line in enumerate(lines):
        for key in ("NETS", "END NETS", "SPECIALNETS", "END SPECIALNETS"):
            if line.startswith(key + " ") or line.rstrip() == key:
                found.setdefault(key, index)
    missing = [key for key in ("NETS", "END NETS", "SPECIALNETS", "END SPECIALNETS") if key not in found]
    if missing:
        sys.exit(f"eco_metal_def: no {', '.join(missing)} in the DEF")
    return found


def entries(lines, start, end):
    """(name, first line, line after the entry) of each entry between two section lines."""
    result = []
    index = start + 1
    while index < end:
        match = ENTRY_START.match(lines[index])
        if not match:
            sys.exit(f"eco_metal_def: unread line {index + 1}: {lines[index].rstrip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                sys.exit(f"eco_metal_def: entry {match.group(1)} has no end")
        index += 1
        result.append((match.group(1), first, index))
    return result


def read_widths(lines, lef_paths):
    """Default wire width of each routing layer, and each non-default rule's widths, in DEF units."""
    units = None
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
            break
    if units is None:
        sys.exit("eco_metal_def: no UNITS line in the DEF")
    widths = {}
    for path in lef_paths:
        layer = None
        routing = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) >= 2:
                layer, routing = words[1], False
            elif layer and words[0] == "TYPE":
                routing = words[1].rstrip(";") == "ROUTING"
            elif layer and routing and words[0] == "WIDTH" and len(words) >= 2 and layer not in widths:
                widths[layer] = round(float(words[1].rstrip(";")) * units)
            elif words[0] == "END" and len(words) >= 2 and words[1] == layer:
                layer = None
    rules = {}
    rule = None
    for line in lines:
        words = line.split()
        if line.startswith("NONDEFAULTRULES"):
            rule = ""
        elif line.startswith("END NONDEFAULTRULES"):
            break
        elif rule is not None and words[:1] == ["-"]:
            rule = words[1]
            rules[rule] = {}
        elif rule and words[:2] == ["+", "LAYER"]:
            rules[rule][words[2]] = int(words[4])
    return widths, rules


def lef_pins(path, masters):
    """Metal1 rectangles of each pin of the given cells, in um, and each cell's size."""
    pins = defaultdict(lambda: defaultdict(list))
    sizes = {}
    macro = pin = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1] if words[1] in masters else None
        elif macro and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and words[0] == "PIN":
            pin = words[1]
        elif macro and pin and words[0] == "LAYER":
            layer = words[1]
        elif macro and pin and words[0] == "RECT" and layer == "Metal1":
            pins[macro][pin].append(tuple(float(value) for value in words[1:5]))
        elif macro and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return pins, sizes


def placed_box(box, place, size, units):
    """A cell's rectangle in um placed at a DEF location and orientation."""
    x1, y1, x2, y2 = box
    width, height = size
    orient = place[2]
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient not in ("N", "FS", "S", "FN"):
        sys.exit(f"eco_metal_def: orientation {orient} not handled")
    x, y = place[0] / units, place[1] / units
    return (x + x1, y + y1, x + x2, y + y2)


def read_names(path):
    """First word of each line of a list, comments aside, with DEF escapes."""
    names = set()
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            names.add(re.sub(r"([\[\]])", r"\\\1", line.split()[0].replace("\\", "")))
    return names


def upper_layer(layer):
    """Routing layer above a via's lower one."""
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    if layer not in order[:-1]:
        sys.exit(f"eco_metal_def: no layer above {layer}")
    return order[order.index(layer) + 1]


def read_routes(name, routes, widths, layer_widths):
    """Wires, vias and patches of one regular net, in DEF units."""
    pieces = []
    for statement in re.split(r"\bNEW\b", routes.rstrip().rstrip(";")):
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        if not tokens:
            continue
        layer = tokens.pop(0)
        width = layer_widths.get(layer)
        taper = bool(tokens) and tokens[0] == "TAPER"
        if taper:
            tokens.pop(0)
            width = widths.get(layer)
        if width is None:
            sys.exit(f"eco_metal_def: {name}: no width for layer {layer}")
        last = None
        while tokens:
            token = tokens.pop(0)
            if token == "(":
                values = []
                while tokens[0] != ")":
                    values.append(tokens.pop(0))
                tokens.pop(0)
                if len(values) != 2:
                    sys.exit(f"eco_metal_def: {name}: unread point {values}")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and (x, y) != last:
                    pieces.append(("wire", layer, last, (x, y), width, taper))
                last = (x, y)
            elif token == "RECT":
                values = []
                tokens.pop(0)
                while tokens[0] != ")":
                    values.append(int(tokens.pop(0)))
                tokens.pop(0)
                pieces.append(("rect", layer, last, tuple(values)))
            elif re.match(r"^[A-Za-z]\w*$", token) and last is not None:
                pieces.append(("via", layer, last, token))
                if tokens:
                    sys.exit(f"eco_metal_def: {name}: routing goes on past via {token}")
            else:
                sys.exit(f"eco_metal_def: {name}: unread routing word {token}")
    return pieces


VIA_REACH = 150  # half the side of a via's landing, as the kit's single-cut vias have it


def shapes(piece):
    """(layer, box) of the metal that one piece draws."""
    if piece[0] == "wire":
        _, layer, start, end, width, _ = piece
        half = width // 2
        return [(layer, (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                         max(start[0], end[0]) + half, max(start[1], end[1]) + half))]
    if piece[0] == "via":
        x, y = piece[2]
        box = (x - VIA_REACH, y - VIA_REACH, x + VIA_REACH, y + VIA_REACH)
        return [(piece[1], box), (upper_layer(piece[1]), box)]
    x, y = piece[2]
    return [(piece[1], (x + piece[3][0], y + piece[3][1], x + piece[3][2], y + piece[3][3]))]


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def trim(name, pieces, removed, kept):
    """The pieces left once the wires to removed pins are cut back to the rest of the net, or
    None where that would leave a kept pin cut off or a wire over a removed pin."""
    drawn = [shapes(piece) for piece in pieces]
    neighbours = defaultdict(set)
    for first, second in itertools.combinations(range(len(pieces)), 2):
        if any(layer_a == layer_b and touch(box_a, box_b) for layer_a, box_a in drawn[first] for layer_b, box_b in drawn[second]):
            neighbours[first].add(second)
            neighbours[second].add(first)

    def on(index, boxes):
        return any(layer in ("*", piece_layer) and touch(box, piece_box)
                   for layer, box in boxes for piece_layer, piece_box in drawn[index])

    # Where a piece joins the rest: both ends of a wire, both landings of a via, a patch whole.
    # A wire's end or a via's landing joins another piece where its centre point lies on it.
    ends = []
    for piece, drawn_piece in zip(pieces, drawn):
        if piece[0] == "wire":
            ends.append([(piece[1], (x, y, x, y)) for x, y in (piece[2], piece[3])])
        elif piece[0] == "via":
            x, y = piece[2]
            ends.append([(piece[1], (x, y, x, y)), (upper_layer(piece[1]), (x, y, x, y))])
        else:
            ends.append(drawn_piece)

    def dangling(index):
        joined = set()
        for layer, box in ends[index]:
            if any(layer in ("*", layer_b) and touch(box, box_b) for layer_b, box_b in kept):
                joined.add("pin")
                continue
            # Patches fill out a landing or an end, and join nothing by themselves.
            here = {other for other in neighbours[index] & alive if pieces[other][0] != "rect"
                    and any(layer == layer_b and touch(box, box_b) for layer_b, box_b in drawn[other])}
            if not here:
                return True
            joined |= here
        # a piece whose ends all meet one and the same piece leads nowhere
        return pieces[index][0] != "rect" and len(joined) <= 1

    anchored = {index for index in range(len(pieces)) if on(index, kept)}
    alive = set(range(len(pieces))) - {index for index in range(len(pieces)) if on(index, removed)}
    frontier = [other for index in set(range(len(pieces))) - alive for other in neighbours[index]]
    while frontier:
        index = frontier.pop()
        if index not in alive or index in anchored:
            continue
        if dangling(index):
            alive.discard(index)
            frontier.extend(neighbours[index])

    # every kept pin that was reached must still be, through one piece of wire
    reached = [box for box in kept if any(on(index, [box]) for index in range(len(pieces)))]
    if reached:
        start = next((index for index in alive if on(index, [reached[0]])), None)
        if start is None:
            return None
        component = {start}
        stack = [start]
        while stack:
            for other in neighbours[stack.pop()] & alive:
                if other not in component:
                    component.add(other)
                    stack.append(other)
        if any(not any(on(index, [box]) for index in component) for box in reached):
            return None
    return [piece for index, piece in enumerate(pieces) if index in alive]


def regular_routes(pieces):
    """DEF lines of regular wiring for the given pieces."""
    lines = []
    for piece in pieces:
        word = "+ ROUTED" if not lines else "NEW"
        if piece[0] == "wire":
            taper = " TAPER" if piece[5] else ""
            lines.append(f"      {word} {piece[1]}{taper} ( {piece[2][0]} {piece[2][1]} ) ( {piece[3][0]} {piece[3][1]} )")
        elif piece[0] == "via":
            lines.append(f"      {word} {piece[1]} ( {piece[2][0]} {piece[2][1]} ) {piece[3]}")
        else:
            values = " ".join(str(value) for value in piece[3])
            lines.append(f"      {word} {piece[1]} ( {piece[2][0]} {piece[2][1]} ) RECT ( {values} )")
    return lines


def net_parts(text, widths, rules):
    """Header words, pins, use and layer widths of one net entry, and its routing text."""
    head, _, routes = text.partition("+ ROUTED")
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    use = re.search(r"\+ USE (\S+)", head)
    words = head.rstrip().rstrip(";").split("+")[0].split(None, 2)
    pins = words[2] if len(words) > 2 else ""
    layer_widths = dict(widths)
    if rule:
        layer_widths.update(rules[rule.group(1)])
    return head, pins.strip(), use.group(1) if use else "SIGNAL", layer_widths, routes


def held_wiring(name, text, widths, rules):
    """Special wiring with the shapes of one regular net's routes."""
    _, pins, use, layer_widths, routes = net_parts(text, widths, rules)
    lines = [f"    - {name} {pins}".rstrip() + f" + USE {use}"]
    if not routes:
        return [lines[0] + " ;\n"]
    rects = []
    vias = []
    for piece in read_routes(name, routes, widths, layer_widths):
        if piece[0] == "wire":
            half = piece[4] // 2
            start, end = piece[2], piece[3]
            rects.append((piece[1], min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                          max(start[0], end[0]) + half, max(start[1], end[1]) + half))
        elif piece[0] == "via":
            vias.append((piece[1], piece[2][0], piece[2][1], piece[3]))
        else:
            x, y = piece[2]
            rects.append((piece[1], x + piece[3][0], y + piece[3][1], x + piece[3][2], y + piece[3][3]))
    for index, (layer, x, y, via) in enumerate(vias):
        lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {layer} 0 ( {x} {y} ) {via}")
    for layer, x1, y1, x2, y2 in rects:
        # The database takes a special rectangle only with one side even, so one with both sides
        # odd goes in as two that overlap by all but one unit.
        if (x2 - x1) % 2 and (y2 - y1) % 2:
            lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2 - 1} {y2} )")
            lines.append(f"      + RECT {layer} ( {x1 + 1} {y1} ) ( {x2} {y2} )")
        else:
            lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    lines[-1] += " ;"
    return [line + "\n" for line in lines]


def trimmed_entry(name, text, widths, rules, removed, kept):
    """A changed net's entry with its wires cut back from the pins it lost, and whether that served."""
    head, pins, use, layer_widths, routes = net_parts(text, widths, rules)
    pieces = read_routes(name, routes, widths, layer_widths) if routes else []
    left = trim(name, pieces, removed, kept) if removed else pieces
    serves = left is not None
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    lines = [f"    - {name} {pins}".rstrip() + f" + USE {use}" + (f" + NONDEFAULTRULE {rule.group(1)}" if rule else "")]
    lines += regular_routes(left or [])
    lines[-1] += " ;"
    return [line + "\n" for line in lines], serves, len(pieces), len(left or [])


def hold(args):
    lines = open(args.input).readlines()
    index = sections(lines)
    widths, rules = read_widths(lines, args.lef)
    open_nets = []
    held = []
    kept = []
    wanted = set(open(args.nets).read().split())
    gained = set(open(args.gained).read().split())
    cut = []
    cut_nets = 0
    # pin shapes in DEF units, from the cells' LEF at their places
    pin_lines = [line.split() for line in open(args.pins) if line.strip()]
    places, units, _ = read_def_places(args.input)
    component_master = {}
    in_components = False
    for line in lines:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            words = line.split()
            component_master[words[1].replace("\\", "")] = words[2]
    needed = {component_master[words[2].replace("\\", "")] for words in pin_lines if words[0] != "port"}
    shapes_of, sizes = lef_pins(args.cell_lef, needed)
    removed = defaultdict(list)
    staying = defaultdict(list)
    for words in pin_lines:
        if words[0] == "port":
            staying[words[1]].append(("*", tuple(int(value) for value in words[2:6])))
            continue
        state, net, instance, pin = words
        instance = instance.replace("\\", "")
        master = component_master[instance]
        if not shapes_of[master].get(pin):
            sys.exit(f"eco_metal_def: no Metal1 shape of {master} {pin} in the cell LEF")
        for box in shapes_of[master][pin]:
            placed = placed_box(box, places[instance], sizes[master], units)
            (removed if state == "removed" else staying)[net].append(
                ("Metal1", tuple(round(value * units) for value in placed)))
    freed = read_names(args.free) | read_names(args.free_more)
    freed = freed - read_names(args.hold_more) - wanted
    for name, first, after in entries(lines, index["NETS"], index["END NETS"]):
        text = "".join(lines[first:after])
        if name in freed:
            kept.append(lines[first:after])
            open_nets.append(name)
            continue
        if name in wanted:
            entry, serves, before, left = trimmed_entry(name, text, widths, rules, removed.get(name, []),
                                                        staying.get(name, []))
            if not serves:
                entry, _, _, _ = trimmed_entry(name, text.partition("+ ROUTED")[0].rstrip() + " ;", widths, rules, [], [])
                print(f"eco_metal_def hold: {name} cannot be cut back without cutting off a pin it keeps, so it is routed again whole")
            elif name in removed:
                print(f"eco_metal_def hold: {name} cut back from {len(removed[name])} pins, {left} of {before} pieces stay")
            if serves and name in removed and name not in gained:
                # a net that only lost pins needs no new wire, so it is held as it was cut
                cut.extend(entry)
                held.append(held_wiring(name, "".join(entry), widths, rules))
                cut_nets += 1
            else:
                kept.append(entry)
            open_nets.append(name)
        else:
            held.append(held_wiring(name, text, widths, rules))
    if len(open_nets) != len(wanted) + len(freed):
        sys.exit(f"eco_metal_def: {len(wanted) - len(open_nets)} nets to be routed are not in the DEF")
    special = entries(lines, index["SPECIALNETS"], index["END SPECIALNETS"])
    output = lines[:index["SPECIALNETS"]]
    output.append(f"SPECIALNETS {len(special) + len(held)} ;\n")
    output.extend(lines[index["SPECIALNETS"] + 1:index["END SPECIALNETS"]])
    for entry in held:
        output.extend(entry)
    output.extend(lines[index["END SPECIALNETS"]:index["NETS"]])
    output.append(f"NETS {len(kept)} ;\n")
    for entry in kept:
        output.extend(entry)
    output.extend(lines[index["END NETS"]:])
    open(args.output, "w").writelines(output)
    open(args.cut, "w").writelines(cut)
    print(f"eco_metal_def hold: {len(held)} nets held as special wiring, {cut_nets} of them changed nets cut back, "
          f"{len(kept)} nets left to the router")


def splice(args):
    lines = open(args.input).readlines()
    index = sections(lines)
    routed_lines = open(args.routed).readlines()
    routed_index = sections(routed_lines)
    routed = {name: routed_lines[first:after]
              for name, first, after in entries(routed_lines, routed_index["NETS"], routed_index["END NETS"])}
    cut_lines = ["NETS\n"] + open(args.cut).readlines() + ["END NETS\n"]
    for name, first, after in entries(cut_lines, 0, len(cut_lines) - 1):
        routed[name] = cut_lines[first:after]
    wanted = set(open(args.nets).read().split()) | (
        (read_names(args.free) | read_names(args.free_more)) - read_names(args.hold_more))
    missing = sorted(wanted - set(routed))
    if missing:
        sys.exit(f"eco_metal_def: nets not in the routed DEF: {' '.join(missing[:10])}")
    output = lines[:index["NETS"] + 1]
    replaced = 0
    previous = index["NETS"] + 1
    for name, first, after in entries(lines, index["NETS"], index["END NETS"]):
        output.extend(lines[previous:first])
        if name in wanted:
            output.extend(routed[name])
            replaced += 1
        else:
            output.extend(lines[first:after])
        previous = after
    output.extend(lines[previous:])
    if replaced != len(wanted):
        sys.exit(f"eco_metal_def: {replaced} of {len(wanted)} nets found in the patched DEF")
    open(args.output, "w").writelines(output)
    print(f"eco_metal_def splice: {replaced} nets take the routes of {args.routed}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("input", help="patched DEF, changed nets open")
    hold_parser.add_argument("nets", help="file of the changed nets' names")
    hold_parser.add_argument("pins", help="pins that changed nets lost and kept")
    hold_parser.add_argument("gained", help="file of the nets that gained a pin")
    hold_parser.add_argument("cut", help="entries of the nets that only lost pins, as cut back, written here")
    hold_parser.add_argument("output")
    hold_parser.add_argument("--lef", action="append", required=True, help="technology LEF, for the wire widths")
    hold_parser.add_argument("--cell-lef", required=True, help="standard cell LEF, for the pins' shapes")
    hold_parser.add_argument("--free", required=True, help="list of unchanged nets that the router may move")
    hold_parser.add_argument("--free-more", required=True, help="more such nets, from the router's markers")
    hold_parser.add_argument("--hold-more", required=True, help="freed nets to hold after all, from the router's markers")
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("input", help="patched DEF, changed nets open")
    splice_parser.add_argument("routed", help="held DEF after routing")
    splice_parser.add_argument("nets", help="file of the changed nets' names")
    splice_parser.add_argument("cut", help="entries of the nets that only lost pins, from the hold step")
    splice_parser.add_argument("output")
    splice_parser.add_argument("--free", required=True, help="list of unchanged nets that the router may move")
    splice_parser.add_argument("--free-more", required=True, help="more such nets, from the router's markers")
    splice_parser.add_argument("--hold-more", required=True, help="freed nets to hold after all, from the router's markers")
    args = parser.parse_args()
    hold(args) if args.command == "hold" else splice(args)


if __name__ == "__main__":
    main()
