#!/usr/bin/env python3
"""Copies RTL files with every module they declare renamed by a prefix, so that two copies of one
design can be compiled into a single simulation."""

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--prefix", required=True)
parser.add_argument("--out", required=True, help="folder for the renamed files")
parser.add_argument("files", nargs="+")
arguments = parser.parse_args()


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


declaration = re.compile(r"^(\s*module\s+)(\w+)\b", re.M)
# a statement that starts with a type name followed by parameters or an instance name and its ports
instantiation = re.compile(r"^(\s*)(\w+)(\s*(?:#\s*\(|\w+\s*\())", re.M)

sources = {}
declared = {}
for name in arguments.files:
    path = pathlib.Path(name)
    text = path.read_text()
    sources[path] = text
    for match in declaration.finditer(strip_comments(text)):
        if match.group(2) in declared:
            sys.exit(f"rename_modules: module {match.group(2)} declared in {declared[match.group(2)]} and {path}")
        declared[match.group(2)] = path
if not declared:
    sys.exit("rename_modules: no module declared in the given files")


def rename(match):
    if match.group(2) in declared:
        return f"{match.group(1)}{arguments.prefix}{match.group(2)}{match.group(3)}"
    return match.group(0)


out = pathlib.Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
written = []
instances = 0
for path, text in sources.items():
    renamed = declaration.sub(lambda match: f"{match.group(1)}{arguments.prefix}{match.group(2)}", text)
    renamed = instantiation.sub(rename, renamed)

    # Every statement that still reads like an instance must name a renamed module or one that the
    # copy does not declare (memory macros, standard cells), since a missed one would silently bind
    # the other copy's module.
    for match in instantiation.finditer(strip_comments(renamed)):
        word = match.group(2)
        if word in declared:
            sys.exit(f"rename_modules: {path}: instance of {word} left without the prefix")
        if word.startswith(arguments.prefix) and word[len(arguments.prefix):] in declared:
            instances += 1
    target = out / path.name
    if target in written:
        sys.exit(f"rename_modules: two files named {path.name}")
    target.write_text(renamed)
    written.append(target)

# no declared name may remain as a whole word outside comments, except as a hierarchical or
# port name after a dot
for target in written:
    code = strip_comments(target.read_text())
    for word in declared:
        for match in re.finditer(rf"(?<![.\w]){word}\b", code):
            line = code.count("\n", 0, match.start()) + 1
            sys.exit(f"rename_modules: {target}:{line}: {word} left without the prefix")

print(f"rename_modules: {len(declared)} modules and {instances} instances renamed with prefix {arguments.prefix} "
      f"in {len(written)} files under {out}")
