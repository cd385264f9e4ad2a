#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_copy.py  Design description of a patched copy of the sources
# ----------------------------------------------------------------------------

# The copy holds rtl/, tb/ and models/. Its sources and bench are named by
# their paths from the project's root; the specification, flow settings
# and constraints stay the project's own.

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design_file")
parser.add_argument("copy_folder")
parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                    help="another period and target for a clock of the copy")
parser.add_argument("--sdc", action="append", default=[], help="the copy's flow constraints, in place of the project's")
args = parser.parse_args()
design_file, copy_folder = args.design_file, args.copy_folder.rstrip("/")
copied = ("rtl/", "tb/", "models/")


def moved(path):
    return f"{copy_folder}/{path}" if path.startswith(copied) else path


with open(design_file) as handle:
    design = json.load(handle)

design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])

# Clocks and constraints of a speed grade
for setting in args.clock:
    port, period = setting.split("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if len(clocks) != 1:
        parser.error(f"the design has no clock on port {port}")
    clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
if args.sdc:
    design["flow"]["sdc"] = args.sdc

json.dump(design, sys.stdout, indent=2)
print()
