"""Stream the routed DEF with the layouts of the kit's cells and memories into one GDS."""

import os
import re
import sys

import klayout.db as db

MEMORIES = [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]

# The memories' GDS holds bit-cell placeholders without shapes.
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def main():
    def_file, gds_file = sys.argv[1], sys.argv[2]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
    lef_files += [os.path.join(platform, "lef", name + ".lef") for name in MEMORIES]
    cell_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
    cell_files += [os.path.join(platform, "gds", name + ".gds") for name in MEMORIES]

    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # Each cell that the DEF placed takes its drawn layout in place of the LEF abstract.
    replaced = set()
    for path in cell_files:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            target = layout.cell(cell.name)
            if target is None or target.cell_index() == top.cell_index() or cell.name in replaced:
                continue
            target.clear()
            target.copy_tree(cell)
            replaced.add(cell.name)

    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        if cell.name not in replaced and not ALLOWED_EMPTY.match(cell.name) and cell.is_empty():
            missing.append(cell.name)
    if missing:
        print("cells without a layout: " + " ".join(sorted(missing)))
        return 1

    # pin shapes of the top cell, by layer and datatype
    pins = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = top.shapes(index).size()
        if count and info.datatype in (2, 16, 20, 25):
            pins[f"{info.layer}/{info.datatype}"] = count
    print("top cell shapes on pin and label datatypes: " + ", ".join(f"{key} {value}" for key, value in sorted(pins.items())))

    layout.write(gds_file)
    print(f"wrote {gds_file}: {len(replaced)} cells from {len(cell_files)} libraries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
