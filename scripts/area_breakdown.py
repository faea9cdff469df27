#!/usr/bin/env python3
"""Cells and area of a flat gate-level netlist by unit, lane stage and cell class,
and what a placed or routed DEF adds to that netlist."""

import argparse
import re
from bisect import bisect_right
import sys
from collections import Counter, defaultdict


class BreakdownError(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{};]|[^{};"]+')


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = text.replace("\\\n", " ")
        stack = []
        cell = None
        statement = ""
        for token in LIBERTY_TOKEN.findall(text):
            if token == "{":
                opened = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*$", statement)
                kind, name = (opened.group(1), opened.group(2).strip()) if opened else (statement.strip(), "")
                if kind == "cell" and len(stack) == 1:
                    cell = {"area": None, "pins": {}, "kind": "logic"}
                    cells[name] = cell
                elif cell is not None and kind in ("pin", "bus", "bundle") and stack[-1][0] == "cell":
                    cell["pins"][name] = None
                elif cell is not None and kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                    if cell["kind"] == "logic":
                        cell["kind"] = "register"
                elif cell is not None and kind == "memory":
                    cell["kind"] = "memory"
                stack.append((kind, name))
                statement = ""
            elif token == ";":
                attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\"]*)\"?\s*$", statement)
                if cell is not None and attribute and stack:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if key == "area" and stack[-1][0] == "cell":
                        cell["area"] = float(value)
                    elif key == "direction" and stack[-1][0] in ("pin", "bus", "bundle") \
                            and len(stack) >= 2 and stack[-2][0] == "cell":
                        cell["pins"][stack[-1][1]] = value
                    elif key == "clock_gating_integrated_cell" and stack[-1][0] == "cell":
                        cell["kind"] = "clock_gate"
                statement = ""
            elif token == "}":
                if not stack:
                    raise BreakdownError(f"{path}: unbalanced braces")
                kind, _name = stack.pop()
                if kind == "cell":
                    cell = None
                statement = ""
            else:
                statement += token
        if stack:
            raise BreakdownError(f"{path}: unbalanced braces")
    for name, cell in cells.items():
        if cell["area"] is None:
            raise BreakdownError(f"liberty cell {name} has no area")
    if not cells:
        raise BreakdownError("no cells read from the liberty files")
    return cells


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not sizes:
        raise BreakdownError("no macro sizes read from the LEF files")
    return sizes


# netlist

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def clean_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_terms(text):
    terms = []
    position = 0
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            return None
        text = text[1:-1]
    while position < len(text):
        while position < len(text) and text[position] in " ,\t":
            position += 1
        if position >= len(text):
            break
        if text[position] == "\\":
            end = text.find(" ", position)
            if end < 0:
                end = len(text)
            terms.append(text[position:end])
            position = end
            continue
        match = re.compile(r"[A-Za-z_][\w$]*(\s*\[\d+(?::\d+)?\])?|\d*'[bhdBHD][0-9a-fA-FxXzZ_]+").match(text, position)
        if not match:
            return None
        terms.append(match.group(0))
        position = match.end()
    return terms


class Netlist:
    def __init__(self):
        self.module = None
        self.vectors = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = {}

    def bits(self, term):
        term = term.strip()
        if re.match(r"\d*'", term):
            return []
        if term.startswith("\\"):
            return [clean_name(term)]
        ranged = re.match(r"([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]$", term)
        if ranged:
            base, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
            step = -1 if high >= low else 1
            return [f"{base}[{index}]" for index in range(high, low + step, step)]
        if term in self.vectors:
            high, low = self.vectors[term]
            step = -1 if high >= low else 1
            return [f"{term}[{index}]" for index in range(high, low + step, step)]
        return [re.sub(r"\s+", "", term)]


def read_netlist(path):
    netlist = Netlist()
    declaration = re.compile(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*);$")
    instance_start = re.compile(rf"([A-Za-z_][\w$]*)\s+({IDENTIFIER})\s*\($")
    connection = re.compile(r"\.([A-Za-z_][\w$]*)\s*\((.*)\)\s*,?$")
    assign = re.compile(r"assign\s+(.+?)\s*=\s*(.+?)\s*;$")
    state = "outside"
    pending = ""
    current = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("//") or (line.startswith("/*") and line.endswith("*/")):
                continue
            where = f"{path}:{number}"
            if state == "outside":
                if line.startswith("module "):
                    if netlist.module is not None:
                        raise BreakdownError(f"{where}: second module, only a flat netlist is read")
                    netlist.module = line.split()[1].split("(")[0]
                    state = "header" if not line.endswith(");") else "body"
                    continue
                raise BreakdownError(f"{where}: unparsed line: {line[:120]}")
            if state == "header":
                if line.endswith(");"):
                    state = "body"
                continue
            if state == "instance":
                if line == ");":
                    netlist.instances[current[1]] = (current[0], current[2])
                    current = None
                    state = "body"
                    continue
                pending = (pending + " " + line).strip() if pending else line
                match = connection.match(pending)
                if not match:
                    if pending.count("(") > pending.count(")") or pending.count("{") > pending.count("}"):
                        continue
                    raise BreakdownError(f"{where}: unparsed connection: {pending[:120]}")
                terms = split_terms(match.group(2))
                if terms is None:
                    raise BreakdownError(f"{where}: unparsed connection: {pending[:120]}")
                bits = []
                for term in terms:
                    bits.extend(netlist.bits(term))
                current[2][match.group(1)] = bits
                pending = ""
                continue
            if pending:
                line = pending + " " + line
                pending = ""
            if line == "endmodule":
                state = "outside"
                continue
            match = declaration.match(line)
            if match:
                names = [clean_name(name) for name in match.group(4).split(",") if name.strip()]
                if match.group(2) is not None:
                    for name in names:
                        netlist.vectors[name] = (int(match.group(2)), int(match.group(3)))
                for name in names:
                    if match.group(1) in ("input", "output", "inout"):
                        target = netlist.inputs if match.group(1) == "input" else netlist.outputs
                        target.update(netlist.bits(name) if match.group(2) is not None else [name])
                continue
            if re.match(r"(input|output|inout|wire)\b", line) and not line.endswith(";"):
                pending = line
                continue
            match = assign.match(line)
            if match:
                left = [bit for term in split_terms(match.group(1)) or [] for bit in netlist.bits(term)]
                right = [bit for term in split_terms(match.group(2)) or [] for bit in netlist.bits(term)]
                if not left or len(left) != len(right):
                    raise BreakdownError(f"{where}: unparsed assign: {line[:120]}")
                for target, source in zip(left, right):
                    netlist.aliases[target] = source
                continue
            match = instance_start.match(line)
            if match:
                current = (match.group(1), clean_name(match.group(2)), {})
                state = "instance"
                continue
            raise BreakdownError(f"{where}: unparsed line: {line[:120]}")
    if state != "outside" or netlist.module is None:
        raise BreakdownError(f"{path}: netlist ends inside a module or holds none")
    if not netlist.instances:
        raise BreakdownError(f"{path}: no cells")
    return netlist


# grouping

LANE_STAGES = [
    ("cycle and control", r"cycle_q"),
    ("window copies", r"(move_q|claim_q|cluster_q|quadrant_q|slot_valid_q|weighted_norm_q|signature_nonzero_q|u_norm_copy_gate)(?!\w)"),
    ("read and slice", r"(read_data_q|rotated_slice_q|current_slice_q|u_read_gate|u_current_slice_gate)(?!\w)"),
    ("stage1 centroid", r"(stage1_\w+|u_stage1_gate)(?!\w)"),
    ("write-back buffer", r"(g_buffer\[\d+\]|write_data_q|u_write_data_gate)(?!\w)"),
    ("stage2", r"(stage2_\w+|u_stage2_gate)(?!\w)"),
    ("stage3", r"(stage3_\w+|u_stage3_gate|u_threshold_operand_gate)(?!\w)"),
    ("stage4", r"(stage4_\w+|second_pass_q|u_stage4_gate|u_square_gate)(?!\w)"),
    ("stage5", r"(stage5_\w+|u_stage5_gate)(?!\w)"),
    ("stage6", r"(stage6_\w+|u_stage6_gate)(?!\w)"),
    ("stage7", r"(stage7_\w+|u_stage7_gate)(?!\w)"),
    ("stage8", r"(stage8_\w+|u_stage8_gate)(?!\w)"),
    ("stage9", r"(stage9_\w+|u_stage9_gate)(?!\w)"),
    ("stage10", r"(stage10_\w+|u_stage10_gate)(?!\w)"),
    ("memory port", r"u_centroid_sram\b"),
]
STAGE_ORDER = [name for name, _ in LANE_STAGES] + ["unmatched", "outputs"]
LANE_PREFIX = r"u_cluster\.(g_lane\[\d+\])\.u_lane\."


def lane_stage(local):
    for name, pattern in LANE_STAGES:
        if re.match(pattern, local):
            return name
    return "unmatched"


def unit_of(path, lane_prefix, single_lane):
    if single_lane:
        return "lane", lane_stage(path)
    match = re.match(lane_prefix, path)
    if match:
        return "u_cluster." + match.group(1), lane_stage(path[match.end():])
    parts = re.findall(r"(?:[^.\[]|\[[^\]]*\])+", path)
    if len(parts) < 2:
        return "top", ""
    if re.search(r"_reset(\[\d+\])?$", parts[0]):
        return "reset synchronizers", ""
    if parts[0] == "u_cluster" and len(parts) > 2:
        return "u_cluster." + parts[1], ""
    return parts[0], ""


CLASSES = ["registers", "clock gates", "inverters and buffers", "muxes and AOI/OAI",
           "adders and xor/xnor", "other logic", "memories"]


def cell_class(master, kind):
    short = re.sub(r"^sg13g2_", "", master)
    if kind == "register":
        return "registers"
    if kind == "clock_gate":
        return "clock gates"
    if kind == "memory":
        return "memories"
    if re.match(r"(inv|buf|dlygate|ebufn|einvn)", short):
        return "inverters and buffers"
    if re.match(r"(mux|a\d+oi?|o\d+ai?)_", short):
        return "muxes and AOI/OAI"
    if re.match(r"(fa|ha|xor|xnor)", short):
        return "adders and xor/xnor"
    return "other logic"


# attribution

def attribute(netlist, library, lane_prefix, single_lane):
    unknown = sorted({master for master, _pins in netlist.instances.values() if master not in library})
    if unknown:
        raise BreakdownError("unknown cell masters: " + ", ".join(unknown[:10]))

    def resolve(net):
        seen = 0
        while net in netlist.aliases and seen < 100:
            net = netlist.aliases[net]
            seen += 1
        return net

    names = sorted(netlist.instances)
    kinds = {}
    drivers = {}
    loads = defaultdict(list)
    for name in names:
        master, pins = netlist.instances[name]
        cell = library[master]
        kinds[name] = cell["kind"]
        for pin, bits in pins.items():
            if pin not in cell["pins"]:
                raise BreakdownError(f"cell {name}: pin {pin} is not a pin of {master}")
            direction = cell["pins"][pin]
            for bit in bits:
                bit = resolve(bit)
                if direction == "output":
                    if bit in drivers:
                        raise BreakdownError(f"net {bit} is driven by {drivers[bit]} and {name}")
                    drivers[bit] = name
                elif direction in ("input", "inout"):
                    loads[bit].append(name)
                else:
                    raise BreakdownError(f"{master} pin {pin} has no direction")

    # endpoints: registers and clock gates first, then memories and ports
    endpoint_group = {}
    for name in names:
        if kinds[name] in ("register", "clock_gate", "memory"):
            endpoint_group[name] = unit_of(name, lane_prefix, single_lane)
    first_tier = sorted((group, name) for name, group in endpoint_group.items()
                        if kinds[name] != "memory")
    second_tier = sorted((group, name) for name, group in endpoint_group.items()
                         if kinds[name] == "memory")
    ports = sorted({resolve(bit) for bit in netlist.outputs})
    port_group = ("lane", "outputs") if single_lane else ("outputs", "")
    order = first_tier + second_tier + [(port_group, "port:" + bit) for bit in ports]
    index = {}
    ranges = []
    for position, (group, name) in enumerate(order):
        index[name] = position
        if not ranges or ranges[-1][0] != group:
            ranges.append([group, position, position + 1])
        else:
            ranges[-1][2] = position + 1
    first_mask = (1 << len(first_tier)) - 1
    range_starts = [start for _group, start, _end in ranges]

    combinational = [name for name in names if kinds[name] == "logic"]
    successors = {}
    direct = {}
    for name in combinational:
        master, pins = netlist.instances[name]
        cell = library[master]
        followers = set()
        bits = 0
        for pin, nets in pins.items():
            if cell["pins"][pin] != "output":
                continue
            for net in nets:
                net = resolve(net)
                for load in loads.get(net, ()):
                    if kinds[load] == "logic":
                        followers.add(load)
                    else:
                        bits |= 1 << index[load]
                if "port:" + net in index:
                    bits |= 1 << index["port:" + net]
        successors[name] = followers
        direct[name] = bits

    # reverse topological order over the logic
    pending = {name: len(successors[name]) for name in combinational}
    predecessors = defaultdict(list)
    for name, followers in successors.items():
        for follower in followers:
            predecessors[follower].append(name)
    ready = [name for name, count in pending.items() if count == 0]
    reach = {}
    processed = 0
    counts = {}
    while ready:
        name = ready.pop()
        bits = direct[name]
        for follower in successors[name]:
            bits |= reach[follower]
        reach[name] = bits
        processed += 1
        for before in predecessors[name]:
            pending[before] -= 1
            if pending[before] == 0:
                ready.append(before)
        if bits & first_mask:
            bits &= first_mask
        tally = {}
        while bits:
            low = (bits & -bits).bit_length() - 1
            slot = bisect_right(range_starts, low) - 1
            group, start, end = ranges[slot]
            segment = (bits >> start) & ((1 << (end - start)) - 1)
            tally[group] = segment.bit_count()
            bits &= ~(((1 << (end - start)) - 1) << start)
        counts[name] = tally
    if processed != len(combinational):
        raise BreakdownError(f"{len(combinational) - processed} cells lie on combinational loops")
    return kinds, endpoint_group, counts


def pick(tally, key):
    merged = Counter()
    for group, count in tally.items():
        merged[key(group)] += count
    if not merged:
        return None, False
    best = max(merged.items(), key=lambda item: (item[1], str(item[0])))
    return best[0], len(merged) > 1


# tables

def print_table(title, header, rows, style):
    print()
    if style == "rst":
        print(title)
        print("~" * len(title))
        print()
        texts = [[str(value) for value in row] for row in [header] + rows]
        widths = [max(len(row[column]) for row in texts) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        print(rule)
        print("  ".join(text.ljust(width) for text, width in zip(texts[0], widths)).rstrip())
        print(rule)
        for row in texts[1:]:
            print("  ".join(text.rjust(width) if re.match(r"-?[\d.]+$", text) else text.ljust(width)
                            for text, width in zip(row, widths)).rstrip())
        print(rule)
    else:
        print("# " + title)
        print("\t".join(header))
        for row in rows:
            print("\t".join(str(value) for value in row))


def area_text(value):
    return f"{value:.1f}"


def netlist_report(args, library):
    netlist = read_netlist(args.netlist)
    kinds, endpoint_group, counts = attribute(netlist, library, args.lane_prefix, args.single_lane)
    masters = {name: master for name, (master, _pins) in netlist.instances.items()}

    unit_cells = defaultdict(Counter)
    unit_area = defaultdict(Counter)
    stage_cells = defaultdict(Counter)
    stage_area = defaultdict(Counter)
    stage_bits = defaultdict(Counter)
    class_cells = Counter()
    class_area = Counter()
    shared_units = 0
    unit_shared = Counter()
    stage_shared = Counter()
    shared_stages = 0
    unattributed = 0
    for name, master in masters.items():
        area = library[master]["area"]
        kind = kinds[name]
        category = cell_class(master, kind)
        class_cells[category] += 1
        class_area[category] += area
        if kind == "logic":
            tally = counts[name]
            unit, shared = pick(tally, lambda group: group[0])
            if unit is None:
                unit = "unloaded"
                unattributed += 1
            shared_units += shared
            if shared:
                unit_shared[unit] += 1
            stage = ""
            if unit.startswith("u_cluster.g_lane") or args.single_lane:
                stage, shared = pick({group: count for group, count in tally.items() if group[0] == unit},
                                     lambda group: group[1])
                shared_stages += shared
                if shared:
                    stage_shared[(unit, stage)] += 1
            column = "logic"
        else:
            unit, stage = endpoint_group.get(name, ("top", ""))
            column = {"register": "registers", "clock_gate": "clock gates",
                      "memory": "memories"}[kind]
        unit_cells[unit][column] += 1
        unit_area[unit][column] += area
        if stage:
            stage_cells[(unit, stage)][column] += 1
            stage_area[(unit, stage)][column] += area
            if kind == "register":
                stage_bits[(unit, stage)]["bits"] += 1

    total_cells = sum(class_cells.values())
    total_area = sum(class_area.values())
    if total_cells == 0 or total_area <= 0:
        raise BreakdownError("empty result")
    print(f"netlist {args.netlist}: module {netlist.module}, {total_cells} cells, area {total_area:.1f} um2")

    columns = ["registers", "clock gates", "logic", "memories"]
    rows = []
    for unit in sorted(unit_cells, key=lambda unit: -sum(unit_area[unit].values())):
        cells = unit_cells[unit]
        area = unit_area[unit]
        rows.append([unit] + [cells[column] for column in columns] + [unit_shared[unit], sum(cells.values())]
                    + [area_text(area[column]) for column in columns]
                    + [area_text(sum(area.values())),
                       f"{100 * sum(area.values()) / total_area:.1f}"])
    rows.append(["total"] + [sum(unit_cells[unit][column] for unit in unit_cells) for column in columns]
                + [shared_units, total_cells]
                + [area_text(sum(unit_area[unit][column] for unit in unit_area)) for column in columns]
                + [area_text(total_area), "100.0"])
    print_table("Cells and area by unit",
                ["unit", "registers", "clock gates", "logic", "memories", "shared logic", "cells",
                 "register um2", "gate um2", "logic um2", "memory um2", "area um2", "%"], rows, args.format)
    print(f"\nlogic cells reaching several units: {shared_units}; reaching no register, memory or port: {unattributed}")

    lanes = sorted({unit for unit, _stage in stage_cells})
    if lanes:
        rows = []
        for unit in lanes:
            for stage in STAGE_ORDER:
                key = (unit, stage)
                if key not in stage_cells:
                    continue
                cells = stage_cells[key]
                area = stage_area[key]
                rows.append([unit, stage, stage_bits[key]["bits"], cells["clock gates"], cells["logic"],
                             stage_shared[key], sum(cells.values()), area_text(area["registers"]), area_text(area["clock gates"]),
                             area_text(area["logic"]), area_text(area["memories"]),
                             area_text(sum(area.values()))])
            cells = Counter()
            area = Counter()
            for key in stage_cells:
                if key[0] == unit:
                    cells.update(stage_cells[key])
                    area.update(stage_area[key])
            shared = sum(count for key, count in stage_shared.items() if key[0] == unit)
            rows.append([unit, "lane total", cells["registers"], cells["clock gates"], cells["logic"],
                         shared, sum(cells.values()), area_text(area["registers"]), area_text(area["clock gates"]),
                         area_text(area["logic"]), area_text(area["memories"]), area_text(sum(area.values()))])
        print_table("Cells and area by lane stage",
                    ["lane", "stage", "register bits", "clock gates", "logic cells", "shared logic", "cells",
                     "register um2", "gate um2", "logic um2", "memory um2", "area um2"], rows, args.format)
        print(f"\nlane logic cells reaching several stages: {shared_stages}")

    rows = []
    for category in CLASSES:
        if class_cells[category]:
            rows.append([category, class_cells[category], area_text(class_area[category]),
                         f"{100 * class_area[category] / total_area:.1f}"])
    rows.append(["total", total_cells, area_text(total_area), "100.0"])
    print_table("Cells and area by class", ["class", "cells", "area um2", "%"], rows, args.format)
    if args.masters:
        rows = []
        by_master = Counter(masters.values())
        for master, count in sorted(by_master.items(), key=lambda item: -item[1] * library[item[0]]["area"]):
            rows.append([master, cell_class(master, library[master]["kind"]), count,
                         area_text(count * library[master]["area"])])
        print_table("Cells and area by master", ["master", "class", "cells", "area um2"], rows, args.format)


# layout

def read_def_components(path):
    components = {}
    components_die = None
    scale = 1.0
    inside = False
    statement = ""
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                if line.startswith("DIEAREA"):
                    points = [(float(x) / scale, float(y) / scale)
                              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    if len(points) == 2:
                        (left, bottom), (right, top) = points
                        points = [(left, bottom), (right, bottom), (right, top), (left, top)]
                    components_die = abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1)
                                             in zip(points, points[1:] + points[:1]))) / 2
                if re.match(r"COMPONENTS\s+\d+\s*;", line):
                    inside = True
                    declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                if statement:
                    raise BreakdownError(f"{path}:{number}: unfinished component")
                if len(components) != declared:
                    raise BreakdownError(f"{path}: {len(components)} components read, {declared} declared")
                return components, components_die
            statement = (statement + " " + line).strip()
            if not statement.endswith(";"):
                continue
            match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
            if not match:
                raise BreakdownError(f"{path}:{number}: unparsed component: {statement[:120]}")
            components[match.group(1).replace("\\", "")] = match.group(2)
            statement = ""
    raise BreakdownError(f"{path}: no COMPONENTS section")


LAYOUT_GROUPS = [
    ("fill and decap", None, r"sg13g2_(fill|decap)_"),
    ("antenna diodes", None, r"sg13g2_antenna"),
    ("spare cells", r"(?i).*spare", None),
    ("clock tree", r"(clkbuf|clkload|cts|clk_)", None),
    ("reset trees", r"reset_tree", None),
    ("hold buffers", r"hold\d", r"sg13g2_dlygate"),
    ("port buffers", r"(input|output)\d+$", None),
    ("repair buffers", r"(rebuffer|fanout|load_slew|split|wire|max_length|max_cap|gate_clone)\d*", None),
    ("scan logic", r"scan_", None),
    ("restructured logic", r"remap\d+", None),
    ("tie cells", None, r"sg13g2_tie"),
]
EXCLUDED = ("fill and decap",)


def layout_group(name, master):
    for group, name_pattern, master_pattern in LAYOUT_GROUPS:
        if name_pattern and re.match(name_pattern, name):
            return group
        if master_pattern and re.match(master_pattern, master):
            return group
    return "other"


def layout_report(args, library):
    netlist = read_netlist(args.netlist)
    components, die_area = read_def_components(args.layout)
    unknown = sorted({master for master in components.values() if master not in library})
    if unknown:
        raise BreakdownError("unknown cell masters in the DEF: " + ", ".join(unknown[:10]))
    synthesized = {name: master for name, (master, _pins) in netlist.instances.items()}
    unknown = sorted({master for master in synthesized.values() if master not in library})
    if unknown:
        raise BreakdownError("unknown cell masters: " + ", ".join(unknown[:10]))

    # The footprint of a few cells differs from their Liberty area (sdfrbpq_2, a22oi_1), so the
    # layout is measured by the LEF sizes when they are given.
    if args.lef:
        sizes = read_lef_sizes(args.lef)
        masters = set(components.values()) | set(synthesized.values())
        missing = sorted(master for master in masters if master not in sizes)
        if missing:
            raise BreakdownError("cell masters without a LEF size: " + ", ".join(missing[:10]))
        library = {master: dict(library[master], area=sizes[master]) for master in masters}

    added_cells = Counter()
    added_area = Counter()
    added_masters = defaultdict(Counter)
    swap_cells = Counter()
    swap_area = 0.0
    resized_cells = 0
    resized_area = 0.0
    for name, master in components.items():
        area = library[master]["area"]
        if name in synthesized:
            before = synthesized[name]
            if before == master:
                continue
            delta = area - library[before]["area"]
            if re.match(r"sg13g2_df", before) and re.match(r"sg13g2_sdf", master):
                swap_cells[(before, master)] += 1
                swap_area += delta
            else:
                resized_cells += 1
                resized_area += delta
            continue
        group = layout_group(name, master)
        added_cells[group] += 1
        added_area[group] += area
        added_masters[group][master] += 1
    removed = [name for name in synthesized if name not in components]
    removed_cells = Counter()
    removed_area = Counter()
    for name in removed:
        master = synthesized[name]
        category = cell_class(master, library[master]["kind"])
        removed_cells[category] += 1
        removed_area[category] += library[master]["area"]

    netlist_area = sum(library[master]["area"] for master in synthesized.values())
    layout_area = sum(library[master]["area"] for name, master in components.items()
                      if layout_group(name, master) not in EXCLUDED or name in synthesized)
    if not components or netlist_area <= 0:
        raise BreakdownError("empty result")
    print(f"layout {args.layout}: {len(components)} components; netlist {args.netlist}: {len(synthesized)} cells;"
          f" areas from the {'LEF' if args.lef else 'Liberty'}")

    rows = []
    for group in sorted(added_cells, key=lambda group: (group in EXCLUDED, -added_area[group])):
        masters = ", ".join(f"{master.replace('sg13g2_', '')} {count}"
                            for master, count in added_masters[group].most_common(6))
        rows.append([group + (" (excluded)" if group in EXCLUDED else ""), added_cells[group],
                     area_text(added_area[group]), masters])
    added_total = sum(added_area[group] for group in added_area if group not in EXCLUDED)
    rows.append(["added, without fill", sum(added_cells[group] for group in added_cells if group not in EXCLUDED),
                 area_text(added_total), ""])
    print_table("Cells added by the layout", ["group", "cells", "area um2", "masters"], rows, args.format)

    rows = []
    for (before, after), count in sorted(swap_cells.items()):
        growth = count * (library[after]["area"] - library[before]["area"])
        rows.append([f"{before} to {after}", count, area_text(growth)])
    rows.append(["scan swap total", sum(swap_cells.values()), area_text(swap_area)])
    rows.append(["other resized cells", resized_cells, area_text(resized_area)])
    for category in CLASSES:
        if removed_cells[category]:
            rows.append([f"removed {category}", removed_cells[category], area_text(-removed_area[category])])
    print_table("Changes to synthesized cells", ["change", "cells", "area change um2"], rows, args.format)

    rows = [["synthesized netlist", len(synthesized), area_text(netlist_area)],
            ["layout without fill and decap",
             sum(1 for name, master in components.items()
                 if layout_group(name, master) not in EXCLUDED or name in synthesized),
             area_text(layout_area)],
            ["growth", "", f"{area_text(layout_area - netlist_area)} ({100 * (layout_area / netlist_area - 1):.1f} %)"]]
    if die_area:
        rows.append(["die", "", f"{area_text(die_area)} (cells {100 * layout_area / die_area:.1f} %)"])
    print_table("Cell area, netlist and layout", ["design", "cells", "area um2"], rows, args.format)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level Verilog netlist")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty file; repeat for the standard cells and every macro")
    parser.add_argument("--layout", help="placed or routed DEF of the same netlist")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF whose macro sizes measure the layout; repeat for the memories")
    parser.add_argument("--single-lane", action="store_true",
                        help="the netlist is one comparator lane; report its stages")
    parser.add_argument("--lane-prefix", default=LANE_PREFIX,
                        help="regular expression of a lane's instance path")
    parser.add_argument("--masters", action="store_true", help="also list cells by master")
    parser.add_argument("--format", choices=("tsv", "rst"), default="tsv")
    args = parser.parse_args()
    try:
        library = read_liberty(args.liberty)
        if args.layout:
            layout_report(args, library)
        else:
            netlist_report(args, library)
    except (BreakdownError, OSError) as error:
        print(f"area_breakdown: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
