#!/usr/bin/env python3
"""Picture of one area of a routed DEF with the changed nets bright and every other wire dimmed."""
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

from placement_picture import read_components, read_sizes

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
DIM_COLOURS = {"Metal1": 0xdcdcdc, "Metal2": 0xd0d0d0, "Metal3": 0xd8d8d8, "Metal4": 0xe2e2e2,
               "Metal5": 0xe8e8e8, "TopMetal1": 0xf0f0f0, "TopMetal2": 0xf4f4f4}
CHANGED_COLOUR = 0xe0102a
MOVED_COLOUR = 0x6f9fe0
CELL_COLOUR = 0xffd000
INK = 0x000000
PAPER = 0xffffff

# text height and legend swatch in pixels of the picture
TEXT_PIXELS = 15
SWATCH_PIXELS = 24
TEXT_WIDTH = 0.9


def read_names(paths):
    """First word of each line, comments aside, without DEF escapes."""
    names = set()
    for path in paths:
        for line in open(path):
            if line.strip() and not line.startswith("#"):
                names.add(line.split()[0].replace("\\", ""))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_path")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--changed", required=True, help="list of the changed nets, drawn bright")
    parser.add_argument("--moved", action="append", default=[], help="lists of unchanged nets that were routed again")
    parser.add_argument("--held", action="append", default=[], help="lists of nets to take out of the moved ones")
    parser.add_argument("--patch", help="patch of the metal ECO, whose spare cells are outlined")
    parser.add_argument("--title", help="line above the legend")
    args = parser.parse_args()

    changed = read_names([args.changed])
    moved = read_names(args.moved) - read_names(args.held) - changed
    cells = set()
    if args.patch:
        for line in open(args.patch):
            words = line.replace("{", " ").replace("}", " ").split()
            if words[:1] == ["connect"] and words[1].startswith("spare_"):
                cells.add(words[1])

    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_net_names = True
    options.lefdef_config.net_property_name = "net"
    source = db.Layout()
    source.read(args.def_path, options)
    top = source.top_cell()
    area = db.DBox(*args.area)
    window = area.to_itype(source.dbu)

    picture = db.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell("picture")
    classes = ["dim", "moved", "changed"]
    layers = {(kind, metal): picture.layer(100 * index + METALS.index(metal), 0)
              for index, kind in enumerate(classes) for metal in METALS}
    cell_layer = picture.layer(900, 0)
    text_layer = picture.layer(910, 0)
    legend_layer = picture.layer(920, 0)

    # wires of each class within the area
    seen = {kind: set() for kind in classes}
    for index in source.layer_indexes():
        metal = source.get_info(index).name
        if metal not in METALS:
            continue
        for shape in top.shapes(index).each_overlapping(window):
            net = shape.property("net").replace("\\", "") if shape.prop_id else None
            kind = "changed" if net in changed else "moved" if net in moved else "dim"
            if net:
                seen[kind].add(net)
            canvas.shapes(layers[(kind, metal)]).insert(shape.polygon)
    if not seen["changed"]:
        sys.exit(f"changed_nets_picture: no changed net has a wire in the area of {args.def_path}")

    # spare cells, their group named beside them where no changed wire runs
    pixel = area.width() / args.width
    text_size = TEXT_PIXELS * pixel
    found = {}
    if cells:
        sizes = read_sizes(args.lef[1:])
        units, _, components = read_components(args.def_path)
        for name, master, x, y, orient in components:
            name = name.replace("\\", "")
            if name not in cells:
                continue
            width, height = (round(value * units) for value in sizes[master])
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = db.Box(x, y, x + width, y + height)
            if box.overlaps(window):
                canvas.shapes(cell_layer).insert(box)
                found[name] = box.to_dtype(source.dbu)
        groups = {}
        for name, box in found.items():
            group = name.rsplit("_", 2)[0]
            groups[group] = groups.get(group, db.DBox()) + box
        changed_wires = db.Region()
        for metal in METALS:
            changed_wires.insert(canvas.shapes(layers[("changed", metal)]))
        changed_wires = changed_wires.sized(round(2 * pixel / picture.dbu))
        gap = 0.4 * text_size
        for group, box in sorted(groups.items()):
            text_width = TEXT_WIDTH * text_size * len(group)
            middle = box.center().y - text_size / 2
            places = [(box.left, box.bottom - gap - text_size), (box.left, box.top + gap),
                      (box.right - text_width, box.bottom - gap - text_size), (box.right - text_width, box.top + gap),
                      (box.right + gap, middle), (box.left - gap - text_width, middle)]

            def covered(place):
                x = min(max(place[0], area.left + gap), area.right - gap - text_width)
                y = min(max(place[1], area.bottom + gap), area.top - gap - text_size)
                label = db.DBox(x, y, x + text_width, y + text_size).to_itype(picture.dbu)
                return (changed_wires & db.Region(label)).area(), x, y

            _, x, y = min((covered(place) for place in places), key=lambda candidate: candidate[0])
            canvas.shapes(text_layer).insert(db.DText(group, x, y))

    # legend in a band below the area, its swatches on layers of their own above the band
    styles = {"changed": (CHANGED_COLOUR, 3, CHANGED_COLOUR), "moved": (MOVED_COLOUR, 0, MOVED_COLOUR),
              "dim": (DIM_COLOURS["Metal2"], 0, DIM_COLOURS["Metal2"]), "cell": (CELL_COLOUR, 2, INK)}
    entries = [("changed", "changed net"), ("moved", "unchanged net routed again"), ("dim", "other wiring")]
    if found:
        entries.append(("cell", "spare cell of the patch"))
    swatch_layers = {kind: picture.layer(930 + index, 0) for index, (kind, _) in enumerate(entries)}
    swatch = SWATCH_PIXELS * pixel
    rows = (len(entries) + 1) // 2 + (1 if args.title else 0)
    band = db.DBox(area.left, area.bottom - (1.5 * rows + 0.5) * swatch, area.right, area.bottom)
    canvas.shapes(legend_layer).insert(band)
    if args.title:
        title = f"{args.title}, x {area.left:g} to {area.right:g} um, y {area.bottom:g} to {area.top:g} um"
        canvas.shapes(text_layer).insert(db.DText(title, band.left + swatch, band.top - swatch - 0.5 * text_size))
    for index, (kind, text) in enumerate(entries):
        left = band.left + swatch + (index % 2) * band.width() / 2
        y = band.top - (1.5 * (index // 2 + rows - (len(entries) + 1) // 2) + 1.5) * swatch
        if kind == "cell":
            swatch_box = db.DBox(left + 0.3 * swatch, y, left + 0.7 * swatch, y + swatch)
        else:
            swatch_box = db.DBox(left, y + 0.4 * swatch, left + swatch, y + 0.6 * swatch)
        canvas.shapes(swatch_layers[kind]).insert(swatch_box)
        canvas.shapes(text_layer).insert(db.DText(text, left + 1.5 * swatch, y + 0.5 * swatch - 0.5 * text_size))
    shown = area + band

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("default-text-size", str(text_size))
    view.show_layout(picture, False)
    view.clear_layers()

    def add_layer(layer_index, style):
        colour, frame_width, frame = style
        properties = lay.LayerPropertiesNode()
        info = picture.get_info(layer_index)
        properties.source = "%d/%d@1" % (info.layer, info.datatype)
        properties.fill_color = colour
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = frame_width
        view.insert_layer(view.end_layers(), properties)

    for metal in reversed(METALS):
        add_layer(layers[("dim", metal)], (DIM_COLOURS[metal], 0, DIM_COLOURS[metal]))
    for kind in ("moved", "changed"):
        for metal in METALS:
            add_layer(layers[(kind, metal)], styles[kind])
    add_layer(cell_layer, styles["cell"])
    add_layer(legend_layer, (PAPER, 1, INK))
    for kind, _ in entries:
        add_layer(swatch_layers[kind], styles[kind])
    add_layer(text_layer, (INK, 0, INK))

    view.max_hier()
    height = round(args.width * shown.height() / shown.width())
    view.save_image_with_options(args.png, args.width, height, 0, 1, 0, shown, False)

    print(f"changed nets with wires in the area: {len(seen['changed'])} of {len(changed)}")
    print(f"unchanged nets routed again with wires in the area: {len(seen['moved'])} of {len(moved)}")
    print(f"other nets with wires in the area: {len(seen['dim'])}")
    if args.patch:
        print(f"spare cells outlined: {len(found)} of {len(cells)} ({', '.join(sorted(found))})")


if __name__ == "__main__":
    main()
