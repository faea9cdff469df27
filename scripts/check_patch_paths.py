#!/usr/bin/env python3
"""Refuse a patch that touches a file under any of the given folders.

Paths are read from the file headers of a unified or git diff, with the first component stripped
as patch -p1 does. Exit 0 when no touched file lies under a folder, 1 when one does, 2 when the
patch cannot be read or names no file.
"""

import argparse
import re
import sys

HEADER = re.compile(r"(?:--- |\+\+\+ |rename from |rename to |copy from |copy to )(\S+)")
GIT_HEADER = re.compile(r"diff --git (\S+) (\S+)$")
HUNK = re.compile(r"@@ -\d+(?:,(\d+))? \+\d+(?:,(\d+))? @@")


def strip_first(path, stripped):
    if not stripped:
        return path
    return path.split("/", 1)[1] if "/" in path else None


def touched(lines):
    paths = set()
    old_left = new_left = 0
    for line in lines:
        line = line.rstrip("\n")

        # hunk bodies are skipped by their counts, so a removed line that begins with two dashes
        # is never taken for a header
        if old_left > 0 or new_left > 0:
            if line.startswith("-"):
                old_left -= 1
            elif line.startswith("+"):
                new_left -= 1
            elif line.startswith("\\"):
                continue
            else:
                old_left -= 1
                new_left -= 1
            continue
        hunk = HUNK.match(line)
        if hunk:
            old_left = int(hunk.group(1)) if hunk.group(1) is not None else 1
            new_left = int(hunk.group(2)) if hunk.group(2) is not None else 1
            continue

        line = line.split("\t")[0]
        git = GIT_HEADER.match(line)
        if git:
            paths.update(strip_first(path, True) for path in git.groups())
            continue
        header = HEADER.match(line)
        if not header or header.group(1) == "/dev/null":
            continue
        paths.add(strip_first(header.group(1), line.startswith(("--- ", "+++ "))))
    if None in paths:
        raise ValueError("a file header has no folder to strip")
    return sorted(paths)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch")
    parser.add_argument("--keep-out", nargs="+", required=True, metavar="FOLDER")
    args = parser.parse_args()

    try:
        with open(args.patch) as stream:
            paths = touched(stream)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"{args.patch}: {error}")
        return 2
    if not paths:
        print(f"{args.patch}: names no file")
        return 2

    folders = [folder.strip("/") + "/" for folder in args.keep_out]
    refused = [path for path in paths if path.startswith(tuple(folders))]
    for path in paths:
        print(f"{'refused' if path in refused else 'touched'}  {path}")
    if refused:
        print(f"{args.patch}: {len(refused)} of {len(paths)} files lie under {' '.join(args.keep_out)}")
        return 1
    print(f"{args.patch}: {len(paths)} files, none under {' '.join(args.keep_out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
