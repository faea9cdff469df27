#!/usr/bin/env python3
"""Functional ECO patch: the cells and connections that make a routed netlist follow new RTL.

The new RTL's synthesized netlist is compared with the routed netlist register by register.
Registers, memory outputs and input ports are matched by name, and every net of both netlists
gets a signature from bit-parallel random simulation over those shared points. A register or
output whose input signature differs, or which is new, gets the fan-in cone of the synthesized
netlist, copied back to the first nets that the routed netlist already has with the same function
on the same support.
"""

import argparse
import fnmatch
import hashlib
import math
import sys
from collections import defaultdict

from eco_netlist import compile_function, read_def_places, read_lef_outputs, read_liberty_functions, read_verilog

WIDTH = 4096
MASK = (1 << WIDTH) - 1
MINIMUM_ONES = 48
SCAN_FLOP = "sg13g2_sdfrbpq_1"
SCAN_FLOP_OF = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}
CLOCK_FANOUT_LIMIT = 6
FANOUT_LIMIT = 8
FANOUT_BUFFER = "sg13g2_buf_2"
CLOCK_NEW_SINKS = 2


def pattern(key, seed):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.sha256(f"{seed}:{counter}:{key}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[: WIDTH // 8], "little")


class Model:
    """One netlist with its drivers, loads and net signatures."""

    def __init__(self, netlist, library, seed):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            for pin, net in pins.items():
                if cell is not None and pin in cell["outputs"]:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.seed = seed
        self.signature = {}
        self.support = {}
        self.evaluate()

    def is_boundary(self, instance):
        master = self.netlist.cells[instance][0]
        cell = self.library.get(master)
        return cell is None or cell["sequential"] or any(function is None for function in cell["outputs"].values())

    def boundary_key(self, instance, pin):
        master = self.netlist.cells[instance][0]
        if pin.endswith("_N") and pin[:-2] in self.library.get(master, {"outputs": {}})["outputs"]:
            return f"{instance}/{pin[:-2]}", True
        return f"{instance}/{pin}", False

    def evaluate(self):
        for port in self.netlist.inputs:
            self.signature[port] = pattern(f"port:{port}", self.seed)
        functions = {}
        for net in list(self.driver):
            if net in self.signature:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in self.signature:
                    stack.pop()
                    continue
                if current not in self.driver:
                    self.signature[current] = 0
                    stack.pop()
                    continue
                instance, pin = self.driver[current]
                master, pins = self.netlist.cells[instance]
                if self.is_boundary(instance):
                    key, inverted = self.boundary_key(instance, pin)
                    value = pattern(key, self.seed)
                    self.signature[current] = (~value & MASK) if inverted else value
                    stack.pop()
                    continue
                cell = self.library[master]
                missing = [pins[name] for name in cell["inputs"] if name in pins and pins[name] not in self.signature]
                if missing:
                    stack.extend(missing)
                    continue
                key = (master, pin)
                if key not in functions:
                    functions[key] = eval(f"lambda v, MASK: ({compile_function(cell['outputs'][pin])}) & MASK")
                values = {name: self.signature.get(pins.get(name), 0) for name in cell["inputs"]}
                self.signature[current] = functions[key](values, MASK)
                stack.pop()

    def cone_support(self, net, limit=4000):
        """Boundary keys that a net depends on, or None when the cone is larger than the limit."""
        if net in self.support:
            return self.support[net]
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > limit:
                return None
            if current in self.netlist.inputs:
                found.add(f"port:{current}")
                continue
            if current not in self.driver:
                continue
            instance, pin = self.driver[current]
            if self.is_boundary(instance):
                found.add(self.boundary_key(instance, pin)[0])
                continue
            master, pins = self.netlist.cells[instance]
            stack.extend(pins[name] for name in self.library[master]["inputs"] if name in pins)
        self.support[net] = frozenset(found)
        return self.support[net]


def balanced(value):
    ones = bin(value).count("1")
    return MINIMUM_ONES <= ones <= WIDTH - MINIMUM_ONES


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True, help="routed netlist of the frozen layout")
    parser.add_argument("--released-def", required=True, help="routed DEF of the frozen layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-lef", action="append", default=[], help="LEF of a macro, for its output pins")
    parser.add_argument("--inserted-outputs", default="scan_out*", help="outputs that only the layout drives")
    parser.add_argument("--seed", default="eco")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--patch", required=True, help="patch file for the layout stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = {}
    for path in args.liberty:
        library.update(read_liberty_functions(path))
    for path in args.macro_lef:
        for macro, outputs in read_lef_outputs(path).items():
            library[macro] = {"inputs": [], "outputs": {pin: None for pin in outputs}, "sequential": True, "area": 0.0}
    released = Model(read_verilog(args.released), library, args.seed)
    new = Model(read_verilog(args.new), library, args.seed)
    places, units, _ = read_def_places(args.released_def)
    report = []

    # registers and outputs whose next state differs
    registers_new = {name for name in new.netlist.cells if new.is_boundary(name)
                     and library.get(new.netlist.cells[name][0], {}).get("sequential")}
    changed = []
    added = []
    for name in sorted(registers_new):
        master, pins = new.netlist.cells[name]
        if name not in released.netlist.cells:
            added.append(name)
            continue
        released_pins = released.netlist.cells[name][1]
        for pin in library[master]["inputs"]:
            if pin == "CLK" or pin not in pins:
                continue
            if new.signature.get(pins[pin]) != released.signature.get(released_pins.get(pin)):
                changed.append((name, pin))
    outputs_changed = [port for port in new.netlist.outputs
                       if not fnmatch.fnmatch(port, args.inserted_outputs)
                       and new.signature.get(port) != released.signature.get(port)]
    registers_released = {name for name in released.netlist.cells
                          if library.get(released.netlist.cells[name][0], {}).get("sequential")}
    removed = sorted(name for name in registers_released - registers_new
                     if released.netlist.cells[name][0].startswith(("sg13g2_sdf", "sg13g2_df")))
    report.append(f"registers: {len(added)} new, {len(changed)} inputs changed, {len(removed)} not in the new netlist")
    report.append(f"outputs changed: {len(outputs_changed)}")
    if outputs_changed:
        report.extend(f"  output {port}" for port in outputs_changed)
    if removed:
        report.extend(f"  only in the routed netlist: {name}" for name in removed[:20])

    # released nets by signature, for reuse
    by_signature = defaultdict(list)
    for net, value in released.signature.items():
        if net in released.driver or net in released.netlist.inputs:
            if balanced(value):
                by_signature[value].append(net)

    def location(instance):
        place = places.get(instance)
        return None if place is None else (place[0], place[1])

    # copy cones
    cells = {}
    nets = []
    connections = []
    disconnections = []
    mapped = {}
    reused = []
    counter = {"cell": 0, "net": 0}

    def new_net():
        counter["net"] += 1
        name = f"{args.prefix}net_{counter['net']}"
        nets.append(name)
        return name

    def new_cell(master, original):
        counter["cell"] += 1
        name = f"{args.prefix}cell_{counter['cell']}"
        cells[name] = {"master": master, "pins": {}, "original": original}
        return name

    def realize(net, anchor):
        """A net of the routed design that carries the new netlist's net."""
        if net in mapped:
            return mapped[net]
        if net in new.netlist.inputs:
            mapped[net] = net
            return net
        instance, pin = new.driver[net]
        if new.is_boundary(instance):
            if instance in released.netlist.cells and instance not in added:
                released_net = released.netlist.cells[instance][1].get(pin)
                if released_net is None:
                    sys.exit(f"eco_patch: {instance}/{pin} is not connected in the routed netlist")
                mapped[net] = released_net
                return released_net
            if instance not in added:
                sys.exit(f"eco_patch: {instance} drives {net} and is neither new nor in the routed netlist")
            mapped[net] = flop_output[instance]
            return mapped[net]
        value = new.signature[net]
        if balanced(value) and value in by_signature:
            support = new.cone_support(net)
            candidates = [candidate for candidate in by_signature[value]
                          if support is not None and released.cone_support(candidate) == support]
            if candidates:
                def distance(candidate):
                    driver = released.driver.get(candidate)
                    place = location(driver[0]) if driver else None
                    if place is None or anchor is None:
                        return math.inf
                    return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
                choice = min(candidates, key=lambda candidate: (distance(candidate), candidate))
                mapped[net] = choice
                reused.append((net, choice))
                return choice
        master, pins = new.netlist.cells[instance]
        cell = new_cell(master, instance)
        output = new_net()
        mapped[net] = output
        cells[cell]["pins"][pin] = output
        for input_pin in library[master]["inputs"]:
            if input_pin in pins:
                cells[cell]["pins"][input_pin] = realize(pins[input_pin], anchor)
        return output

    # new registers become scan flops of the same drive
    flop_output = {}
    flop_cells = {}
    for name in added:
        master = new.netlist.cells[name][0]
        if master not in SCAN_FLOP_OF:
            sys.exit(f"eco_patch: new register {name} is a {master}, which has no scan twin here")
        flop_cells[name] = name
        cells[name] = {"master": SCAN_FLOP_OF[master], "pins": {}, "original": name}
        flop_output[name] = new_net()
        cells[name]["pins"]["Q"] = flop_output[name]

    def anchor_of(name):
        """Place of a register: its own, or that of the registers its inputs come from."""
        if location(name) is not None:
            return location(name)
        points = []
        master, pins = new.netlist.cells[name]
        for pin in ("D", "RESET_B"):
            for key in new.cone_support(pins[pin]) or ():
                instance = key.split("/")[0]
                if location(instance) is not None:
                    points.append(location(instance))
        if not points:
            return None
        return (sorted(x for x, _ in points)[len(points) // 2], sorted(y for _, y in points)[len(points) // 2])

    for name in added:
        master, pins = new.netlist.cells[name]
        anchor = anchor_of(name)
        for pin in ("D", "RESET_B"):
            cells[name]["pins"][pin] = realize(pins[pin], anchor)
    for name, pin in changed:
        master, pins = new.netlist.cells[name]
        net = realize(pins[pin], location(name))
        connections.append((name, pin, net))
        disconnections.append((name, pin, released.netlist.cells[name][1].get(pin)))
    for port in outputs_changed:
        sys.exit(f"eco_patch: output {port} changed; outputs are driven through registers here")

    # A routed net that the patch loads past the fanout limit hands its new loads to a buffer.
    new_loads = defaultdict(list)
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if pin in library[cell["master"]]["inputs"] and net not in nets:
                new_loads[net].append((name, pin))
    for net, loads in sorted(new_loads.items()):
        kept = [load for load in released.loads.get(net, []) if load not in {(name, pin) for name, pin, _ in disconnections}]
        if len(kept) + len(loads) <= FANOUT_LIMIT:
            continue
        buffer = new_cell(FANOUT_BUFFER, None)
        output = new_net()
        cells[buffer]["pins"]["A"] = net
        cells[buffer]["pins"]["X"] = output
        for name, pin in loads:
            cells[name]["pins"][pin] = output
        report.append(f"fanout: {net} keeps {len(kept)} loads, {len(loads)} new ones move behind {buffer}")

    # constants: one tie cell for each pin, as the layout has them
    for name in list(cells):
        for pin, net in list(cells[name]["pins"].items()):
            source = next((new_net_name for new_net_name, mapped_net in mapped.items() if mapped_net == net), None)
            if source is None or source not in new.driver:
                continue
            driver_master = new.netlist.cells[new.driver[source][0]][0]
            if driver_master in ("sg13g2_tiehi", "sg13g2_tielo") and pin in library[cells[name]["master"]]["inputs"]:
                tie = new_cell(driver_master, new.driver[source][0])
                tie_net = new_net()
                cells[tie]["pins"]["L_HI" if driver_master == "sg13g2_tiehi" else "L_LO"] = tie_net
                cells[name]["pins"][pin] = tie_net
    unused = []
    for name, cell in list(cells.items()):
        outputs = [net for pin, net in cell["pins"].items() if pin in library[cell["master"]]["outputs"]]
        if outputs and cell["master"] in ("sg13g2_tiehi", "sg13g2_tielo"):
            loads = sum(1 for other in cells.values() for pin, net in other["pins"].items()
                        if net == outputs[0] and pin not in library[other["master"]]["outputs"])
            if loads == 0:
                unused.append(name)
    for name in unused:
        del cells[name]
    used_nets = {net for cell in cells.values() for net in cell["pins"].values()} | {net for _, _, net in connections}
    nets = [net for net in nets if net in used_nets]

    # places: each new cell at the middle of what it connects to, settled over a few rounds
    position = {}
    net_points = defaultdict(list)
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            net_points[net].append(name)
    for net in net_points:
        for instance, pin in released.loads.get(net, []) + ([released.driver[net]] if net in released.driver else []):
            if location(instance) is not None:
                net_points[net].append(location(instance))
    for name, pin, net in connections:
        if location(name) is not None:
            net_points[net].append(location(name))
    for name in cells:
        position[name] = anchor_of(cells[name]["original"]) if cells[name]["original"] in added else None
    for _ in range(20):
        for name, cell in cells.items():
            points = []
            for pin, net in cell["pins"].items():
                if pin in ("CLK", "SCD", "SCE"):
                    continue
                for point in net_points[net]:
                    if isinstance(point, tuple):
                        points.append(point)
                    elif point != name and position.get(point) is not None:
                        points.append(position[point])
            if points:
                position[name] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
    for name in cells:
        if position.get(name) is None:
            sys.exit(f"eco_patch: no place found for {name}")

    # clock: the nearest leaf of the clock tree with room for another sink
    clock_leaves = defaultdict(list)
    for instance, (master, pins) in released.netlist.cells.items():
        net = pins.get("CLK")
        if net and library.get(master, {}).get("sequential") and master.startswith("sg13g2_sdf"):
            clock_leaves[net].append(instance)
    taken = defaultdict(int)
    for name in added:
        master, pins = new.netlist.cells[name]
        domain = pins["CLK"]
        anchor = position[name]
        best = None
        for net, sinks in clock_leaves.items():
            driver = released.driver.get(net)
            if driver is None or len(sinks) + taken[net] >= CLOCK_FANOUT_LIMIT or taken[net] >= CLOCK_NEW_SINKS:
                continue
            if not net.startswith(f"clknet_leaf") or not net.endswith(f"_{domain}"):
                continue
            place = location(driver[0])
            distance = abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
            if best is None or distance < best[0]:
                best = (distance, net)
        if best is None:
            sys.exit(f"eco_patch: no clock leaf of {domain} with room for {name}")
        taken[best[1]] += 1
        cells[name]["pins"]["CLK"] = best[1]
        report.append(f"clock {name}: {best[1]}, {best[0] / units:.1f} um from its buffer")

    # scan: new registers go into the shortest chain, after its register nearest to them
    scan_next = {}
    for instance, (master, pins) in released.netlist.cells.items():
        if master.startswith("sg13g2_sdf") and "SCD" in pins:
            scan_next.setdefault(pins["SCD"], []).append(instance)
    def next_in_chain(net):
        """The scan flop or lockup latch that a chain net reaches, through buffers."""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in released.loads.get(current, []):
                master = released.netlist.cells[instance][0]
                if (master.startswith("sg13g2_sdf") and pin == "SCD") or (master == "sg13g2_dllrq_1" and pin == "D"):
                    return instance
                cell = library.get(master)
                if cell and not cell["sequential"] and len(cell["inputs"]) == 1:
                    stack.extend(net for pin_name, net in released.netlist.cells[instance][1].items()
                                 if pin_name in cell["outputs"])
        return None

    chains = []
    for port in sorted(released.netlist.inputs):
        if port.startswith("scan_in"):
            chain = []
            follower = next_in_chain(port)
            while follower is not None and len(chain) < 100000:
                chain.append(follower)
                follower = next_in_chain(released.netlist.cells[follower][1]["Q"])
            chains.append((port, chain))
    if not chains:
        sys.exit("eco_patch: no scan chain found in the routed netlist")
    report.append("scan chains: " + ", ".join(f"{port} {len(chain)}" for port, chain in chains))
    if added:
        port, chain = min(chains, key=lambda item: (len(item[1]), item[0]))
        domain_of_added = {new.netlist.cells[name][1]["CLK"] for name in added}
        if domain_of_added != {"clk"}:
            sys.exit(f"eco_patch: new registers on {domain_of_added}; only clk registers are stitched here")
        anchor = position[added[0]]
        candidates = [index for index, instance in enumerate(chain[:-1])
                      if released.netlist.cells[instance][1].get("CLK", "").endswith("_clk")
                      and released.netlist.cells[chain[index + 1]][1].get("CLK", "").endswith("_clk")
                      and released.netlist.cells[instance][0].startswith("sg13g2_sdf")
                      and released.netlist.cells[chain[index + 1]][0].startswith("sg13g2_sdf")
                      and location(instance) is not None]
        index = min(candidates, key=lambda index: (abs(location(chain[index])[0] - anchor[0])
                                                   + abs(location(chain[index])[1] - anchor[1]), index))
        before = chain[index]
        after = chain[index + 1]
        order = sorted(added, key=lambda name: (position[name][0], position[name][1], name))
        previous = released.netlist.cells[before][1]["Q"]
        enables = defaultdict(int)
        enable_places = {}
        for instance, (master, pins) in released.netlist.cells.items():
            if master.startswith("sg13g2_sdf") and location(instance) is not None:
                enables[pins["SCE"]] += 1
                enable_places.setdefault(pins["SCE"], []).append(location(instance))
        for name in order:
            cells[name]["pins"]["SCD"] = previous
            # scan enable from the nearest register whose enable net has room
            enable = min((net for net in enable_places if enables[net] < FANOUT_LIMIT),
                         key=lambda net: (min(abs(x - position[name][0]) + abs(y - position[name][1])
                                              for x, y in enable_places[net]), net))
            enables[enable] += 1
            cells[name]["pins"]["SCE"] = enable
            previous = cells[name]["pins"]["Q"]
        connections.append((after, "SCD", previous))
        disconnections.append((after, "SCD", released.netlist.cells[after][1]["SCD"]))
        report.append(f"scan: {len(order)} registers into the chain of {port} between {before} and {after}, "
                      f"{len(chain)} to {len(chain) + len(order)} flops")

    # the patch, for the layout stage
    with open(args.patch, "w") as stream:
        stream.write("# generated by scripts/eco_patch.py\n")
        for net in nets:
            stream.write(f"net {net}\n")
        for name, cell in cells.items():
            x, y = position[name]
            stream.write(f"cell {{{name}}} {cell['master']} {x / units:.3f} {y / units:.3f}\n")
        for name, cell in cells.items():
            for pin, net in sorted(cell["pins"].items()):
                stream.write(f"connect {{{name}}} {pin} {{{net}}}\n")
        for name, pin, net in disconnections:
            stream.write(f"disconnect {{{name}}} {pin} {{{net}}}\n")
        for name, pin, net in connections:
            stream.write(f"connect {{{name}}} {pin} {{{net}}}\n")

    masters = defaultdict(int)
    for cell in cells.values():
        masters[cell["master"]] += 1
    report.append(f"patch: {len(cells)} cells, {len(nets)} nets, {len(connections)} pins of routed cells reconnected, "
                  f"{len(reused)} nets of the routed design reused")
    report.append("cells: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    report.extend(f"  new register {name}" for name in added)
    report.extend(f"  changed {name}/{pin}" for name, pin in changed)
    report.extend(f"  reused {net} as {choice}" for net, choice in reused)
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report[:8]))


if __name__ == "__main__":
    main()
