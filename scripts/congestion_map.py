#!/usr/bin/env python3
"""Picture of the global route's overflowing cells over the die, vertical and horizontal apart."""
import argparse
import os
import re
import struct
import sys
import zlib

BACKGROUND = (255, 255, 255)
MEMORY = (150, 150, 150)
OUTLINE = (0, 0, 0)
VERTICAL = (30, 90, 200)
HORIZONTAL = (220, 60, 30)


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
            match = re.match(r"\s*- \S+ (RM_IHPSG13_1P_(\d+)x(\d+)\S*) .*?\( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                memories.append((match.group(1), int(match.group(4)) / units, int(match.group(5)) / units,
                                 match.group(6)))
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


def read_congestion(path):
    cells = []
    kind = None
    amount = None
    for line in open(path):
        match = re.match(r"violation type: (\w+) congestion", line)
        if match:
            kind = match.group(1)
            continue
        match = re.search(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
        if match:
            amount = int(match.group(3))
            continue
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            if kind not in ("Vertical", "Horizontal") or amount is None:
                raise SystemExit(f"{path}: box without a congestion kind and amount: {line.strip()}")
            cells.append((kind, amount, *(float(value) for value in match.groups())))
            kind = amount = None
    return cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                    for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("congestion", help="congestion report of the global route")
    parser.add_argument("def_file", help="DEF with the die and the memories")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the memories")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--route-log", required=True,
                        help="log of the global route stage, whose congestion table says whether a report is due")
    args = parser.parse_args()

    die, memories = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)

    # The router writes the report only when the route overflows; the stage removes an older one first.
    tables = re.findall(r"^Total\s+\d+\s+\d+\s+\S+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$", open(args.route_log).read(), re.M)
    if not tables:
        raise SystemExit(f"{args.route_log}: no congestion table")
    overflow = int(tables[-1])
    if overflow == 0:
        cells = []
    elif os.path.exists(args.congestion):
        cells = read_congestion(args.congestion)
    else:
        raise SystemExit(f"the route overflows by {overflow} tracks and {args.congestion} is missing")
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int(round((die[3] - die[1]) * scale))
    pixels = [BACKGROUND] * (width * height)

    def fill(x_low, y_low, x_high, y_high, colour):
        left = max(0, int((x_low - die[0]) * scale))
        right = min(width, max(left + 1, int((x_high - die[0]) * scale)))
        top = max(0, int((die[3] - y_high) * scale))
        bottom = min(height, max(top + 1, int((die[3] - y_low) * scale)))
        for row in range(top, bottom):
            pixels[row * width + left:row * width + right] = [colour] * (right - left)

    for master, x, y, orient in memories:
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        w, h = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90", "W", "E", "FW", "FE"):
            w, h = h, w
        fill(x, y, x + w, y + h, MEMORY)

    totals = {"Vertical": 0, "Horizontal": 0}
    for kind, amount, x_low, y_low, x_high, y_high in sorted(cells, key=lambda cell: cell[1]):
        totals[kind] += amount
        base = VERTICAL if kind == "Vertical" else HORIZONTAL
        strength = min(1.0, 0.35 + 0.15 * amount)
        colour = tuple(int(255 - (255 - value) * strength) for value in base)
        fill(x_low, y_low, x_high, y_high, colour)

    for x in range(width):
        pixels[x] = OUTLINE
        pixels[(height - 1) * width + x] = OUTLINE
    for y in range(height):
        pixels[y * width] = OUTLINE
        pixels[y * width + width - 1] = OUTLINE
    write_png(args.png, width, height, pixels)
    print(f"congestion map: overflow {overflow} tracks in the route log, {len(cells)} overflowing cells, "
          f"vertical {totals['Vertical']}, horizontal {totals['Horizontal']}, {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
