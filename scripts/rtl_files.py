#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rtl_files.py  Source list of the design, packages first
# ----------------------------------------------------------------------------

import glob
import json
import os

if os.path.exists("design.json"):
    with open("design.json") as handle:
        files = json.load(handle)["files"]
else:
    files = sorted(glob.glob("rtl/*.sv"), key=lambda name: (not name.endswith("_pkg.sv"), name))
print(" ".join(files))
