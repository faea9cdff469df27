#!/usr/bin/env python3
"""Picture of a placed DEF with the memories and the registers of each unit in their own colour."""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# unit groups by instance name, first match wins; a unit's reset repeater goes with the unit
GROUPS = [
    ("lane 0", r"(u_cluster\.)?g_lane(_reset)?\\?\[0\\?\]", 0xd62728),
    ("lane 1", r"(u_cluster\.)?g_lane(_reset)?\\?\[1\\?\]", 0x2ca02c),
    ("lane 2", r"(u_cluster\.)?g_lane(_reset)?\\?\[2\\?\]", 0x1f77b4),
    ("issue and assignment", r"u_cluster(_reset)?\.", 0xff7f0e),
    ("pulse list", r"u_pulse_list(_reset)?\.", 0x9467bd),
    ("front end", r"(u_(sample_ingest|ingest_reset|envelope|signature|event)|g_command_reset)", 0x8c564b),
    ("back end", r"u_", 0x17becf),
]
OTHER_COLOUR = 0xc8c8c8

# cells whose names give no unit, by kind
OTHER_KINDS = [
    ("synthesized gates named by number", r"_\d+_$"),
    ("buffers and remapped gates of repair", r"(rebuffer|remap|fanout|load_slew|hold|split|wire)\d+$"),
    ("port buffers", r"(input|output)\d+$"),
    ("scan-out gates and lock-up latch", r"scan_(out_gate_\d+|lockup)"),
]
MEMORY_COLOUR = 0x404040


def read_lef(lef_paths):
    sizes = {}
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    directions[macro][pin] = None
                elif words[0] == "DIRECTION" and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, directions


def read_sizes(lef_paths):
    return read_lef(lef_paths)[0]


def read_components(def_path):
    units = 1000
    die = None
    components = []
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    try:
        def_file = open(def_path)
    except OSError as error:
        sys.exit(f"cannot read {def_path}: {error.strerror}")
    with def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = placed.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x), int(y), orient))
    if die is None:
        sys.exit("no DIEAREA in " + def_path)
    return units, die, components


def read_nets(def_path):
    nets = []
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    name_only = re.compile(r"-\s+\S+\s*")
    inside = False
    statement = ""
    with open(def_path) as def_file:
        for number, line in enumerate(def_file, 1):
            if line.startswith("NETS"):
                inside = True
            elif line.startswith("END NETS"):
                return nets
            elif inside:
                statement += " " + line.strip()
                if not statement.endswith(";"):
                    continue
                statement = statement.strip()
                head = statement.split(" + ", 1)[0].rstrip(";")
                if not name_only.fullmatch(connection.sub(" ", head)):
                    sys.exit(f"{def_path}:{number}: net not read: {statement[:120]}")
                nets.append((statement.split()[1], connection.findall(head)))
                statement = ""
    sys.exit(f"no NETS section in {def_path}")


# Registers are told by their clock or latch enable pin, so a delay cell (dlygate) is logic.
SEQUENTIAL_PINS = {"CLK", "GATE", "GATE_N"}
# bit 0 marks output ports, the endpoints take the bits above it
PORTS = 1


def trace_units(cells, nets, directions, memories, unit_order, depth):
    endpoints = {}
    unit_masks = {}
    for name, (master, unit) in cells.items():
        if master in memories or SEQUENTIAL_PINS & directions[master].keys():
            bit = 1 << (len(endpoints) + 1)
            endpoints[name] = bit
            unit_masks[unit] = unit_masks.get(unit, 0) | bit

    # endpoints and logic on each cell's own output nets
    reached = {}
    fanout = {}
    for net, connections in nets:
        drivers = []
        endpoint_bits = 0
        logic = set()
        port = False
        for instance, pin in connections:
            if instance == "PIN":
                port = True
                continue
            if instance not in cells:
                sys.exit(f"net {net} connects {instance}, which is not a placed component")
            master = cells[instance][0]
            direction = directions[master].get(pin.replace("\\", ""), "missing")
            if direction == "missing":
                sys.exit(f"net {net}: {master} has no pin {pin} in the LEF")
            if direction and direction.startswith("OUTPUT"):
                drivers.append(instance)
            elif instance in endpoints:
                endpoint_bits |= endpoints[instance]
            else:
                logic.add(instance)
        if port and drivers:
            endpoint_bits |= PORTS
        for driver in drivers:
            if driver not in endpoints:
                reached[driver] = reached.get(driver, 0) | endpoint_bits
                fanout.setdefault(driver, set()).update(logic)

    # one more level of logic each pass, until nothing new is reached
    own = reached
    for _ in range(depth - 1):
        grown = {}
        for cell, bits in own.items():
            for sink in fanout[cell]:
                bits |= reached.get(sink, 0)
            grown[cell] = bits
        if grown == reached:
            break
        reached = grown

    units = {}
    reasons = {}
    unitless = unit_masks.get("other", 0)
    for name, (master, unit) in cells.items():
        if unit != "other":
            continue
        bits = reached.get(name, 0)
        if name in endpoints:
            reasons[name] = "registers without a unit in the name"
            continue
        counts = [((bits & unit_masks[label]).bit_count(), label) for label in unit_order if label in unit_masks]
        best = max(counts, key=lambda entry: entry[0], default=(0, None))
        if best[0]:
            units[name] = best[1]
        elif bits & unitless:
            reasons[name] = "reach only registers without a unit"
        elif bits & PORTS:
            reasons[name] = "reach only output ports"
        elif not own.get(name) and not fanout.get(name):
            reasons[name] = "drive nothing"
        else:
            reasons[name] = f"reach no register within {depth} levels"
    return units, reasons


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--memory", action="append", default=[], help="master name of a memory")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--mark", action="append", default=[], metavar="LABEL=PATTERN=COLOUR",
                        help="cells of any kind whose names match, drawn ahead of the unit groups")
    parser.add_argument("--legend", action="store_true",
                        help="key of colours and counts under the die, with the grey cells by kind")
    parser.add_argument("--trace", action="store_true",
                        help="cells without a unit in their name take the unit of most registers that they feed")
    parser.add_argument("--trace-depth", type=int, default=20, metavar="LEVELS")
    parser.add_argument("--cell-table", metavar="TSV", help="each cell with its colour group and how it was found")
    args = parser.parse_args()
    groups = []
    for mark in args.mark:
        label, pattern, colour = mark.rsplit("=", 2)
        groups.append((label, pattern, int(colour, 16)))
    groups += GROUPS

    sizes, directions = read_lef(args.lef)
    units, die, components = read_components(args.def_path)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("placement")
    layers = {}
    for index, (label, _, _) in enumerate(groups):
        layers[label] = layout.layer(index + 10, 0)
    layers["other"] = layout.layer(1, 0)
    layers["memory"] = layout.layer(2, 0)
    layers["die"] = layout.layer(3, 0)
    patterns = [(label, re.compile(pattern)) for label, pattern, _ in groups]
    marked = [label for label, _, _ in groups[:len(args.mark)]]

    # unit from the instance name
    cells = {}
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
        if any(pattern.match(name) for label, pattern in patterns if label in marked):
            unit = next(label for label, pattern in patterns if label in marked and pattern.match(name))
        elif name.startswith("_") or master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
            unit = "other"
        else:
            unit = next((label for label, pattern in patterns if pattern.match(name)), "other")
        cells[name] = (master, unit)
    if missing:
        sys.exit("no LEF size for " + ", ".join(sorted(missing)))

    traced = {}
    reasons = {}
    if args.trace:
        nets = read_nets(args.def_path)
        traced, reasons = trace_units(cells, nets, directions, args.memory, [label for label, _, _ in groups],
                                      args.trace_depth)

    counts = {}
    traced_counts = {}
    other_kinds = {}
    grey_pairs = {}
    table = ["instance\tmaster\tgroup\tfound by\n"]
    other_patterns = [(kind, re.compile(pattern)) for kind, pattern in OTHER_KINDS]
    for name, master, x, y, orient in components:
        width, height = sizes[master]
        width, height = int(round(width * units)), int(round(height * units))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        group = "memory" if master in args.memory else cells[name][1]
        if name in traced:
            group = traced[name]
            traced_counts[group] = traced_counts.get(group, 0) + 1
        else:
            counts[group] = counts.get(group, 0) + 1
        top.shapes(layers[group]).insert(db.Box(x, y, x + width, y + height))
        if args.cell_table:
            source = "traced" if name in traced else "name" if group != "other" else reasons.get(name, "no unit")
            table.append(f"{name}\t{master}\t{group}\t{source}\n")
        if group == "other":
            kind = next((kind for kind, pattern in other_patterns if pattern.match(name)), "other cells")
            if args.trace:
                grey_pairs[kind, reasons[name]] = grey_pairs.get((kind, reasons[name]), 0) + 1
                kind = reasons[name]
            other_kinds[kind] = other_kinds.get(kind, 0) + 1
    top.shapes(layers["die"]).insert(db.Box(*die))
    if args.cell_table:
        with open(args.cell_table, "w") as cell_table:
            cell_table.writelines(table)

    # key under the die, colours with their counts, then the grey cells by kind
    if args.legend:
        ink = layout.layer(4, 0)
        layers["ink"] = ink
        letter = (die[2] - die[0]) / 110
        text = db.TextGenerator.default_generator()

        def write(words, x, y):
            region = text.text(words, layout.dbu, letter * layout.dbu / 0.7)
            region.move(int(x), int(y))
            top.shapes(ink).insert(region)

        entries = [(label, label) for label, _, _ in groups] + [("SRAM", "memory")]
        columns = 2 if args.trace else 3
        column_width = (die[2] - die[0]) / columns
        rows = (len(entries) + columns - 1) // columns
        for index, (label, group) in enumerate(entries):
            x = die[0] + (index // rows) * column_width
            y = die[1] - (2.2 + 1.8 * (index % rows)) * letter
            top.shapes(layers[group]).insert(db.Box(int(x), int(y), int(x + 2 * letter), int(y + 1.2 * letter)))
            words = f"{label} {counts.get(group, 0):,}"
            if args.trace and group != "memory":
                words += f" by name + {traced_counts.get(group, 0):,} traced"
            write(words, x + 2.6 * letter, y + 0.1 * letter)
        y = die[1] - (2.2 + 1.8 * rows) * letter
        if args.trace:
            write("by name: the instance name gives the unit (registers, SRAMs, reset repeaters, spare cells)",
                  die[0], y + 0.1 * letter)
            write(f"traced: the unit of most named registers and SRAMs that the cell output reaches "
                  f"within {args.trace_depth} levels of logic", die[0], y - 1.7 * letter)
            y -= 4.0 * letter
        top.shapes(layers["other"]).insert(db.Box(int(die[0]), int(y), int(die[0] + 2 * letter), int(y + 1.2 * letter)))
        if args.trace:
            kinds = ", ".join(f"{kind} {other_kinds[kind]:,}" for kind in sorted(other_kinds, key=other_kinds.get,
                                                                              reverse=True))
            write(f"grey, no unit by name or trace {counts.get('other', 0):,}:", die[0] + 2.6 * letter,
                  y + 0.1 * letter)
        else:
            kinds = ", ".join(f"{kind} {other_kinds[kind]:,}" for kind, _ in OTHER_KINDS + [("other cells", "")]
                              if kind in other_kinds)
            write(f"grey, no unit in the name {counts.get('other', 0):,}:", die[0] + 2.6 * letter, y + 0.1 * letter)
        write(kinds, die[0] + 2.6 * letter, y - 1.7 * letter)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    def add_layer(layer_index, colour, dither, frame=None):
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer_index)
        properties.source = "%d/%d@1" % (info.layer, info.datatype)
        properties.fill_color = colour
        properties.frame_color = colour if frame is None else frame
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)

    add_layer(layers["die"], 0xffffff, 1, 0x000000)
    add_layer(layers["other"], OTHER_COLOUR, 0)
    add_layer(layers["memory"], MEMORY_COLOUR, 0)
    for label, _, colour in reversed(groups):
        add_layer(layers[label], colour, 0)
    if "ink" in layers:
        add_layer(layers["ink"], 0x000000, 0)
    view.max_hier()
    view.zoom_fit()
    bounds = top.bbox()
    height = int(args.width * bounds.height() / bounds.width())
    view.save_image(args.png, args.width, height)
    if args.trace:
        for group in sorted(set(counts) | set(traced_counts)):
            print("%-22s %7d by name %7d traced" % (group, counts.get(group, 0), traced_counts.get(group, 0)))
        for kind in sorted(other_kinds):
            print("  grey: %-40s %7d" % (kind, other_kinds[kind]))
        for (kind, reason), number in sorted(grey_pairs.items()):
            print("    %s, %s: %d" % (kind, reason, number))
        print("cells by name %d, traced %d" % (sum(counts.values()) - counts.get("other", 0),
                                               sum(traced_counts.values())))
        print("grey cells, no unit by name or trace: %d of %d" % (counts.get("other", 0),
                                                              sum(counts.values()) + sum(traced_counts.values())))
    else:
        for group in sorted(counts):
            print("%-22s %7d" % (group, counts[group]))
        for kind in sorted(other_kinds):
            print("  grey: %-36s %7d" % (kind, other_kinds[kind]))
        print("grey cells, no unit in the name: %d of %d" % (counts.get("other", 0), sum(counts.values())))

if __name__ == "__main__":
    main()
