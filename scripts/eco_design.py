#!/usr/bin/env python3
"""design.json of the ECO's source copy: the same design with its files taken from the copy."""

import json
import sys

source, copy_root, output = sys.argv[1], sys.argv[2], sys.argv[3]
design = json.load(open(source))


def moved(path):
    return f"{copy_root}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
bench["plusargs"] = [f"{arguments} +case_root={copy_root}/tests/cases" for arguments in bench["plusargs"]]
design["model"] = moved(design["model"])
json.dump(design, open(output, "w"), indent=1)
print(f"eco_design: {output}, {len(design['files'])} RTL files from {copy_root}")
