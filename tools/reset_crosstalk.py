#!/usr/bin/env python3
"""Reset tree nets that laypnr's crosstalk estimate names, from the logs of tools/reset_crosstalk.tcl.

Each log holds one look of the estimate at a stage's database. RSZ-9971 gives the count of nets
ahead of set or reset pins that the repair left over the estimate's threshold and names the worst
of them. A clean look prints no RSZ-9971 at all, so a log counts only if it ends with the look's
own closing line; a log without it, or with an estimate line that this script cannot read,
fails. A look at a stage given with --clean also fails where it names a reset tree net, or where
its worst net is another net, below which tree nets would not be seen.
"""
import argparse
import re
import sys

CLOSING = re.compile(r"^crosstalk look at (\S+): done$")
SUMMARY = re.compile(r"\[INFO RSZ-9970\] Found (\d+) net\(s\) ahead of set or reset pins or into blocks "
                     r"that switching neighbours could flip\.$")
NAMED = re.compile(r"\[WARNING RSZ-9971\] Switching neighbours could flip (\d+) net\(s\) ahead of set or reset "
                   r"pins: (\S+) may move by ([0-9.]+) of the supply\. .*$")


class Unread(Exception):
    pass


def read_log(path):
    warnings = []
    stage = None
    with open(path, errors="replace") as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            closing = CLOSING.match(line)
            if closing:
                stage = closing.group(1)
                continue
            if "RSZ-9970" not in line and "RSZ-9971" not in line:
                continue
            named = NAMED.search(line)
            if SUMMARY.search(line):
                continue
            if named:
                warnings.append((int(named.group(1)), named.group(2), float(named.group(3))))
            else:
                raise Unread(f"{path}:{number}: unread line of the estimate: {line}")
    if stage is None:
        raise Unread(f"{path}: no closing line of the look, so the estimate did not run to its end")
    return stage, warnings


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("logs", nargs="+", help="logs of tools/reset_crosstalk.tcl")
    parser.add_argument("--prefix", default="reset_tree_", help="name prefix of the reset tree nets")
    parser.add_argument("--clean", action="append", default=[], metavar="STAGE",
                        help="stage whose look must name no net, reset tree or other")
    args = parser.parse_args()

    failed = False
    for path in args.logs:
        try:
            stage, warnings = read_log(path)
        except (Unread, OSError) as error:
            print(error, file=sys.stderr)
            return 2
        named = sorted({name for _, name, _ in warnings if name.startswith(args.prefix)})
        held = max((count for count, _, _ in warnings), default=0)
        text = f"{stage:<13} {held:3d} nets over the threshold"
        undecided = False
        if warnings:
            count, name, share = max(warnings, key=lambda warning: warning[2])
            text += f", worst {name} at {share:.2f} of the supply"
            undecided = not name.startswith(args.prefix)
        text += f"; reset tree nets named: {len(named)}"
        if named:
            text += " (" + ", ".join(named) + ")"
        if undecided:
            text += "; tree nets below the worst are not seen"
        if stage in args.clean and (named or undecided):
            text += "; FAIL: must be clean"
            failed = True
        print(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
