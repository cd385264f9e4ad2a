#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_order.py  Pin order of both outlines from their DEFs
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="DEF of the base outline")
parser.add_argument("--reduced", required=True, help="DEF of the reduced outline")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    found = {}
    for entry in section.split("\n    - ")[1:]:
        match = re.match(r"(\S+) \+ NET .*?\+ USE (\w+).*?\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)\s+\+ PLACED \( (\S+) (\S+) \) N ;",
                         entry, re.S)
        if not match:
            continue
        name, use, layer, x0, y0, x1, y1, x, y = match.groups()
        if use != "SIGNAL":
            continue
        x0, y0, x1, y1, x, y = (int(value) for value in (x0, y0, x1, y1, x, y))
        left, right, bottom, top = x + x0, x + x1, y + y0, y + y1
        edge = ("west" if left <= die[0] else "east" if right >= die[2] else
                "south" if bottom <= die[1] else "north" if top >= die[3] else "inside")
        found[name] = (edge, layer, (left + right) / 2 / units, (bottom + top) / 2 / units)
    if not found:
        sys.exit(f"no pins read from {path}")
    return found


base = pins(args.base)
reduced = pins(args.reduced)
if set(base) != set(reduced):
    sys.exit("the outlines have different pins: " + ", ".join(sorted(set(base) ^ set(reduced))[:5]))

edges = ("west", "north", "east", "south")
lines = [
    "# Pin order of the FDU, written by scripts/pin_order.py (make pin-order)",
    "# from the routed DEFs of the base and the reduced outline. Do not edit.",
    "# Pins are counted along each edge: west and east from south to north,",
    "# north and south from west to east. Coordinates are pin centres in um.",
    "#",
    f"# {'edge':<6} {'index':>5}  {'pin':<20} {'layer':<5} {'x base':>9} {'x reduced':>9} {'y':>9}",
]
for edge in edges:
    names = [name for name in base if base[name][0] == edge]
    vertical = edge in ("west", "east")
    names.sort(key=lambda name: base[name][3] if vertical else base[name][2])
    for index, name in enumerate(names):
        _, layer, x, y = base[name]
        reduced_edge, _, reduced_x, reduced_y = reduced[name]
        if reduced_edge != edge:
            sys.exit(f"pin {name} is on the {edge} edge of the base and the {reduced_edge} edge of the reduced outline")
        lines.append(f"  {edge:<6} {index:>5}  {name:<20} {layer:<5} {x:>9.3f} {reduced_x:>9.3f} {y:>9.3f}")
inside = [name for name in base if base[name][0] == "inside"]
if inside:
    sys.exit(f"{len(inside)} pins are not on an edge, first {inside[0]}")

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"wrote {args.out}: {len(base)} pins")
