#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_cells.py  Kit cell models for every threshold flavour
# ----------------------------------------------------------------------------

import os
import re
import sys

# netlist_cells.py OUT_FILE
out = sys.argv[1]

# The kit ships models of the RVT cells only. The LVT and SLVT cells have the
# same function, so each model is repeated under their names, and the
# primitive guards of the kit files keep the shared tables single.
folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
sources = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
flavours = ["R", "L", "SL"]

texts = []
for name in sources:
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        sys.exit(f"missing cell models: {path}")
    texts.append(open(path).read())

os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
with open(out + ".new", "w") as file:
    for flavour in flavours:
        for text in texts:
            file.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text))
            file.write("\n")
os.replace(out + ".new", out)
