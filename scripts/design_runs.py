#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_runs.py  Bench runs added to a patched copy's design description
# ----------------------------------------------------------------------------

# design_runs.py DESIGN_JSON [RUN ..]: each RUN (the plusargs of one bench
# run, words joined by commas) is added to the bench's runs unless present.

import json
import sys

path = sys.argv[1]
with open(path) as handle:
    design = json.load(handle)
runs = design["bench"]["plusargs"]
for run in sys.argv[2:]:
    plusargs = run.replace(",", " ")
    if plusargs not in runs:
        runs.append(plusargs)
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
