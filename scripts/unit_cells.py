#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_cells.py  Cells and area of a flat netlist by top-level instance
# ----------------------------------------------------------------------------

import re
import sys
from collections import defaultdict

# unit_cells.py NETLIST LEF..
netlist, lefs = sys.argv[1], sys.argv[2:]

sizes = {}
for lef in lefs:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = float(words[1]) * float(words[3])

instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
cells = defaultdict(int)
area = defaultdict(float)
for line in open(netlist):
    found = instance.match(line)
    if not found or found.group(1) not in sizes:
        continue
    name = found.group(2).lstrip("\\")
    unit = name.split(".")[0] if "." in name else "(top)"
    if sizes[found.group(1)] > 100.0:
        unit = "(macros)"
    cells[unit] += 1
    area[unit] += sizes[found.group(1)]

print(f"{'Unit':<24} {'Cells':>8} {'Area um2':>10}")
for unit in sorted(cells, key=lambda name: -cells[name]):
    print(f"{unit:<24} {cells[unit]:>8} {area[unit]:>10.1f}")
logic = [unit for unit in cells if unit != "(macros)"]
print(f"{'Total cells':<24} {sum(cells[u] for u in logic):>8} {sum(area[u] for u in logic):>10.1f}")
