#!/usr/bin/env python3
"""Plan the outline, memory places, channels, pin places and region boxes of the layout."""
import argparse
import math
import os
import re
import sys

DBU = 1000
CHANNEL_FANOUT = 8
RAIL_MARGIN = 0.04
ACCESS_MARGIN = 0.1
TRACK = 0.42
PULSE_LIST_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
ATTRIBUTE_MASTER = "RM_IHPSG13_1P_256x48_c2_bm_bist"
LANE_MASTER = "RM_IHPSG13_1P_64x64_c2_bm_bist"


# settings
def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def expand(text):
    def variable(match):
        if match.group(1) not in os.environ:
            raise SystemExit(f"settings need {match.group(1)} in the environment")
        return os.environ[match.group(1)]
    return re.sub(r"\$::env\((\w+)\)", variable, text)


def words(text):
    return text.strip("{}").split()


def number(text):
    # an integer stays one, as in Tcl's expr
    return int(text) if re.fullmatch(r"-?\d+", text) else float(text)


# rounding
def round_half_away(value):
    whole = math.trunc(value)
    part = value - whole
    if part >= 0.5:
        whole += 1
    elif part <= -0.5:
        whole -= 1
    return whole


def to_dbu(microns):
    return round_half_away(microns * DBU)


def to_microns(dbu):
    return dbu / DBU


def dictionary_key(name):
    # as lsort -dictionary: digit runs compare as numbers, letters without case
    key = [(ord("0"), int(digits)) if digits else (ord(other.lower()), 0)
           for digits, other in re.findall(r"(\d+)|(.)", name, re.S)]
    return key, name


# kit views
def read_lef(path):
    macros = {}
    macro = pin = None
    for line in open(path):
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            macro = {"name": fields[1], "class": None, "size": None, "pins": []}
            macros[fields[1]] = macro
        elif macro is None:
            continue
        elif fields[0] == "CLASS" and pin is None:
            macro["class"] = fields[1]
        elif fields[0] == "SIZE":
            macro["size"] = (to_dbu(float(fields[1])), to_dbu(float(fields[3])))
        elif fields[0] == "PIN":
            pin = {"name": fields[1], "use": "SIGNAL", "rects": []}
            macro["pins"].append(pin)
        elif fields[0] == "USE" and pin is not None:
            pin["use"] = fields[1]
        elif fields[0] == "RECT" and pin is not None:
            pin["rects"].append(tuple(to_dbu(float(value)) for value in fields[1:5]))
        elif fields[0] == "END" and pin is not None and fields[1:] == [pin["name"]]:
            pin = None
        elif fields[0] == "END" and fields[1:] == [macro["name"]]:
            macro = None
    return macros


def read_clock_pins(path):
    clocks = set()
    name = None
    for line in open(path):
        match = re.match(r"\s*(?:pin|bus)\s*\(\s*([^)\s]+)\s*\)", line)
        if match:
            name = match.group(1)
        elif name and re.match(r'\s*clock\s*:\s*"?true"?\s*;', line):
            clocks.add(name)
    return clocks


# netlist
def database_name(name):
    if name.startswith("\\"):
        return re.sub(r"([\[\]/])", r"\\\1", name[1:])
    return name


def read_netlist(path):
    instances = {}
    nets = {}
    ports = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        high, low, name = match.groups()
        ports[name] = abs(int(high) - int(low)) + 1 if high else 1
    for match in re.finditer(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", text, re.M | re.S):
        master, name, body = match.group(1), database_name(match.group(2)), match.group(3)
        instances[name] = master
        for pin, connection in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S):
            connection = connection.strip()
            bits = re.findall(r"\\\S+|[\w\[\]]+", connection.strip("{}"))
            if connection.startswith("{"):
                pins = [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
            elif bits and ports.get(bits[0], 1) > 1:
                raise SystemExit(f"{name}: pin {pin} takes the whole bus {bits[0]}, which is not read")
            else:
                pins = [pin]
            for pin_name, net in zip(pins, bits):
                nets.setdefault(net, []).append((name, pin_name))
    return instances, nets, ports


def transform(box, orient, location, size):
    width, height = size
    x_low, y_low, x_high, y_high = box
    if orient == "R0":
        corners = [(x_low, y_low), (x_high, y_high)]
    elif orient == "R90":
        corners = [(height - y_low, x_low), (height - y_high, x_high)]
    elif orient == "R270":
        corners = [(y_low, width - x_low), (y_high, width - x_high)]
    elif orient == "MX":
        corners = [(x_low, height - y_low), (x_high, height - y_high)]
    else:
        raise ValueError(f"orientation {orient} is not planned for")
    xs = [location[0] + x for x, _ in corners]
    ys = [location[1] + y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


# Every length is taken back from whole database units, as the stages read them from the database,
# and every sum keeps its order, so that each value is the same double in the plan and in the layout.
class Plan:
    def __init__(self, settings, netlist):
        self.settings = settings
        platform = expand(settings["platform"])
        kit = expand(settings["kit"])
        self.masters = {}
        for master in words(settings["memory_masters"]):
            self.masters.update(read_lef(os.path.join(platform, "lef", f"{master}.lef")))

            # The database takes a memory's clock pins as clocks from the Liberty, whatever the
            # LEF says, so they get no access gap in the pin edge lining.
            clocks = read_clock_pins(os.path.join(kit, "sg13g2_sram", "lib", f"{master}_slow_1p08V_125C.lib"))
            for pin in self.masters[master]["pins"]:
                if pin["name"] in clocks or pin["name"].split("[")[0] in clocks:
                    pin["use"] = "CLOCK"
        self.blocks = {name for name, master in self.masters.items() if master["class"] == "BLOCK"}
        self.instances, self.nets, self.ports = read_netlist(netlist)

        # the database holds instances by name, and each net's pins by instance and pin name, last first
        self.order = {name: index for index, name in enumerate(sorted(self.instances, key=str.encode))}
        self.connections = {}
        for net, pins in self.nets.items():
            pins.sort(key=lambda pin: (self.order[pin[0]], pin[1].encode()), reverse=True)
            for instance, pin in pins:
                self.connections.setdefault(instance, {})[pin] = net
        self.memories = sorted((name for name, master in self.instances.items() if master in self.blocks),
                               key=self.order.get)
        missing = [master for master in (PULSE_LIST_MASTER, ATTRIBUTE_MASTER, LANE_MASTER)
                   if master not in self.instances.values()]
        if missing:
            raise SystemExit(f"no instance of {', '.join(missing)} in {netlist}")
        self.places = {}

    def value(self, name):
        return number(self.settings[name])

    def size(self, name):
        return self.masters[self.instances[name]]["size"]

    def by_master(self, master):
        return sorted((name for name in self.memories if self.instances[name] == master), key=dictionary_key)

    # one width for every pair channel, or where the settings give pair_channels, one for each pair
    def channel_widths(self, pairs):
        if "pair_channels" not in self.settings:
            return [self.value("pair_channel")] * pairs
        widths = [number(width) for width in words(self.settings["pair_channels"])]
        if len(widths) != pairs:
            raise SystemExit(f"pair_channels gives {len(widths)} widths for {pairs} signature pairs")
        return widths

    def bbox(self, name):
        return self.places[name][2]

    def core(self):
        return tuple(to_microns(value) for value in self.core_dbu)

    # outline
    def outline(self):
        site_width = self.value("site_width")
        row_height = self.value("row_height")

        # core from the cell and macro areas
        macro_area = 0.0
        for name in self.memories:
            width, height = self.size(name)
            macro_area = macro_area + to_microns(width) * to_microns(height)
        core_area = (self.value("cell_area") + macro_area) / self.value("utilization")
        sites = int(round_half_away(math.sqrt(core_area * self.value("aspect")) / site_width))
        rows = int(round_half_away(math.sqrt(core_area / self.value("aspect")) / row_height))
        print(f"floorplan: cells {self.value('cell_area'):.0f} um2, macros {macro_area:.0f} um2, "
              f"core {core_area:.0f} um2, {sites} sites by {rows} rows")

        margin_x = math.ceil(self.value("core_margin") / site_width) * site_width
        margin_y = math.ceil(self.value("core_margin") / row_height) * row_height
        core_width = sites * site_width
        core_height = rows * row_height
        die = (0, 0, core_width + 2 * margin_x, core_height + 2 * margin_y)
        core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
        self.die_dbu = tuple(to_dbu(value) for value in die)
        self.core_dbu = tuple(to_dbu(value) for value in core)
        return [("die", *die), ("core", *core)]

    # Positions snap up to the site and row grid of the core, so halos end on whole rows.
    def put(self, name, x, y, orient):
        core_lx, core_ly, _, _ = self.core()
        site_width = self.value("site_width")
        row_height = self.value("row_height")
        x = core_lx + math.ceil((x - core_lx) / site_width - 1e-6) * site_width
        y = core_ly + math.ceil((y - core_ly) / row_height - 1e-6) * row_height
        location = (to_dbu(x), to_dbu(y))
        width, height = self.size(name)
        extent = (height, width) if orient in ("R90", "R270") else (width, height)
        box = (location[0], location[1], location[0] + extent[0], location[1] + extent[1])
        self.places[name] = (orient, location, box)
        print(f"macro {name:<50} {orient:<4} {x:9.2f} {y:9.2f}")
        return ("macro", name, orient, x, y)

    def macros(self):
        core_lx, core_ly, core_ux, core_uy = self.core()
        core_width = core_ux - core_lx
        core_height = core_uy - core_ly
        site_width = self.value("site_width")
        row_height = self.value("row_height")
        halo = self.value("macro_halo")
        records = []

        # Pulse list: upright facing pairs side by side from the west edge, pins towards a vertical
        # channel. Horizontal wires cross the memories on Metal5, vertical wires take the channels and
        # the gaps between pairs, and the channel mouths open north into the front end's logic.
        pulse_list = self.by_master(PULSE_LIST_MASTER)
        pairs = list(zip(pulse_list[0::2], pulse_list[1::2]))
        x = core_lx
        for (west, east), channel in zip(pairs, self.channel_widths(len(pairs))):
            records.append(self.put(west, x, core_ly, "R90"))
            records.append(self.put(east, to_microns(self.bbox(west)[2]) + channel, core_ly, "R270"))
            x = to_microns(self.bbox(east)[2]) + 2 * halo

        # The channels between facing memories hold only the cells wired straight to the memories'
        # pins, the read registers and the last gates before the inputs; clock, reset and tie nets
        # are left out by their fanout. Other logic placed there would need horizontal wires, which
        # the memories block on Metal1 to Metal4, and the detours round a pair cost far more than
        # the placer's wire model shows. Members are listed in the database's order of each net's
        # pins, which is the order that the group keeps.
        grouped = set()
        members = 0
        for pair, (west, east) in enumerate(pairs):
            channel = f"channel_{pair}"
            low, high = self.bbox(west), self.bbox(east)
            records.append(("channel", channel, low[2], low[1], high[0], low[3]))
            for memory in (west, east):
                connections = self.connections.get(memory, {})
                for pin in self.masters[self.instances[memory]]["pins"]:
                    net = connections.get(pin["name"])
                    if net is None or len(self.nets[net]) > CHANNEL_FANOUT:
                        continue
                    for instance, _ in self.nets[net]:
                        if self.instances[instance] in self.blocks or instance in grouped:
                            continue
                        grouped.add(instance)
                        records.append(("member", channel, instance))
                        members += 1
        print(f"channels: {members} cells at the pulse list pins")

        # Where the settings give a depth, the rows just north of each channel are kept free of
        # cells in global placement, so that the pair's wires fan out of the channel over them.
        if "channel_mouth_depth" in self.settings:
            depth = to_dbu(self.value("channel_mouth_depth"))
            for west, east in pairs:
                low, high = self.bbox(west), self.bbox(east)
                records.append(("mouth", low[2], low[3], high[0], low[3] + depth))

        # back end: attributes on the east edge, turned so that the pins face west
        for name in self.by_master(ATTRIBUTE_MASTER):
            width = to_microns(self.size(name)[1])
            x = core_lx + math.floor((core_width - width) / site_width) * site_width
            records.append(self.put(name, x, core_ly, "R270"))

        # lanes: the lane memories lie flat in a row along the north edge, pins south into the
        # lanes, with gaps for the north pins between them and the APB pins east of the row. A lane
        # memory that leaves no such gap lies flat on the south edge instead, pins north, centred
        # between the pulse list and the attribute memory.
        x = core_lx
        south = []
        for name in self.by_master(LANE_MASTER):
            width, height = (to_microns(value) for value in self.size(name))
            if x + width > core_ux - self.value("lane_memory_gap"):
                south.append(name)
                continue
            y = core_ly + math.floor((core_height - height) / row_height) * row_height
            records.append(self.put(name, x, y, "R0"))
            x = to_microns(self.bbox(name)[2]) + self.value("lane_memory_gap")
        if south:
            west = max(to_microns(self.bbox(name)[2]) for name in pulse_list) + 2 * halo
            east = min(to_microns(self.bbox(name)[0]) for name in self.by_master(ATTRIBUTE_MASTER)) - 2 * halo
            widths = [to_microns(self.size(name)[0]) for name in south]
            spare = east - west - sum(widths)
            if spare < 0:
                raise SystemExit(f"no room on the south edge for {', '.join(south)}")
            x = west + spare / (len(south) + 1)
            for name, width in zip(south, widths):
                records.append(self.put(name, x, core_ly, "MX"))
                x = x + width + spare / (len(south) + 1)

            # On a narrow core a south lane memory can end closer to the attribute memory's pin edge
            # than the narrowest pair channel. The attribute memory then rises to the first row above
            # the lane memories, so that its pins face open core over them, and keeps its place in
            # the order of the records.
            reach = min(self.channel_widths(len(pairs)))
            top = max(to_microns(self.bbox(name)[3]) for name in south)
            for name in self.by_master(ATTRIBUTE_MASTER):
                pin_edge = to_microns(self.bbox(name)[0])
                if any(to_microns(self.bbox(lane)[2]) + reach > pin_edge for lane in south):
                    index = next(index for index, record in enumerate(records)
                                 if record[0] == "macro" and record[1] == name)
                    records[index] = self.put(name, pin_edge, top, "R270")

        unplaced = [name for name in self.memories if name not in self.places]
        if unplaced:
            raise SystemExit(f"no place planned for {', '.join(unplaced)}")

        # Halos. The memories have a wide Metal1 rail along the pin edge, which their LEF hides in one
        # Metal1 obstruction over the whole macro. The router keeps only the minimum spacing from an
        # obstruction, 0.18 um, where the rail needs 0.22 over a parallel run of 1 um, so a Metal1
        # blockage 0.04 um wide lines the pin edge. It leaves a gap at each signal pin, shorter than
        # that run, for the pin's access.
        rail_margin = to_dbu(RAIL_MARGIN)
        access_margin = to_dbu(ACCESS_MARGIN)
        for name in self.memories:
            records.append(("halo", name, to_dbu(halo)))

            # pin edge and the pins along it
            orient, location, box = self.places[name]
            pins = []
            for pin in self.masters[self.instances[name]]["pins"]:
                if pin["use"] != "SIGNAL" or not pin["rects"]:
                    continue
                shape = (min(rect[0] for rect in pin["rects"]), min(rect[1] for rect in pin["rects"]),
                         max(rect[2] for rect in pin["rects"]), max(rect[3] for rect in pin["rects"]))
                pins.append(transform(shape, orient, location, self.size(name)))
            first = pins[0]
            edge = min([(first[0] - box[0], "west"), (box[2] - first[2], "east"),
                        (first[1] - box[1], "south"), (box[3] - first[3], "north")], key=lambda side: side[0])[1]
            if edge in ("west", "east"):
                spans = [(pin[1] - access_margin, pin[3] + access_margin) for pin in pins]
                low, end = box[1], box[3]
            else:
                spans = [(pin[0] - access_margin, pin[2] + access_margin) for pin in pins]
                low, end = box[0], box[2]

            # blockage pieces between the pin gaps
            for gap_low, gap_high in sorted(spans, key=lambda span: span[0]) + [(end, end)]:
                if gap_low > low:
                    piece = {"west": (box[0] - rail_margin, low, box[0], gap_low),
                             "east": (box[2], low, box[2] + rail_margin, gap_low),
                             "south": (low, box[1] - rail_margin, gap_low, box[1]),
                             "north": (low, box[3], gap_low, box[3] + rail_margin)}[edge]
                    records.append(("blockage", "Metal1", *piece))
                low = max(low, gap_high)
        return records

    # highest edge, with its halo, of the memories in the south half of the core within an x range
    def memory_top(self, x_low, x_high):
        top = 0.0
        floor = (self.core()[1] + self.core()[3]) / 2
        for name in self.memories:
            box = self.bbox(name)
            if to_microns(box[2]) < x_low or to_microns(box[0]) > x_high or to_microns(box[1]) > floor:
                continue
            top = max(top, to_microns(box[3]) + self.value("macro_halo"))
        return top

    # pins
    def pins(self):
        die_width = to_microns(self.die_dbu[2])
        core_lx, _, core_ux, core_uy = self.core()
        core_width = core_ux - core_lx
        shares = [number(share) for share in words(self.settings["region_shares"])]
        lanes_x = core_lx + shares[0] * core_width
        back_end_x = lanes_x + shares[1] * core_width
        halo = self.value("macro_halo")
        records = []

        # memories along the north edge, west to east, and the free stretches of that edge between them
        north_row = sorted(((to_microns(box[0]), to_microns(box[2]), to_microns(box[1]))
                            for box in map(self.bbox, self.memories)
                            if to_microns(box[3]) > core_uy - self.value("row_height")),
                           key=lambda memory: memory[0])
        gaps = []
        x = core_lx
        row_floor = core_uy
        for low, high, bottom in north_row:
            if low - x > 2 * halo / 2:
                gaps.append((x, low))
            x = high
            row_floor = min(row_floor, bottom - halo)
        gaps.append((x, die_width - core_lx))

        # event bus: bit i at one height on both edges, bit 0 southmost, in a band under the north row
        bits = self.ports["event_in"]
        event_band = self.value("event_band")
        event_pitch = self.value("event_pitch")
        event_low = row_floor - event_band + (event_band - (bits - 1) * event_pitch) / 2
        event_low = round_half_away(event_low / TRACK) * TRACK
        for bit in range(bits):
            y = event_low + bit * event_pitch
            records.append(("pin", f"event_in[{bit}]", self.settings["pin_layer_ew"], 0, y))
            records.append(("pin", f"event_out[{bit}]", self.settings["pin_layer_ew"], die_width, y))
        event_floor = row_floor - event_band

        # west: samples above the pulse list
        records.append(("range", "left", self.memory_top(0, lanes_x), event_floor,
                        "sample_valid sample_first sample_data[*]"))

        # east: replies above the attribute memory
        records.append(("range", "right", self.memory_top(back_end_x, die_width), event_floor,
                        "reply_tvalid reply_tready reply_tdata[*]"))

        # north: test in the first gap of the row, core clock and reset in the second, APB east of it
        records.append(("range", "top", *gaps[0], "scan_en test_mode scan_in[*] scan_out[*]"))
        records.append(("range", "top", *gaps[1], "clk rst_n"))
        records.append(("range", "top", *gaps[-1], "pclk presetn apb_*"))
        return records

    # regions: the three columns, and under each lane memory the lane's own column
    def regions(self):
        core_lx, core_ly, core_ux, core_uy = self.core()
        core_width = core_ux - core_lx
        records = []
        x = core_lx
        for name, share in zip(words(self.settings["region_names"]), words(self.settings["region_shares"])):
            width = number(share) * core_width
            records.append(("region", name, x, core_ly, x + width, core_uy))
            x = x + width
        for lane, name in enumerate(self.by_master(LANE_MASTER)):
            box = self.bbox(name)
            if self.places[name][0] == "MX":
                # a south memory's lane lies above it, up to the middle of the core
                records.append(("region", f"lane {lane}", to_microns(box[0]), to_microns(box[3]),
                                to_microns(box[2]), (core_ly + core_uy) / 2))
                continue
            records.append(("region", f"lane {lane}", to_microns(box[0]), core_ly,
                            to_microns(box[2]), to_microns(box[1])))
        return records


def field(value):
    # repr is the shortest text that reads back as the same double, as in Tcl
    return repr(value) if isinstance(value, float) else str(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True, help="folder of the plan files")
    args = parser.parse_args()

    plan = Plan(read_settings(args.settings), args.netlist)
    parts = {"floorplan": plan.outline(), "macros": plan.macros(), "pins": plan.pins(), "regions": plan.regions()}

    os.makedirs(args.out, exist_ok=True)
    for part, records in parts.items():
        path = os.path.join(args.out, f"{part}.tsv")
        with open(path + ".new", "w") as out:
            for record in records:
                out.write("\t".join(field(value) for value in record) + "\n")
        os.replace(path + ".new", path)
        print(f"{path}: {len(records)} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
