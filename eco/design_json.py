#!/usr/bin/env python3
# =============================================================================
# design_json.py : patched design.json with paths from the project root
# =============================================================================

import json
import sys

source, target, prefix = sys.argv[1:4]
design = json.load(open(source))


def moved(value):
    if isinstance(value, list):
        return [moved(item) for item in value]
    if isinstance(value, str):
        return prefix.rstrip("/") + "/" + value
    return value


for key in ("files", "inc", "spec", "model"):
    design[key] = moved(design.get(key))
for key in ("files", "inc", "data"):
    design["bench"][key] = moved(design["bench"].get(key))
# The bench reads its cases from the folder that +cases names.
cases = prefix.rstrip("/") + "/tests/cases"
design["bench"]["plusargs"] = [entry + " +cases=" + cases for entry in design["bench"]["plusargs"]]
for key in ("config", "sdc"):
    design["flow"][key] = moved(design["flow"].get(key))

with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
