#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys

EDGES = {
    "west": [r"sample_.*", r"event_in\[.*"],
    "east": [r"event_out\[.*", r"reply_.*"],
    "north": [r"apb_.*", r"clk", r"pclk", r"rst_n", r"presetn", r"scan_.*", r"test_mode"],
}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_PINS = {"VDD!", "VDDARRAY!", "VSS!", "VDD", "VSS"}
PASS_CELLS = re.compile(r"sg13g2_(buf|inv|dlygate)")
UTILIZATION_TOLERANCE = 4.0
ASPECT_TOLERANCE = 0.02
CHAIN_SPREAD = 0.10


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                macro = words[1]
                pins[macro] = []
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "RECT" and pin and pin not in SUPPLY_PINS:
                x0, y0, x1, y1 = map(float, words[1:5])
                pins[macro].append(((x0 + x1) / 2, (y0 + y1) / 2))
    return sizes, pins


def read_def(path, sizes):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    text = open(path).read()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) for value in die.groups()]

    # a row is one site high, and its STEP in y is 0 when it holds one row
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site = match.group(1)
        x, y, count, rows, step_x, step_y = map(int, match.groups()[1:])
        site_height = round(sizes[site][1] * design["units"])
        design["rows"].append((x, y, x + count * step_x, y + (rows - 1) * step_y + site_height))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"LAYER\s+(\S+)", entry)
        use = re.search(r"USE\s+(\S+)", entry)
        if name:
            design["pins"][name.group(1)] = (
                (int(place.group(2)), int(place.group(3))) if place else None,
                layer.group(1) if layer else None,
                use.group(1) if use else "SIGNAL",
            )
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    return design


def unescape(name):
    return name.replace("\\", "")


def transform(point, size, orient):
    x, y = point
    width, height = size
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def placed_size(size, orient):
    return size if orient in ("N", "S", "FN", "FS") else (size[1], size[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    views = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    lefs = [os.path.join(views, name + ".lef") for name in ["sg13g2_stdcell"] + settings["memory_masters"].split()]
    sizes, macro_pins = read_lef(lefs)
    design = read_def(args.def_file, sizes)
    units = design["units"]
    failures = []

    def check(ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    # outline
    core = [min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"])]
    core_width = (core[2] - core[0]) / units
    core_height = (core[3] - core[1]) / units
    aspect = core_width / core_height
    target_aspect = float(settings["aspect"])
    check(abs(aspect / target_aspect - 1) <= ASPECT_TOLERANCE,
          f"aspect {aspect:.3f}:1 against {target_aspect}:1 (core {core_width:.1f} x {core_height:.1f} um)")

    cell_area = macro_area = 0.0
    macros = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            check(False, f"{name}: master {master} has no LEF size")
            continue
        width, height = sizes[master]
        if master in macro_pins and macro_pins[master] and master.startswith("RM_"):
            macro_area += width * height
            placed_width, placed_height = placed_size((width, height), orient)
            macros[name] = (master, x / units, y / units, x / units + placed_width, y / units + placed_height, orient)
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += width * height
    utilization = 100 * (cell_area + macro_area) / (core_width * core_height)
    target = 100 * float(settings["utilization"])
    check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
          f"utilization {utilization:.1f}% against {target:.0f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")

    # macros: inside the core, on the grid, apart by their halos, clear of cells
    halo = float(settings["macro_halo"])
    lx, ly, ux, uy = (value / units for value in core)
    for name, (master, x0, y0, x1, y1, orient) in macros.items():
        check(x0 >= lx - 1e-6 and y0 >= ly - 1e-6 and x1 <= ux + 1e-6 and y1 <= uy + 1e-6, f"{unescape(name)} inside the core")
        check(round(x0 * 1000) % 5 == 0 and round(y0 * 1000) % 5 == 0, f"{unescape(name)} on the manufacturing grid")
        for other, (_, ox0, oy0, ox1, oy1, _) in macros.items():
            if other <= name:
                continue
            apart = ox0 >= x1 + halo or ox1 <= x0 - halo or oy0 >= y1 + halo or oy1 <= y0 - halo
            check(apart, f"{unescape(name)} and {unescape(other)} keep the halo between them")
    intruders = {}
    for name, (master, x, y, orient) in design["components"].items():
        if name in macros or master not in sizes:
            continue
        cx = x / units + sizes[master][0] / 2
        cy = y / units + sizes[master][1] / 2
        for macro, (_, x0, y0, x1, y1, _) in macros.items():
            if x0 - halo < cx < x1 + halo and y0 - halo < cy < y1 + halo:
                intruders[macro] = intruders.get(macro, 0) + 1
    for macro in macros:
        check(intruders.get(macro, 0) == 0, f"{unescape(macro)} keep-out holds {intruders.get(macro, 0)} cells")

    # macro pins face open core, a logic channel of at least the narrowest pair channel
    if "pair_channels" in settings:
        channel = min(float(width) for width in settings["pair_channels"].split())
    else:
        channel = float(settings["pair_channel"])
    for name, (master, x0, y0, x1, y1, orient) in macros.items():
        points = [transform(point, sizes[master], orient) for point in macro_pins[master]]
        px = sum(point[0] for point in points) / len(points)
        py = sum(point[1] for point in points) / len(points)
        width, height = x1 - x0, y1 - y0
        side = min((py, "south"), (height - py, "north"), (px, "west"), (width - px, "east"))[1]
        reach = channel - 1.0
        strip = {
            "south": (x0, y0 - reach, x1, y0), "north": (x0, y1, x1, y1 + reach),
            "west": (x0 - reach, y0, x0, y1), "east": (x1, y0, x1 + reach, y1),
        }[side]
        inside = strip[0] >= lx - 1e-6 and strip[1] >= ly - 1e-6 and strip[2] <= ux + 1e-6 and strip[3] <= uy + 1e-6
        blocked = [other for other, (_, ox0, oy0, ox1, oy1, _) in macros.items()
                   if other != name and ox0 < strip[2] and ox1 > strip[0] and oy0 < strip[3] and oy1 > strip[1]]
        check(inside and not blocked, f"{unescape(name)} ({orient}) pins face {side} into {reach:.0f} um of open core")

    # pin sides and layers
    dx0, dy0, dx1, dy1 = design["die"]
    for port, (place, layer, use) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        port = unescape(port)
        check(layer in SIGNAL_LAYERS, f"{port} pin on {layer}, a signal layer")
        if place is None:
            check(False, f"{port} is not placed")
            continue
        x, y = place
        edge = min((x - dx0, "west"), (dx1 - x, "east"), (y - dy0, "south"), (dy1 - y, "north"))[1]
        wanted = [side for side, patterns in EDGES.items() if any(re.fullmatch(p, port) for p in patterns)]
        check(wanted == [edge], f"{port} on the {edge} edge, wanted {wanted[0] if wanted else 'none'}")
    for port, (place, layer, use) in design["pins"].items():
        match = re.fullmatch(r"event_in\\?\[(\d+)\\?\]", port)
        if match:
            twin = [pin for name, pin in design["pins"].items() if unescape(name) == f"event_out[{match.group(1)}]"]
            check(bool(twin) and twin[0][0] is not None and place is not None and twin[0][0][1] == place[1],
                  f"event bit {match.group(1)} at one height on both edges")

    # routing layers of the flow
    check(settings.get("signal_layers") == "Metal1-Metal5", f"signal layers {settings.get('signal_layers')}")
    check(settings.get("clock_layers", "Metal1-Metal5").split("-")[-1] in SIGNAL_LAYERS, f"clock layers {settings.get('clock_layers')}")

    # scan chains: scan_in[k] through SCD pins to scan_out[k]
    loads, drivers = {}, {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                loads.setdefault(net, []).append(("PIN", pin))
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
    port_net = {unescape(pin): net for net, connections in design["nets"].items() for inst, pin in connections if inst == "PIN"}
    lengths = []
    chain = 0
    while f"scan_in[{chain}]" in port_net:
        net = port_net[f"scan_in[{chain}]"]
        end = port_net.get(f"scan_out[{chain}]")
        flops, seen, ended = 0, set(), False
        while net and net not in seen:
            seen.add(net)
            step = None
            queue = [net]
            visited = set()
            while queue and step is None:
                current = queue.pop(0)
                if current in visited:
                    continue
                visited.add(current)
                if current == end:
                    ended = True
                    break
                for inst, pin in loads.get(current, []):
                    master = design["components"].get(inst, ("",))[0]
                    if pin == "SCD":
                        step = net_of.get((inst, "Q"))
                        flops += 1
                        break
                    if master == "sg13g2_dllrq_1" and pin == "D":
                        queue.append(net_of.get((inst, "Q")))
                    elif re.match(r"sg13g2_and2_\d+$", master) and pin == "A" and inst.startswith("scan_out_gate"):
                        # the chain's end gated by scan_en before its port, in whatever size repair gave it
                        queue.append(net_of.get((inst, "X")))
                    elif PASS_CELLS.match(master):
                        output = net_of.get((inst, "X")) or net_of.get((inst, "Y"))
                        if output:
                            queue.append(output)
            if ended:
                break
            net = step
        check(ended and flops > 0, f"scan chain {chain} runs from scan_in to scan_out through {flops} flops")
        lengths.append(flops)
        chain += 1
    check(len(lengths) == 8, f"{len(lengths)} scan chains, 8 wanted")
    if lengths and max(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check(spread <= CHAIN_SPREAD, f"chain lengths {min(lengths)} to {max(lengths)}, spread {100 * spread:.1f}%")

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
