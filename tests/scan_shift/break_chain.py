#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from scan_shift_bench import Netlist, TraceError, library_outputs  # noqa: E402


def instance_span(text, cell, name):
    match = re.search(re.escape(cell) + r"\s+" + re.escape(name) + r"\s*\(", text)
    if not match:
        raise TraceError(f"instance {name} not found in the text")
    return match.start(), text.index(");", match.end()) + 2


def connection(block, pin):
    match = re.search(r"\.\s*" + pin + r"\s*\(\s*(\\\S+|[^\s()]+)\s*\)", block)
    if not match:
        raise TraceError(f"pin {pin} not found in '{block[:80]}'")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--library", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--fault", choices=("scan_data", "scan_enable", "bypass"), required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, "garble_resolver", library_outputs(arguments.library))
    elements, _, _ = netlist.trace(arguments.chain)
    flops = [name for kind, name in elements if kind == "flop"]
    middle = len(flops) // 2
    name = flops[middle]
    with open(arguments.netlist) as handle:
        text = handle.read()
    start, end = instance_span(text, netlist.cells[name], name)
    block = text[start:end]

    # scan_data: the scan input takes the flop's own functional data
    # scan_enable: the flop leaves shift mode
    # bypass: the scan input skips the flop before it
    if arguments.fault == "scan_data":
        replacement = connection(block, "D").group(1)
        pin = "SCD"
    elif arguments.fault == "scan_enable":
        replacement = "1'b0"
        pin = "SCE"
    else:
        source = flops[middle - 2]
        source_start, source_end = instance_span(text, netlist.cells[source], source)
        replacement = connection(text[source_start:source_end], "Q").group(1)
        pin = "SCD"
    target = connection(block, pin)
    block = block[:target.start(1)] + replacement + " " + block[target.end(1):]
    with open(arguments.out, "w") as handle:
        handle.write(text[:start] + block + text[end:])
    print(f"{arguments.fault}: chain {arguments.chain} flop {middle} of {len(flops)} ({name}), {pin} now on {replacement}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
