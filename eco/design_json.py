#!/usr/bin/env python3
"""design.json of the patched copy, with its paths taken from the project's root."""

import json
import sys

copy, output = sys.argv[1], sys.argv[2]
with open(copy + "/design.json") as stream:
    design = json.load(stream)


def rooted(path):
    return copy + "/" + path


design["files"] = [rooted(path) for path in design["files"]]
design["inc"] = [rooted(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [rooted(path) for path in bench["files"]]
bench["inc"] = [rooted(path) for path in bench["inc"]]
bench["data"] = [rooted(path) for path in bench["data"]]
# The bench reads its cases from tests/cases unless told otherwise
bench["plusargs"] = [args + " +cases=" + rooted("tests/cases") for args in bench["plusargs"]]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = rooted(design[key])
design["flow"]["config"] = rooted(design["flow"]["config"])
design["flow"]["sdc"] = [rooted(path) for path in design["flow"]["sdc"]]

with open(output, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
