#!/usr/bin/env python3
"""Bad copies of a placed DEF for the spare cell check."""

import argparse
import re
import sys

TIE_NET = re.compile(r"spare_\S+_tie_\S+$")


def net_statements(lines):
    """First and last line index and words of every statement in the NETS section."""
    inside = False
    statement = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["NETS"]:
            inside = True
            continue
        if words[:2] == ["END", "NETS"]:
            return
        if not inside or not words:
            continue
        if statement is None:
            statement = [index, index, []]
        statement[1] = index
        statement[2].extend(words)
        if words[-1] == ";":
            yield statement
            statement = None


def connections(words):
    pins = []
    index = 2
    while words[index] == "(":
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    return pins, index


def spare_input(pins):
    """The spare cell's pin on a tie net (the pin that is not the tie's)."""
    return next(pin for pin in pins if "_tie_" not in pin[0])


def replace(lines, statement, words):
    first, last, _ = statement
    lines[first:last + 1] = ["    " + " ".join(words) + "\n"] + [""] * (last - first)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["share", "open", "unnamed", "garbled"])
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    lines = open(args.source).readlines()

    if args.fault == "unnamed":
        lines = [line.replace("spare_", "extra_") for line in lines]
        print("every spare_ name became extra_")
    else:
        ties = [statement for statement in net_statements(lines) if TIE_NET.match(statement[2][1])]
        if len(ties) < 2:
            print("the DEF has fewer than two spare tie nets")
            return 2
        first = ties[0]
        pins, end = connections(first[2])
        gate, pin = spare_input(pins)
        if args.fault == "share":
            # the input of another spare cell joins the first tie net
            second = next(statement for statement in ties[1:] if spare_input(connections(statement[2])[0])[0] != gate)
            moved = spare_input(connections(second[2])[0])
            words = second[2]
            at = words.index(moved[0]) - 1
            replace(lines, second, words[:at] + words[at + 4:])
            replace(lines, first, first[2][:end] + ["(", *moved, ")"] + first[2][end:])
            print(f"{moved[0]} {moved[1]} joined {first[2][1]} with {gate} {pin}")
        elif args.fault == "open":
            at = first[2].index(gate) - 1
            replace(lines, first, first[2][:at] + first[2][at + 4:])
            print(f"{gate} {pin} left open")
        else:
            at = first[2].index(gate) + 2
            replace(lines, first, first[2][:at] + first[2][at + 1:])
            print(f"connection {gate} {pin} of {first[2][1]} left without its ')'")
    open(args.target, "w").writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
