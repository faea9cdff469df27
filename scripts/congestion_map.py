#!/usr/bin/env python3
"""Picture of the global route's use of each gcell against its capacity, vertical and horizontal layers apart."""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# colour of a gcell by its use, between these stops
RAMP = [
    (0.00, (255, 255, 255)),
    (0.50, (255, 237, 160)),
    (0.75, (254, 178, 76)),
    (0.90, (240, 59, 32)),
    (1.00, (128, 0, 38)),
]
STEP = 0.05
OVERFLOW = (0, 90, 255)
MEMORY = (205, 205, 205)
INK = (0, 0, 0)
DIRECTIONS = ("vertical", "horizontal")


def read_def(path):
    die = None
    memories = []
    units = 1000
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif line.startswith("END COMPONENTS"):
            break
        else:
            match = re.match(r"\s*- \S+ (RM_IHPSG13_1P_\S+) .*?\( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                memories.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units,
                                 match.group(4)))
    if die is None:
        raise SystemExit(f"{path}: no DIEAREA")
    return die, memories


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_usage(path):
    layers = {}
    cells = {direction: [] for direction in DIRECTIONS}
    header = None
    for number, line in enumerate(open(path), 1):
        if line.startswith("#"):
            words = line[1:].split()
            layers[words[0]] = words[1:]
            continue
        fields = line.rstrip("\n").split("\t")
        if header is None:
            header = fields
            if header != ["x_low", "y_low", "x_high", "y_high", "direction", "usage", "capacity"]:
                raise SystemExit(f"{path}:{number}: unexpected header {line.strip()}")
            continue
        if len(fields) != 7 or fields[4] not in cells:
            raise SystemExit(f"{path}:{number}: unreadable line {line.strip()}")
        box = tuple(float(value) for value in fields[:4])
        cells[fields[4]].append((box, float(fields[5]), float(fields[6])))
    for direction in DIRECTIONS:
        if not cells[direction] or not layers.get(direction):
            raise SystemExit(f"{path}: no {direction} gcells or layers")
    return layers, cells


def ramp(value):
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(round(a + (b - a) * share)) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def hex_colour(colour):
    return (colour[0] << 16) | (colour[1] << 8) | colour[2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("usage", help="gcell table of flow/gcell_usage.tcl")
    parser.add_argument("def_file", help="DEF with the die and the memories")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the memories")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--title", default="", help="run or database named on the picture")
    args = parser.parse_args()

    die, memory_places = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    layers, cells = read_usage(args.usage)

    memories = []
    for master, x, y, orient in memory_places:
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90", "W", "E", "FW", "FE"):
            width, height = height, width
        memories.append((x, y, x + width, y + height))

    def inside_memory(box):
        return any(box[0] >= m[0] and box[1] >= m[1] and box[2] <= m[2] and box[3] <= m[3] for m in memories)

    def touches_memory(box):
        return any(box[0] < m[2] and box[2] > m[0] and box[1] < m[3] and box[3] > m[1] for m in memories)

    # bins of STEP up to 100%, then overflow
    levels = int(round(1 / STEP))
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("gcell_usage")
    bins = [layout.layer(100 + level, 0) for level in range(levels + 1)]
    memory_fill = layout.layer(2, 0)
    outline = layout.layer(3, 0)
    ink = layout.layer(4, 0)
    text = db.TextGenerator.default_generator()

    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    letter = die_width / 110
    gap = 4.4 * letter
    bar_height = 7.5 * letter

    def um_box(x_low, y_low, x_high, y_high):
        return db.DBox(x_low, y_low, x_high, y_high)

    def write(words, x, y, size=letter):
        region = text.text(words, layout.dbu, size / 0.7)
        region.move(int(round(x / layout.dbu)), int(round(y / layout.dbu)))
        top.shapes(ink).insert(region)

    summary = []
    for panel, direction in enumerate(DIRECTIONS):
        # vertical on top, horizontal below, the scale at the bottom
        offset_y = bar_height + (1 - panel) * (die_height + gap)
        offset_x = -die[0]
        shift_y = offset_y - die[1]
        worst = None
        full = over = 0
        for box, usage, capacity in cells[direction]:
            placed = um_box(box[0] + offset_x, box[1] + shift_y, box[2] + offset_x, box[3] + shift_y)
            if inside_memory(box):
                top.shapes(memory_fill).insert(placed)
                continue
            use = usage / capacity if capacity > 0 else (0.0 if usage == 0 else float("inf"))
            # gcells at an SRAM's edge are partly blocked, so they are drawn but not counted
            if not touches_memory(box):
                if worst is None or use > worst[0]:
                    worst = (use, box)
                    at_worst = 0
                at_worst += use == worst[0]
                full += use >= 0.9
            over += use > 1
            level = levels if use > 1 else min(levels - 1, int(use / STEP))
            top.shapes(bins[level]).insert(placed)
        for memory in memories:
            top.shapes(outline).insert(db.DPath([db.DPoint(memory[0] + offset_x, memory[1] + shift_y),
                                                 db.DPoint(memory[2] + offset_x, memory[1] + shift_y),
                                                 db.DPoint(memory[2] + offset_x, memory[3] + shift_y),
                                                 db.DPoint(memory[0] + offset_x, memory[3] + shift_y),
                                                 db.DPoint(memory[0] + offset_x, memory[1] + shift_y)], letter / 6))
        top.shapes(outline).insert(db.DPath([db.DPoint(0, offset_y), db.DPoint(die_width, offset_y),
                                             db.DPoint(die_width, offset_y + die_height),
                                             db.DPoint(0, offset_y + die_height), db.DPoint(0, offset_y)], letter / 8))
        if worst is None:
            raise SystemExit(f"{args.usage}: no {direction} gcell clear of the SRAMs")
        centre = ((worst[1][0] + worst[1][2]) / 2, (worst[1][1] + worst[1][3]) / 2)
        write(f"{direction} layers {', '.join(layers[direction])}", 0, offset_y + die_height + 2.4 * letter)
        write(f"clear of the SRAMs: most used {100 * worst[0]:.1f}% in {at_worst} gcells, one at x {centre[0]:.0f}, "
              f"y {centre[1]:.0f} um; {full} at 90% or more; {over} over 100%", 0, offset_y + die_height + 0.8 * letter)
        summary.append(f"{direction} {' '.join(layers[direction])}: max {100 * worst[0]:.1f}% in {at_worst} gcells, "
                       f"the first at "
                       f"({worst[1][0]:.1f}, {worst[1][1]:.1f}) - ({worst[1][2]:.1f}, {worst[1][3]:.1f}) um, "
                       f"{full} gcells clear of the SRAMs at 90% or more, {over} gcells over 100%")

    # scale
    bar_y = 2.0 * letter
    bar_width = die_width * 0.45
    step_width = bar_width / levels
    for level in range(levels):
        top.shapes(bins[level]).insert(um_box(level * step_width, bar_y, (level + 1) * step_width, bar_y + 1.4 * letter))
    for percent in (0, 25, 50, 75, 100):
        label = f"{percent}%"
        write(label, max(0, percent / 100 * bar_width - 0.43 * letter * len(label)), bar_y - 1.6 * letter)
    top.shapes(outline).insert(db.DPath([db.DPoint(0, bar_y), db.DPoint(bar_width, bar_y),
                                         db.DPoint(bar_width, bar_y + 1.4 * letter), db.DPoint(0, bar_y + 1.4 * letter),
                                         db.DPoint(0, bar_y)], letter / 10))
    key_x = bar_width + 3 * letter
    top.shapes(bins[levels]).insert(um_box(key_x, bar_y, key_x + 2 * letter, bar_y + 1.4 * letter))
    write("over 100%", key_x + 2.6 * letter, bar_y + 0.2 * letter)
    key_x += 12 * letter
    top.shapes(memory_fill).insert(um_box(key_x, bar_y, key_x + 2 * letter, bar_y + 1.4 * letter))
    top.shapes(outline).insert(db.DPath([db.DPoint(key_x, bar_y), db.DPoint(key_x + 2 * letter, bar_y),
                                         db.DPoint(key_x + 2 * letter, bar_y + 1.4 * letter),
                                         db.DPoint(key_x, bar_y + 1.4 * letter), db.DPoint(key_x, bar_y)], letter / 6))
    write("SRAM, gcells wholly inside not drawn", key_x + 2.6 * letter, bar_y + 0.2 * letter)
    caption = "use of each gcell, tracks taken by routes and obstructions against all tracks, in steps of 5%"
    if args.title:
        caption += f"; {args.title}"
    write(caption, 0, bar_y + 2.6 * letter)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()

    def add_layer(layer_index, colour, frame=None, dither=0):
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer_index)
        properties.source = "%d/%d@1" % (info.layer, info.datatype)
        properties.fill_color = hex_colour(colour)
        properties.frame_color = hex_colour(colour if frame is None else frame)
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)

    # layers later in the list are drawn over earlier ones
    add_layer(memory_fill, MEMORY)
    for level in range(levels):
        add_layer(bins[level], ramp((level + 0.5) * STEP))
    add_layer(bins[levels], OVERFLOW)
    add_layer(outline, INK)
    add_layer(ink, INK)
    view.max_hier()
    total = db.DBox(-letter, 0, die_width + letter, bar_height + 2 * die_height + 2 * gap)
    height = int(round(args.width * total.height() / total.width()))
    view.zoom_box(total)
    view.save_image(args.png, args.width, height)
    for line in summary:
        print(line)
    print(f"congestion map: {args.png}, {args.width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
