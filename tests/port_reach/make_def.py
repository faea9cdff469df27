#!/usr/bin/env python3
"""Small DEFs for the port reach check: a good one and copies with one fault each."""
import sys

# cells as name, master, x, y in database units, and nets as name, pin and cell pins
CELLS = [
    ("in_buffer", "sg13g2_buf_4", 20000, 98280),
    ("logic", "sg13g2_nand2_1", 700000, 98280),
    ("out_buffer", "sg13g2_buf_4", 1960000, 98280),
    ("diode", "sg13g2_antennanp", 900000, 98280),
]
NETS = [
    ("in_a", "in_a", [("in_buffer", "A"), ("diode", "A")]),
    ("in_a_buffered", None, [("in_buffer", "X"), ("logic", "A")]),
    ("out_b", "out_b", [("out_buffer", "X")]),
    ("out_b_buffered", None, [("logic", "Y"), ("out_buffer", "A")]),
    ("spare_in", "spare_in", []),
]
PINS = [("in_a", "INPUT", 100, 100000), ("out_b", "OUTPUT", 1999900, 100000), ("spare_in", "INPUT", 100, 150000)]


def write(path, fault):
    cells = list(CELLS)
    nets = [list(net) for net in NETS]
    if fault == "far_input":
        nets[0][2] = nets[0][2] + [("logic", "B")]
    elif fault == "far_output":
        cells[2] = ("out_buffer", "sg13g2_buf_4", 1500000, 98280)
    lines = ["VERSION 5.8 ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 2000000 200000 ) ;", f"COMPONENTS {len(cells)} ;"]
    for name, master, x, y in cells:
        if fault == "unplaced" and name == "logic":
            lines.append(f"    - {name} {master} + UNPLACED ;")
        else:
            lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
    lines.append("END COMPONENTS")
    lines.append(f"PINS {len(PINS) + 1} ;")
    lines.append("    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;")
    for name, direction, x, y in PINS:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append("      + PORT")
        lines.append("        + LAYER Metal3 ( -100 -100 ) ( 100 100 )")
        lines.append(f"        + PLACED ( {x} {y} ) N ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(nets)} ;")
    for name, pin, connections in nets:
        text = f"    - {name}" + (f" ( PIN {pin} )" if pin else "")
        text += "".join(f" ( {cell} {terminal} )" for cell, terminal in connections)
        if fault == "garbled" and name == "in_a":
            text = text.replace("( in_buffer A )", "( in_buffer A")
        lines.append(text + " + USE SIGNAL")
        if name == "in_a":
            lines.append("      + ROUTED Metal3 ( 100 100000 ) ( 20000 * ) Via2_YX")
            lines.append("      NEW Metal2 ( 20000 100000 ) ( * 101000 ) ;")
        else:
            lines[-1] += " ;"
    lines.append("END NETS")
    if fault != "cut":
        lines.append("END DESIGN")
    else:
        lines = lines[:-3]
    open(path, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    write(sys.argv[2], sys.argv[1])
