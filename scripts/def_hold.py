#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_hold.py  Untouched nets held as special wiring
# ----------------------------------------------------------------------------

import argparse
import sys

import def_nets

parser = argparse.ArgumentParser()
parser.add_argument("patched", help="DEF of the change, touched nets without wiring")
parser.add_argument("touched", help="touched nets, one DEF name a line")
parser.add_argument("out", help="scratch DEF to route")
parser.add_argument("--lef", action="append", required=True, help="technology LEF, for the default widths")
args = parser.parse_args()


def fail(message):
    print(f"hold failed: {message}")
    sys.exit(1)


try:
    lines, nets_start, nets_end, nets, order = def_nets.read_nets(args.patched)
except def_nets.DefError as error:
    fail(error)
widths, _, _ = def_nets.read_lef_layers(args.lef)
units = int(next(line.split()[3] for line in lines if line.startswith("UNITS DISTANCE MICRONS")))
default_width = {layer: round(float(width) * units) for layer, width in widths.items()}
rules = def_nets.read_rules(lines)

touched = def_nets.read_names(args.touched)
missing = [name for name in touched if name not in nets]
if missing:
    fail(f"{len(missing)} touched nets are not in the DEF, first {missing[0]}")
touched = set(touched)
wired = sorted(name for name in touched if nets[name].routed())
if wired:
    fail(f"{len(wired)} touched nets still have wiring, first {wired[0]}")


# ----------------------------------------------------------------------------
# Special wiring of a held net
# ----------------------------------------------------------------------------

def wire_width(net, layer, taper):
    if taper is not None and taper[0] == "TAPERRULE":
        return rules[taper[1]][layer]
    rule = net.options.get("NONDEFAULTRULE")
    if rule is not None and taper is None:
        if layer not in rules.get(rule, {}):
            fail(f"rule {rule} of {net.name} has no width on {layer}")
        return rules[rule][layer]
    return default_width[layer]


# A regular wire runs half its width past each end that gives no extension
def wire_box(net, element):
    _, _, layer, taper, ends, mask = element
    (x1, y1, ext1), (x2, y2, ext2) = ends
    if mask is not None:
        fail(f"{net.name}: masked wires are not held")
    width = wire_width(net, layer, taper)
    if width % 2:
        fail(f"{net.name}: width {width} on {layer} has no whole half")
    half = width // 2
    ext1 = half if ext1 is None else ext1
    ext2 = half if ext2 is None else ext2
    if y1 == y2:
        return layer, (x1 - ext1, y1 - half, x2 + ext2, y2 + half)
    if x1 == x2:
        return layer, (x1 - half, y1 - ext1, x2 + half, y2 + ext2)
    fail(f"{net.name}: diagonal wire on {layer}")


# A held net keeps the widths of its rule but not the rule, which special
# wiring cannot carry: new wires may pass a held clock wire at the default
# spacing and not at the rule's.
def special_lines(net):
    head = f"    - {net.name}"
    for connection in net.connections:
        head += " ( " + " ".join(connection) + " )"
    for key in ("USE", "SOURCE", "WEIGHT"):
        if key in net.options:
            head += f" + {key} {net.options[key]}"
    result = [head]
    shapes = 0
    for element in net.elements():
        kind = element[0]
        if kind == "wire":
            layer, (left, bottom, right, top) = wire_box(net, element)
        elif kind == "rect":
            layer, (left, bottom, right, top) = element[2], element[3]
            if element[4] is not None:
                fail(f"{net.name}: masked patches are not held")
        elif kind == "via":
            # The reader takes no VIA statement in special wiring, so each
            # via goes in as a path of one point
            _, _, name, (x, y), orient, mask, layer = element
            if mask is not None or orient is not None:
                fail(f"{net.name}: masked or turned vias are not held")
            result.append(f"      + ROUTED {layer} {default_width[layer]} ( {x} {y} ) {name}")
            shapes += 1
            continue
        else:
            fail(f"{net.name}: {kind} wiring is not held")
        result.append(f"      + RECT {layer} ( {left} {bottom} ) ( {right} {top} )")
        shapes += 1
    result[-1] += " ;"
    return result, shapes


# ----------------------------------------------------------------------------
# Scratch DEF
# ----------------------------------------------------------------------------

held_lines = []
held = 0
empty = 0
shapes = 0
for name in order:
    if name in touched:
        continue
    net = nets[name]
    entry, count = special_lines(net)
    held_lines.extend(entry)
    held += 1
    shapes += count
    empty += not net.routed()

try:
    special_start, special_end = def_nets.section(lines, "SPECIALNETS")
    special_count = int(lines[special_start].split()[1])
except def_nets.DefError:
    special_start = special_end = None
    special_count = 0

with open(args.out, "w") as out:
    index = 0
    while index < len(lines):
        line = lines[index]
        if index == special_start:
            out.write(f"SPECIALNETS {special_count + held} ;\n")
        elif index == special_end:
            out.write("\n".join(held_lines) + "\n")
            out.write(line + "\n")
        elif index == nets_start:
            if special_start is None:
                out.write(f"SPECIALNETS {held} ;\n" + "\n".join(held_lines) + "\nEND SPECIALNETS\n")
            out.write(f"NETS {len(touched)} ;\n")
            for name in order:
                if name in touched:
                    net = nets[name]
                    out.write("\n".join(lines[net.first:net.last + 1]) + "\n")
            index = nets_end
            out.write(lines[index] + "\n")
        elif index < len(lines) - 1 or line:
            out.write(line + "\n")
        index += 1

print(f"hold: {len(touched)} touched nets to route, {held} nets held as special wiring "
      f"({empty} of them without wiring), {shapes} shapes")
