#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_splice.py  Touched nets' new wiring put into the patched DEF
# ----------------------------------------------------------------------------

import argparse
import sys

import def_nets

parser = argparse.ArgumentParser()
parser.add_argument("patched", help="DEF of the change, touched nets without wiring")
parser.add_argument("routed", help="DEF of the scratch routing")
parser.add_argument("touched", help="touched nets, one DEF name a line")
parser.add_argument("out", help="final DEF")
args = parser.parse_args()


def fail(message):
    print(f"splice failed: {message}")
    sys.exit(1)


touched = def_nets.read_names(args.touched)
try:
    lines, _, _, patched, _ = def_nets.read_nets(args.patched, only=set(touched))
    routed_lines, _, _, routed, _ = def_nets.read_nets(args.routed, only=set(touched))
except def_nets.DefError as error:
    fail(error)

for name in touched:
    if name not in patched:
        fail(f"{name} is not in the patched DEF")
    if name not in routed:
        fail(f"{name} is not in the routed DEF")
    if patched[name].routed():
        fail(f"{name} has wiring in the patched DEF")
    if sorted(patched[name].connections) != sorted(routed[name].connections):
        fail(f"{name} has other pins in the routed DEF")
    if not routed[name].routed() and len(routed[name].connections) > 1:
        fail(f"{name} was not routed")


# Wiring lines of a routed net, from its first status keyword to its ';'
def wiring_lines(net):
    text = routed_lines[net.first:net.last + 1]
    start = net.wiring_line - net.first
    if text[start].split()[:2] != ["+", net.paths[0].status] or net.options_after_wiring:
        fail(f"{net.name}: its wiring shares lines with its pins or options in the routed DEF")
    return text[start:]


spliced = {}
for name in touched:
    net = routed[name]
    if not net.routed():
        continue
    entry = lines[patched[name].first:patched[name].last + 1]
    last = entry[-1].rstrip()
    if not last.endswith(" ;"):
        fail(f"{name}: the patched entry does not end in ' ;'")
    entry = entry[:-1] + [last[:-2]] + wiring_lines(net)
    spliced[patched[name].first] = (patched[name].last, entry)

with open(args.out, "w") as out:
    index = 0
    while index < len(lines):
        if index in spliced:
            last, entry = spliced[index]
            out.write("\n".join(entry) + "\n")
            index = last + 1
            continue
        if index < len(lines) - 1 or lines[index]:
            out.write(lines[index] + "\n")
        index += 1

print(f"splice: wiring of {len(spliced)} of {len(touched)} touched nets put into {args.out}")
