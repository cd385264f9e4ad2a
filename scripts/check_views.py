#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py  Hand-off views against the routed layout
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--slow", required=True, help="slow corner Liberty")
parser.add_argument("--fast", required=True, help="fast corner Liberty")
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print("FAIL " + text)


def read(path):
    with open(path) as handle:
        return handle.read()


# Layout
layout = read(args.def_file)
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", layout).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", layout).groups()]
die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
pins_section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", layout, re.S).group(1)
layout_pins = {}
for name, direction in re.findall(r"- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)", pins_section, re.S):
    layout_pins[name] = direction.lower()
if not layout_pins:
    fail(f"no pins read from {args.def_file}")

# Abstract
abstract = read(args.lef)
size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", abstract)
if not size:
    fail(f"no SIZE in {args.lef}")
else:
    lef_size = (float(size.group(1)), float(size.group(2)))
    if any(abs(a - b) > 0.001 for a, b in zip(lef_size, die_size)):
        fail(f"abstract is {lef_size[0]} x {lef_size[1]} um, die is {die_size[0]} x {die_size[1]} um")
    else:
        print(f"abstract size {lef_size[0]} x {lef_size[1]} um equals the die")
lef_pins = set(re.findall(r"^\s*PIN (\S+)", abstract, re.M))
for name in sorted(set(layout_pins) - lef_pins):
    fail(f"pin {name} is missing from the abstract")
for name in sorted(lef_pins - set(layout_pins)):
    fail(f"abstract pin {name} is not in the layout")
print(f"abstract pins {len(lef_pins)}, layout pins {len(layout_pins)}")


# Liberty: pins with their directions, and the first rise delay of each
# output's arc from a clock
def liberty(path):
    text = read(path)
    pins = {}
    delays = {}
    for match in re.finditer(r'\n\s*pin\("?([^")]+)"?\)\s*\{', text):
        name = match.group(1)
        body = text[match.end():match.end() + 20000]
        body = body[:body.find("\n    pin(") if "\n    pin(" in body else len(body)]
        direction = re.search(r"direction : (\w+);", body)
        pins[name] = direction.group(1) if direction else "none"
        arc = re.search(r"timing_type : rising_edge;.*?cell_rise\(\w+\) \{\s*values\(\"([\d.]+)", body, re.S)
        if arc:
            delays[name] = float(arc.group(1))
    return pins, delays


views = {}
for corner, path in (("slow", args.slow), ("fast", args.fast)):
    pins, delays = liberty(path)
    views[corner] = delays
    signal_pins = {name for name, use in layout_pins.items() if name not in ("VDD", "VSS")}
    for name in sorted(signal_pins - set(pins)):
        fail(f"pin {name} is missing from the {corner} view")
    for name in sorted(set(pins) - signal_pins):
        fail(f"{corner} view pin {name} is not in the layout")
    for name in sorted(set(pins) & signal_pins):
        if pins[name] != layout_pins[name]:
            fail(f"pin {name} is {pins[name]} in the {corner} view and {layout_pins[name]} in the layout")
    print(f"{corner} view: {len(pins)} pins, {len(delays)} outputs with a clock-to-output arc")

# A fast view written with the slow corner loaded keeps the slow
# clock-to-output delays
slow, fast = views["slow"], views["fast"]
common = sorted(set(slow) & set(fast))
if not common:
    fail("no output has a clock-to-output arc in both views")
not_faster = [name for name in common if fast[name] >= 0.9 * slow[name]]
if not_faster:
    fail(f"{len(not_faster)} outputs are not faster in the fast view, first {not_faster[0]}: "
         f"{fast[not_faster[0]]} ps fast, {slow[not_faster[0]]} ps slow")
elif common:
    ratio = max(fast[name] / slow[name] for name in common)
    print(f"clock-to-output of {len(common)} outputs, fast over slow at most {ratio:.2f}")

if failures:
    print(f"views: {len(failures)} failures")
    sys.exit(1)
print("views: pass")
