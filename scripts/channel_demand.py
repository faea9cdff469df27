#!/usr/bin/env python3
"""Count the routed wires that cross lines across each signature channel of a routed DEF, against
the vertical tracks that the channel offers at the global route's capacity cuts."""
import argparse
import re
import sys

VERTICAL = ("Metal2", "Metal4")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True, help="settings that give the layer adjustments")
    parser.add_argument("--depths", default="0,36,100,200,400,600",
                        help="lines below the channel's north end, in microns")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    adjustments = dict(zip(settings["layer_adjustments"].split()[0::2],
                           (float(value) for value in settings["layer_adjustments"].split()[1::2])))
    depths = [float(value) for value in args.depths.split(",")]

    channels = []
    pitches = {}
    units = None
    crossings = None
    net = None
    nets = 0
    with open(args.def_file) as lines:
        section = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "TRACKS" and words[1] == "X" and words[-2] in VERTICAL:
                pitches[words[-2]] = int(words[6]) / units
            elif words[0] in ("REGIONS", "NETS", "SPECIALNETS") and len(words) == 3:
                section = words[0]
                if section == "NETS":
                    if not channels:
                        raise SystemExit(f"{args.def_file}: no channel regions")
                    crossings = {(channel[0], depth, layer): set()
                                 for channel in channels for depth in depths for layer in VERTICAL}
            elif words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
            elif section == "REGIONS" and words[0] == "-" and words[1].startswith("channel_"):
                values = [int(value) for value in re.findall(r"-?\d+", line.split(None, 2)[2])]
                channels.append((words[1], *(value / units for value in values[:4])))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    nets += 1
                match = re.search(r"(Metal\d) \( (-?\d+) (-?\d+) \) \( \* (-?\d+) \)", line)
                if match and match.group(1) in VERTICAL:
                    layer = match.group(1)
                    x = int(match.group(2)) / units
                    low, high = sorted((int(match.group(3)) / units, int(match.group(4)) / units))
                    for name, x_low, y_low, x_high, y_high in channels:
                        if not x_low < x < x_high:
                            continue
                        for depth in depths:
                            if low < y_high - depth < high:
                                crossings[(name, depth, layer)].add(net)
    if crossings is None or nets == 0:
        raise SystemExit(f"{args.def_file}: no NETS section")
    missing = [layer for layer in VERTICAL if layer not in pitches]
    if missing:
        raise SystemExit(f"{args.def_file}: no tracks for {' '.join(missing)}")

    # usable vertical tracks a micron of channel width at the flow's capacity cuts
    per_micron = sum((1 - adjustments.get(layer, 0.0)) / pitches[layer] for layer in VERTICAL)
    print(f"vertical tracks: {' + '.join(f'{layer} 1/{pitches[layer]:g} um x {1 - adjustments.get(layer, 0.0):g}' for layer in VERTICAL)}"
          f" = {per_micron:.3f} a micron")
    print(f"{'channel':<10} {'width_um':>8} {'depth_um':>8} " + " ".join(f"{layer:>7}" for layer in VERTICAL)
          + f" {'wires':>6} {'tracks':>7} {'use':>6}")
    for name, x_low, y_low, x_high, y_high in channels:
        width = x_high - x_low
        for depth in depths:
            counts = [len(crossings[(name, depth, layer)]) for layer in VERTICAL]
            tracks = width * per_micron
            print(f"{name:<10} {width:8.2f} {depth:8.0f} " + " ".join(f"{count:7d}" for count in counts)
                  + f" {sum(counts):6d} {tracks:7.0f} {sum(counts) / tracks:6.1%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
