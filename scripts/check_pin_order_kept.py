#!/usr/bin/env python3
"""Check that a pin order keeps a reference's edges and order, and each event bit at one height.

Supply straps follow the outline and are not compared.
"""

import argparse
import csv
import re
import sys

FIELDS = ["port", "direction", "edge", "offset_um", "layer", "width_um"]
EVENT = re.compile(r"^event_(in|out)\[(\d+)\]$")


def read_order(path):
    """Ports by edge in order of offset, and every port's row; errors for what cannot be read."""
    errors = []
    rows = {}
    try:
        with open(path) as stream:
            lines = [line for line in stream if not line.startswith("#")]
    except OSError as error:
        return {}, {}, [f"cannot read {path}: {error.strerror}"]
    reader = csv.reader(lines)
    header = next(reader, None)
    if header != FIELDS:
        return {}, {}, [f"{path}: header {header} is not {FIELDS}"]
    for number, fields in enumerate(reader, start=2):
        if len(fields) != len(FIELDS):
            errors.append(f"{path}: line {number} has {len(fields)} fields")
            continue
        row = dict(zip(FIELDS, fields))
        try:
            row["offset_um"] = float(row["offset_um"])
        except ValueError:
            errors.append(f"{path}: line {number}: offset '{row['offset_um']}' is not a number")
            continue
        if row["edge"] == "strap":
            continue
        if row["edge"] not in ("north", "south", "east", "west"):
            errors.append(f"{path}: line {number}: edge '{row['edge']}'")
            continue
        if row["port"] in rows:
            errors.append(f"{path}: line {number}: port {row['port']} twice")
            continue
        rows[row["port"]] = row
    if not rows and not errors:
        errors.append(f"{path}: no pins")
    edges = {}
    for row in sorted(rows.values(), key=lambda row: (row["edge"], row["offset_um"], row["port"])):
        edges.setdefault(row["edge"], []).append(row["port"])
    return edges, rows, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("order", help="pin order of the level, as scripts/pin_order.py writes it")
    parser.add_argument("--reference", required=True, help="pin order whose edges and order must be kept")
    options = parser.parse_args()

    edges, rows, errors = read_order(options.order)
    reference_edges, reference_rows, reference_errors = read_order(options.reference)
    errors += reference_errors

    if not errors:
        if set(rows) != set(reference_rows):
            for port in sorted(set(reference_rows) - set(rows)):
                errors.append(f"{port} missing")
            for port in sorted(set(rows) - set(reference_rows)):
                errors.append(f"{port} not in the reference")
        for port in sorted(set(rows) & set(reference_rows)):
            if rows[port]["edge"] != reference_rows[port]["edge"]:
                errors.append(f"{port} on the {rows[port]['edge']} edge, the reference's is {reference_rows[port]['edge']}")
        for edge, ports in sorted(reference_edges.items()):
            kept = [port for port in edges.get(edge, []) if port in reference_rows]
            if kept != ports:
                first = next(index for index, pair in enumerate(zip(kept, ports)) if pair[0] != pair[1]) \
                    if any(a != b for a, b in zip(kept, ports)) else min(len(kept), len(ports))
                errors.append(f"{edge} edge out of order from position {first}: "
                              f"{kept[first] if first < len(kept) else 'end'} where the reference has "
                              f"{ports[first] if first < len(ports) else 'end'}")

        heights = {}
        for port, row in rows.items():
            match = EVENT.match(port)
            if match:
                heights.setdefault(int(match.group(2)), {})[match.group(1)] = row["offset_um"]
        for bit, pair in sorted(heights.items()):
            if set(pair) != {"in", "out"}:
                errors.append(f"event bit {bit} has no {'out' if 'in' in pair else 'in'} pin")
            elif abs(pair["in"] - pair["out"]) > 0.0005:
                errors.append(f"event bit {bit} at {pair['in']:.3f} um west and {pair['out']:.3f} um east")
        if not heights:
            errors.append("no event bus pins")

    for error in errors[:20]:
        print(f"error: {error}", file=sys.stderr)
    if len(errors) > 20:
        print(f"error: and {len(errors) - 20} more", file=sys.stderr)
    if errors:
        print(f"PIN ORDER FAIL: {len(errors)} error(s) in {options.order}")
        return 1
    print(f"PIN ORDER PASS: {len(rows)} pins keep the edges and order of {options.reference}, "
          f"{len(heights)} event bits at one height each")
    return 0


if __name__ == "__main__":
    sys.exit(main())
