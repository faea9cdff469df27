#!/usr/bin/env python3
"""Metal-only ECO patch: changed registers rebuilt from the spare cells of a routed layout.

The new RTL's synthesized netlist and the routed netlist are simulated on the same random
patterns (registers, memory outputs and inputs matched by name). For each register input whose
signature differs, the new function is sought as one gate over the old input and one routed net,
or over the old input and one gate over two routed nets of the old input's fan-in, with that gate
shared by every changed register where it serves. The gates are then mapped onto free spare cells
of the nearest groups, whose unused inputs stay tied low. No cell is added, moved or resized.

Clock sinks that the previous ECO hung far from their leaf move to a nearer leaf of the same
branch (same clock gates, same polarity) with room for them.
"""

import argparse
import itertools
import re
import sys
from collections import defaultdict

import eco_patch
from eco_metal_def import lef_pins, placed_box
from eco_netlist import read_def_places, read_lef_outputs, read_liberty_functions, read_verilog

WIDTH = 8192
eco_patch.WIDTH = WIDTH
eco_patch.MASK = (1 << WIDTH) - 1
MASK = eco_patch.MASK
QUARTER = WIDTH // 4
uniform_pattern = eco_patch.pattern


def mixed_pattern(key, seed):
    """A quarter each at one-probabilities 1/2, 1/8, 7/8 and 1/64, so that wide decodes are hit."""
    words = [uniform_pattern(key, f"{seed}:{index}") & ((1 << QUARTER) - 1) for index in range(9)]
    low = words[1] & words[2] & words[3]
    high = words[4] | words[5] | words[6]
    rare = low & words[7] & words[8]
    return words[0] | low << QUARTER | high << 2 * QUARTER | rare << 3 * QUARTER


eco_patch.pattern = mixed_pattern

# two-input functions by truth table over (a, b): bit 2a+b
FUNCTIONS = {
    "and": 0b1000, "or": 0b1110, "nand": 0b0111, "nor": 0b0001, "xor": 0b0110, "xnor": 0b1001,
    "andn": 0b0100, "orn": 0b1101,  # a & !b, a | !b
}

# implementations on the spare mix: gates in order, the last drives the result; t0, t1 are the
# outputs of earlier gates; pins not named stay on their tie net (low)
IMPLEMENTATIONS = {
    "and": [[("and2", {"A": "a", "B": "b"})],
            [("mux2", {"S": "a", "A1": "b"})],
            [("nand2", {"A": "a", "B": "b"}), ("inv", {"A": "t0"})]],
    "or": [[("or2", {"A": "a", "B": "b"})],
           [("nor2", {"A": "a", "B": "b"}), ("inv", {"A": "t0"})],
           [("inv", {"A": "a"}), ("inv", {"A": "b"}), ("nand2", {"A": "t0", "B": "t1"})]],
    "nand": [[("nand2", {"A": "a", "B": "b"})],
             [("a21oi", {"A1": "a", "A2": "b"})],
             [("o21ai", {"A1": "a", "B1": "b"})],
             [("and2", {"A": "a", "B": "b"}), ("inv", {"A": "t0"})]],
    "nor": [[("nor2", {"A": "a", "B": "b"})],
            [("or2", {"A": "a", "B": "b"}), ("inv", {"A": "t0"})]],
    "xor": [[("xor2", {"A": "a", "B": "b"})]],
    "xnor": [[("xor2", {"A": "a", "B": "b"}), ("inv", {"A": "t0"})],
             [("inv", {"A": "a"}), ("xor2", {"A": "t0", "B": "b"})]],
    "andn": [[("inv", {"A": "b"}), ("and2", {"A": "a", "B": "t0"})],
             [("inv", {"A": "a"}), ("nor2", {"A": "t0", "B": "b"})],
             [("mux2", {"S": "b", "A0": "a"})]],
    "orn": [[("inv", {"A": "a"}), ("nand2", {"A": "t0", "B": "b"})],
            [("inv", {"A": "b"}), ("or2", {"A": "a", "B": "t0"})]],
}
OUTPUT_PIN = {"inv": "Y", "nand2": "Y", "nor2": "Y", "nand3": "Y", "a21oi": "Y", "o21ai": "Y",
              "and2": "X", "or2": "X", "xor2": "X", "mux2": "X", "buf": "X"}
SPARE = re.compile(r"^(spare_.+_\d+)_(inv|nand2|nor2|nand3|aoi21|oai21|and2|or2|xor2|mux2|buf|flop)_\d+$")
KIND_OF = {"aoi21": "a21oi", "oai21": "o21ai"}
CLOCK_BUFFERS = re.compile(r"^sg13g2_(buf|inv)_")
LEF_TECH = "/dev/null"
PITCH_X, OFFSET_X, PITCH_Y, OFFSET_Y = 0.48, 0.48, 0.42, 0.42
ACCESS_CLEARANCE = 0.355  # half a Via1 landing on Metal2 and the Metal2 spacing
FREE_REACH = 1.0  # um around a spare cell of the patch within which other nets' Metal2 may move


OPERATIONS = {
    "and": lambda a, b: a & b, "or": lambda a, b: a | b, "nand": lambda a, b: ~(a & b) & MASK,
    "nor": lambda a, b: ~(a | b) & MASK, "xor": lambda a, b: a ^ b, "xnor": lambda a, b: ~(a ^ b) & MASK,
    "andn": lambda a, b: a & ~b & MASK, "orn": lambda a, b: (a | ~b) & MASK,
}


def evaluate(function, a, b):
    return OPERATIONS[function](a, b)


def required(function, old, target):
    """Values that the second input must take, as (ones, zeros), or None if no value serves."""
    table = FUNCTIONS[function]
    ones = zeros = 0
    for bit_a in (0, 1):
        where_a = old if bit_a else ~old & MASK
        for bit_t in (0, 1):
            where = where_a & (target if bit_t else ~target & MASK)
            if not where:
                continue
            serves = [bit_b for bit_b in (0, 1) if (table >> (2 * bit_a + bit_b) & 1) == bit_t]
            if not serves:
                return None
            if serves == [1]:
                ones |= where
            elif serves == [0]:
                zeros |= where
    return ones, zeros


def fan_in(model, nets, depth):
    """Nets within a number of gates ahead of the given nets."""
    found = set(nets)
    frontier = list(nets)
    for _ in range(depth):
        following = []
        for net in frontier:
            driver = model.driver.get(net)
            if driver is None or model.is_boundary(driver[0]):
                continue
            master, pins = model.netlist.cells[driver[0]]
            for pin in model.library[master]["inputs"]:
                source = pins.get(pin)
                if source and source not in found:
                    found.add(source)
                    following.append(source)
        frontier = following
    return found


def metal2_obstacles(def_path, windows):
    """Metal2 shapes of every routed net in the given 5 um grid cells, in um: (box, net)."""
    import eco_metal_def
    lines = open(def_path).readlines()
    index = eco_metal_def.sections(lines)
    widths, rules = eco_metal_def.read_widths(lines, [LEF_TECH])
    units = 1000
    found = []
    for name, first, after in eco_metal_def.entries(lines, index["NETS"], index["END NETS"]):
        text = "".join(lines[first:after])
        if "+ ROUTED" not in text:
            continue
        _, _, _, layer_widths, routes = eco_metal_def.net_parts(text, widths, rules)
        for piece in eco_metal_def.read_routes(name, routes, widths, layer_widths):
            for layer, box in eco_metal_def.shapes(piece):
                if layer != "Metal2":
                    continue
                box = tuple(value / units for value in box)
                if any((cell_x, cell_y) in windows for cell_x in range(int(box[0] // 5), int(box[2] // 5) + 1)
                       for cell_y in range(int(box[1] // 5), int(box[3] // 5) + 1)):
                    found.append((box, name.replace("\\", "")))
    return found


def choose(ordered, groups, hemmed, alternatives):
    """The fewest gates from as few of the ordered groups as serve, or None."""
    choice = None
    for count in range(1, len(ordered) + 1):
        pool = defaultdict(list)
        for group in ordered[:count]:
            for kind, instances in groups[group].items():
                pool[kind].extend(sorted(instances, key=lambda instance: (instance in hemmed, instance)))
        for nodes in alternatives:
            for combination in itertools.product(*(IMPLEMENTATIONS[function] for _, function, _, _ in nodes)):
                demand = defaultdict(int)
                for implementation in combination:
                    for kind, _ in implementation:
                        demand[kind] += 1
                if all(len(pool[kind]) >= number for kind, number in demand.items()):
                    size = sum(demand.values())
                    if choice is None or size < choice[0]:
                        choice = (size, nodes, combination, pool, count)
        if choice is not None:
            return choice
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True, help="routed netlist of the layout the ECO starts from")
    parser.add_argument("--released-def", required=True, help="its routed DEF")
    parser.add_argument("--previous-def", required=True, help="routed DEF of the release before it, for its new clock sinks")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True, help="standard cell LEF, for the spare cells' pins")
    parser.add_argument("--inserted-outputs", default="scan_out*")
    parser.add_argument("--depth", type=int, default=5, help="gates searched ahead of a changed input")
    parser.add_argument("--clock-reach", type=float, default=100.0, help="um from its leaf driver above which a new sink moves")
    parser.add_argument("--clock-fanout", type=int, default=7, help="most sinks of a leaf after a move")
    parser.add_argument("--groups", nargs="*", help="spare groups to use, in order, in place of the nearest")
    parser.add_argument("--avoid", action="append", default=[], help="file of spare cells that the router could not reach")
    parser.add_argument("--seed", default="metal")
    parser.add_argument("--prefix", default="metal_")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--freed", required=True, help="nets that the router may move off the spare pins, written here")
    args = parser.parse_args()

    library = {}
    for path in args.liberty:
        library.update(read_liberty_functions(path))
    for path in args.macro_lef:
        for macro, outputs in read_lef_outputs(path).items():
            library[macro] = {"inputs": [], "outputs": {pin: None for pin in outputs}, "sequential": True, "area": 0.0}
    released = eco_patch.Model(read_verilog(args.released), library, args.seed)
    new = eco_patch.Model(read_verilog(args.new), library, args.seed)
    places, units, _ = read_def_places(args.released_def)
    report = []

    # registers whose next state differs; a metal-only change adds none and changes no output
    changed = []
    added = []
    for name, (master, pins) in sorted(new.netlist.cells.items()):
        if not library.get(master, {}).get("sequential") or not new.is_boundary(name):
            continue
        if name not in released.netlist.cells:
            added.append(name)
            continue
        released_pins = released.netlist.cells[name][1]
        for pin in library[master]["inputs"]:
            if pin != "CLK" and pin in pins and new.signature.get(pins[pin]) != released.signature.get(released_pins.get(pin)):
                changed.append((name, pin))
    outputs_changed = [port for port in new.netlist.outputs if not eco_patch.fnmatch.fnmatch(port, args.inserted_outputs)
                       and new.signature.get(port) != released.signature.get(port)]
    if added or outputs_changed:
        sys.exit(f"eco_metal: new registers {added[:5]} or changed outputs {outputs_changed[:5]}: not a metal-only change")
    if not changed:
        sys.exit("eco_metal: no register input differs from the routed netlist")
    report.append(f"changed register inputs: {len(changed)}")

    olds = {}
    targets = {}
    for name, pin in changed:
        olds[name, pin] = released.netlist.cells[name][1][pin]
        targets[name, pin] = new.signature[new.netlist.cells[name][1][pin]]

    # candidate nets ahead of the changed inputs, one per signature, nearest first
    candidates = {}
    for net in sorted(fan_in(released, [olds[key] for key in changed], args.depth)):
        value = released.signature.get(net)
        if value is None or value in (0, MASK):
            continue
        candidates.setdefault(value, net)
    report.append(f"candidate nets: {len(candidates)} signatures within {args.depth} gates")

    # one gate over the old input and one routed net
    single = {}
    needs = {}
    for key in changed:
        old = released.signature[olds[key]]
        needs[key] = {}
        for function in FUNCTIONS:
            need = required(function, old, targets[key])
            if need is not None:
                needs[key][function] = need
        single[key] = []
        for function, (ones, zeros) in needs[key].items():
            match = next((net for value, net in candidates.items() if value & ones == ones and value & zeros == 0), None)
            if match is not None:
                single[key].append((function, match))

    def serves(value, key):
        return [outer for outer, (ones, zeros) in needs[key].items() if value & ones == ones and value & zeros == 0]

    # else one gate over two routed nets, shared by every register input that it serves
    inners = [None]
    open_keys = [key for key in changed if not single[key]]
    if open_keys:
        pair = None
        values = list(candidates.items())
        for (value_a, net_a), (value_b, net_b) in itertools.combinations(values, 2):
            if any(all(serves(evaluate(function, value_a, value_b), key) for key in open_keys) for function in FUNCTIONS) or \
                    any(all(serves(evaluate(function, value_b, value_a), key) for key in open_keys) for function in ("andn", "orn")):
                pair = (net_a, net_b)
                break
        if pair is None:
            sys.exit(f"eco_metal: no patch of two gate levels for {open_keys[:3]}")
        report.append(f"shared gate over {pair[0]} and {pair[1]}")
        inners = []
        for function in FUNCTIONS:
            for first, second in (pair, pair[::-1]):
                if function in ("and", "or", "nand", "nor", "xor", "xnor") and first == pair[1]:
                    continue
                value = evaluate(function, released.signature[first], released.signature[second])
                if all(serves(value, key) for key in open_keys):
                    inners.append((function, first, second, value))

    # every way to write the logic, as nodes over routed nets: (output, function, a, b)
    inner_name = f"{args.prefix}net_shared"
    alternatives = []
    for inner in inners:
        per_key = []
        for index, key in enumerate(changed, start=1):
            options = [(f"{args.prefix}net_{index}", function, olds[key], net) for function, net in single[key][:4]]
            if inner is not None:
                options += [(f"{args.prefix}net_{index}", outer, olds[key], inner_name) for outer in serves(inner[3], key)]
            per_key.append(options)
        for outers in itertools.product(*per_key):
            nodes = list(outers)
            if inner is not None and any(node[3] == inner_name for node in nodes):
                nodes.insert(0, (inner_name, inner[0], inner[1], inner[2]))
            alternatives.append(nodes)
    outputs = {key: f"{args.prefix}net_{index}" for index, key in enumerate(changed, start=1)}

    # free spare cells by group, and the groups nearest the changed registers
    avoided = set()
    for path in args.avoid:
        avoided.update(line.split()[0] for line in open(path) if line.strip() and not line.startswith("#"))
    groups = defaultdict(lambda: defaultdict(list))
    for instance, (master, pins) in released.netlist.cells.items():
        match = SPARE.match(instance)
        if match and instance in places and instance not in avoided:
            kind = KIND_OF.get(match.group(2), match.group(2))
            groups[match.group(1)][kind].append(instance)
    if not groups:
        sys.exit("eco_metal: no spare cells in the routed netlist")

    group_place = {}
    for group, kinds in groups.items():
        members = [places[instance] for instances in kinds.values() for instance in instances]
        group_place[group] = (sum(place[0] for place in members) // len(members), sum(place[1] for place in members) // len(members))

    # A spare cell serves only if each of its pins has a via place on a track over it, or one
    # track beside it on Metal1, that no other net's Metal2 covers; the router keeps every other
    # wire where it is.
    spare_cells = [instance for kinds in groups.values() for instances in kinds.values() for instance in instances]
    masters = {released.netlist.cells[instance][0] for instance in spare_cells}
    pin_shapes, sizes = lef_pins(args.cell_lef, masters)
    pin_boxes = {}
    for instance in spare_cells:
        master = released.netlist.cells[instance][0]
        for pin, boxes in pin_shapes[master].items():
            if pin in library[master]["inputs"] or pin in library[master]["outputs"]:
                pin_boxes[instance, pin] = [placed_box(box, places[instance], sizes[master], units) for box in boxes]
    windows = set()
    for boxes in pin_boxes.values():
        for box in boxes:
            for cell_x in range(int((box[0] - 1) // 5), int((box[2] + 1) // 5) + 1):
                for cell_y in range(int((box[1] - 1) // 5), int((box[3] + 1) // 5) + 1):
                    windows.add((cell_x, cell_y))
    global LEF_TECH
    LEF_TECH = args.tech_lef
    obstacles = metal2_obstacles(args.released_def, windows)
    grid = defaultdict(list)
    for box, net in obstacles:
        for cell_x in range(int(box[0] // 5), int(box[2] // 5) + 1):
            for cell_y in range(int(box[1] // 5), int(box[3] // 5) + 1):
                grid[cell_x, cell_y].append((box, net))

    def blockers(x, y, own):
        reach = ACCESS_CLEARANCE
        found = set()
        for box, net in grid.get((int(x // 5), int(y // 5)), []) + grid.get((int((x - 1) // 5), int((y - 1) // 5)), []) \
                + grid.get((int((x + 1) // 5), int((y + 1) // 5)), []) + grid.get((int((x - 1) // 5), int((y + 1) // 5)), []) \
                + grid.get((int((x + 1) // 5), int((y - 1) // 5)), []):
            if net != own and box[0] < x + reach and x - reach < box[2] and box[1] < y + reach and y - reach < box[3]:
                found.add(net)
        return found

    hemmed = set()
    access = {}
    for (instance, pin), boxes in pin_boxes.items():
        own = released.netlist.cells[instance][1].get(pin)
        points = []
        for box in boxes:
            for column in range(int((box[0] - OFFSET_X) // PITCH_X) - 1, int((box[2] - OFFSET_X) // PITCH_X) + 3):
                for row in range(int((box[1] - OFFSET_Y) // PITCH_Y), int((box[3] - OFFSET_Y) // PITCH_Y) + 2):
                    x, y = OFFSET_X + column * PITCH_X, OFFSET_Y + row * PITCH_Y
                    if box[0] - PITCH_X <= x <= box[2] + PITCH_X and box[1] <= y <= box[3]:
                        points.append((x, y))
        # the access point that the fewest other nets cover, and those nets
        access[instance, pin] = min((sorted(blockers(x, y, own)) for x, y in points), key=lambda nets: (len(nets), nets),
                                    default=["?"])
        if access[instance, pin]:
            hemmed.add(instance)
    report.append(f"spare cells with a pin hemmed in by Metal2: {len(hemmed)} of {len(spare_cells)}")

    # A spare cell serves only if the wire of its tie net can be cut back from each of its inputs
    # without cutting off another pin; else the whole tie net would be routed again.
    import eco_metal_def
    lines = open(args.released_def).readlines()
    index = eco_metal_def.sections(lines)
    widths, rules = eco_metal_def.read_widths(lines, [args.tech_lef])
    tie_shapes, tie_sizes = lef_pins(args.cell_lef, masters | {"sg13g2_tielo"})
    tied = set()
    tie_nets = {}

    def boxes(instance, pin):
        master = released.netlist.cells[instance][0]
        return [("Metal1", tuple(round(value * units) for value in placed_box(box, places[instance], tie_sizes[master], units)))
                for box in tie_shapes[master].get(pin, [])]

    for name, first, after in eco_metal_def.entries(lines, index["NETS"], index["END NETS"]):
        if not (name.startswith("spare_") and "_tie_" in name):
            continue
        text = "".join(lines[first:after])
        _, _, _, layer_widths, routes = eco_metal_def.net_parts(text, widths, rules)
        pieces = eco_metal_def.read_routes(name, routes, widths, layer_widths)
        pins = re.findall(r"\( (\S+) (\S+) \)", text.partition("+")[0])
        tie_nets[name] = (pieces, pins)

        for instance, pin in pins:
            if not SPARE.match(instance):
                continue
            others = [shape for other in pins if other != (instance, pin) for shape in boxes(*other)]
            if eco_metal_def.trim(name, pieces, boxes(instance, pin), others) is None:
                tied.add(instance)
    report.append(f"spare cells whose tie wire cannot be cut back from an input: {len(tied)}")
    for group in groups:
        for kind in groups[group]:
            groups[group][kind] = [instance for instance in groups[group][kind] if instance not in tied]
    if avoided:
        report.append(f"spare cells avoided: {len(avoided)}")
    anchors = [places[name] for name, _ in changed]
    centre = (sum(place[0] for place in anchors) // len(anchors), sum(place[1] for place in anchors) // len(anchors))
    ordered = sorted(groups, key=lambda group: (abs(group_place[group][0] - centre[0]) + abs(group_place[group][1] - centre[1]), group))
    if args.groups:
        ordered = [group for group in args.groups if group in groups]

    # fewest gates, from as few groups as serve, nearest first
    while True:
        choice = choose(ordered, groups, hemmed, alternatives)
        if choice is None:
            sys.exit("eco_metal: the spare cells cannot hold the patch")
        # The cells of the patch must leave their tie nets together, each net cut back at once.
        _, _, combination, pool, _ = choice
        chosen = defaultdict(int)
        cut_pins = set()
        for implementation in combination:
            for kind, connections in implementation:
                cut_pins |= {(pool[kind][chosen[kind]], pin) for pin in connections}
                chosen[kind] += 1
        clash = None
        for name, (pieces, pins) in tie_nets.items():
            mine = [pin for pin in pins if pin in cut_pins]
            if len({pin[0] for pin in mine}) < 2:
                continue
            cut = [shape for pin in mine for shape in boxes(*pin)]
            others = [shape for other in pins if other not in mine for shape in boxes(*other)]
            if eco_metal_def.trim(name, pieces, cut, others) is None:
                clash = sorted({pin[0] for pin in mine})[-1]
                break
        if clash is None:
            break
        report.append(f"  {clash} left out: its tie net cannot be cut back from it and another cell of the patch")
        for group in groups:
            for kind in groups[group]:
                groups[group][kind] = [instance for instance in groups[group][kind] if instance != clash]
    _, nodes, combination, pool, count = choice
    report.append(f"spare groups used: {', '.join(ordered[:count])} ({len(alternatives)} ways to write the logic)")
    for output, function, a, b in nodes:
        report.append(f"  {output} = {function}({a}, {b})")

    # connections
    lines = ["# generated by scripts/eco_metal.py"]
    taken = defaultdict(int)
    used = []
    freed = defaultdict(list)
    net_count = 0
    for (output, function, a, b), implementation in zip(nodes, combination):
        made = []
        for position, (kind, pins) in enumerate(implementation):
            instance = pool[kind][taken[kind]]
            taken[kind] += 1
            last = position == len(implementation) - 1
            if last:
                net = output
            else:
                net_count += 1
                net = f"{output}_{net_count}"
            lines.append(f"net {{{net}}}")
            cell_pins = released.netlist.cells[instance][1]
            for pin, source in sorted(pins.items()):
                signal = {"a": a, "b": b}.get(source) or made[int(source[1:])]
                lines.append(f"disconnect {{{instance}}} {pin} {{{cell_pins[pin]}}}")
                lines.append(f"connect {{{instance}}} {pin} {{{signal}}}")
            lines.append(f"connect {{{instance}}} {OUTPUT_PIN[kind]} {{{net}}}")
            made.append(net)
            for pin in list(pins) + [OUTPUT_PIN[kind]]:
                if access.get((instance, pin)) == ["?"]:
                    sys.exit(f"eco_metal: no access point found on {instance}/{pin}")
            # Every net whose Metal2 crosses the cell, or passes within a micron of it, may be moved.
            master = released.netlist.cells[instance][0]
            x1, y1, x2, y2 = placed_box((0, 0) + sizes[master], places[instance], sizes[master], units)
            for box, net in obstacles:
                if box[0] < x2 + FREE_REACH and x1 - FREE_REACH < box[2] and box[1] < y2 + FREE_REACH and y1 - FREE_REACH < box[3] \
                        and instance not in freed[net]:
                    freed[net].append(instance)
            used.append((instance, kind, released.netlist.cells[instance][0]))
    for key in changed:
        name, pin = key
        lines.append(f"disconnect {{{name}}} {pin} {{{olds[key]}}}")
        lines.append(f"connect {{{name}}} {pin} {{{outputs[key]}}}")

    # clock sinks of the previous ECO that hang far from their leaf
    previous_places, _, _ = read_def_places(args.previous_def)
    leaves = defaultdict(list)
    for instance, (master, pins) in released.netlist.cells.items():
        net = pins.get("CLK")
        if net and net.startswith("clknet_leaf") and library.get(master, {}).get("sequential"):
            leaves[net].append(instance)

    def branch(net):
        """Clock gates and inversions between a leaf and its root."""
        gates = []
        inversions = 0
        seen = set()
        while net in released.driver and net not in seen:
            seen.add(net)
            instance, _ = released.driver[net]
            master, pins = released.netlist.cells[instance]
            if CLOCK_BUFFERS.match(master):
                inversions += master.startswith("sg13g2_inv")
                net = pins["A"]
            else:
                gates.append(instance)
                net = pins.get("CLK", pins.get("A"))
        return tuple(gates), inversions % 2, net

    def distance(instance, net):
        driver = places[released.driver[net][0]]
        place = places[instance]
        return (abs(driver[0] - place[0]) + abs(driver[1] - place[1])) / units

    moves = 0
    for net, sinks in sorted(leaves.items()):
        for sink in sorted(sinks):
            if sink in previous_places or sink.startswith("spare_"):
                continue
            reach = distance(sink, net)
            if reach <= args.clock_reach:
                continue
            home = branch(net)
            options = sorted((distance(sink, other), other) for other in leaves
                             if other != net and len(leaves[other]) < args.clock_fanout and branch(other) == home)
            if not options or options[0][0] >= reach / 2:
                report.append(f"clock {sink}: {reach:.1f} um from {net}, no leaf of its branch nearer by half")
                continue
            target = options[0][1]
            leaves[target].append(sink)
            lines.append(f"disconnect {{{sink}}} CLK {{{net}}}")
            lines.append(f"connect {{{sink}}} CLK {{{target}}}")
            report.append(f"clock {sink}: {net} at {reach:.1f} um to {target} at {options[0][0]:.1f} um, "
                          f"{len(leaves[target])} sinks there")
            moves += 1

    open(args.patch, "w").write("\n".join(lines) + "\n")
    with open(args.freed, "w") as stream:
        stream.write("# generated by scripts/eco_metal.py: nets whose Metal2 crosses a spare cell of the patch\n")
        for net, pins in sorted(freed.items()):
            stream.write(f"{net} {' '.join(pins)}\n")
            report.append(f"freed {net}: it crosses {', '.join(pins)}")
    report.append(f"patch: {len(used)} spare cells, {len(changed)} register inputs, {moves} clock sinks moved, "
                  f"{len(freed)} nets freed from spare pins")
    by_kind = defaultdict(int)
    for instance, kind, master in used:
        by_kind[master] += 1
        report.append(f"  spare {instance} ({master})")
    report.append("spares used: " + ", ".join(f"{master} {count}" for master, count in sorted(by_kind.items())))
    report.extend(f"  changed {name}/{pin}" for name, pin in changed)
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
