#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_copy.py  Design description of a patched copy of the sources
# ----------------------------------------------------------------------------

# The copy holds rtl/, tb/ and models/. Its sources and bench are named by
# their paths from the project's root; the specification, flow settings
# and constraints stay the project's own.

import json
import sys

design_file, copy_folder = sys.argv[1], sys.argv[2].rstrip("/")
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

json.dump(design, sys.stdout, indent=2)
print()
