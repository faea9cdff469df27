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


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_components(def_path):
    units = 1000
    die = None
    components = []
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    inside = False
    with open(def_path) as def_file:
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
    args = parser.parse_args()
    groups = []
    for mark in args.mark:
        label, pattern, colour = mark.rsplit("=", 2)
        groups.append((label, pattern, int(colour, 16)))
    groups += GROUPS

    sizes = read_sizes(args.lef)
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

    counts = {}
    other_kinds = {}
    other_patterns = [(kind, re.compile(pattern)) for kind, pattern in OTHER_KINDS]
    missing = set()
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        width, height = int(round(width * units)), int(round(height * units))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master in args.memory:
            group = "memory"
        elif any(pattern.match(name) for label, pattern in patterns if label in marked):
            group = next(label for label, pattern in patterns if label in marked and pattern.match(name))
        elif name.startswith("_") or master.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
            group = "other"
        else:
            group = next((label for label, pattern in patterns if pattern.match(name)), "other")
        top.shapes(layers[group]).insert(db.Box(x, y, x + width, y + height))
        counts[group] = counts.get(group, 0) + 1
        if group == "other":
            kind = next((kind for kind, pattern in other_patterns if pattern.match(name)), "other cells")
            other_kinds[kind] = other_kinds.get(kind, 0) + 1
    if missing:
        sys.exit("no LEF size for " + ", ".join(sorted(missing)))
    top.shapes(layers["die"]).insert(db.Box(*die))

    # key under the die, three columns of colour and count, then the grey cells by kind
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
        column_width = (die[2] - die[0]) / 3
        rows = (len(entries) + 2) // 3
        for index, (label, group) in enumerate(entries):
            x = die[0] + (index // rows) * column_width
            y = die[1] - (2.2 + 1.8 * (index % rows)) * letter
            top.shapes(layers[group]).insert(db.Box(int(x), int(y), int(x + 2 * letter), int(y + 1.2 * letter)))
            write(f"{label} {counts.get(group, 0):,}", x + 2.6 * letter, y + 0.1 * letter)
        y = die[1] - (2.2 + 1.8 * rows) * letter
        top.shapes(layers["other"]).insert(db.Box(int(die[0]), int(y), int(die[0] + 2 * letter), int(y + 1.2 * letter)))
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
    for group in sorted(counts):
        print("%-22s %7d" % (group, counts[group]))
    for kind in sorted(other_kinds):
        print("  grey: %-36s %7d" % (kind, other_kinds[kind]))
    print("grey cells, no unit in the name: %d of %d" % (counts.get("other", 0), sum(counts.values())))


if __name__ == "__main__":
    main()
