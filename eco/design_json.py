# Usage: python3 eco/design_json.py build/eco/src > build/eco/kmr_eco.json
# The patched copy's design.json, with its paths taken from the repository root

import json
import os
import sys

source = sys.argv[1]


def moved(path):
    copied = os.path.join(source, path)
    return copied if os.path.exists(copied) else path


with open(os.path.join(source, "design.json")) as handle:
    design = json.load(handle)

design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"] or []]
design["model"] = moved(design["model"])

bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"] or []]
bench["data"] = [moved(path) for path in bench["data"]]
cases = moved("tests/cases")
assert cases != "tests/cases", "the copy has no case files"
bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]

json.dump(design, sys.stdout, indent=2)
print()
