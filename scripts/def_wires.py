#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_wires.py  Net wiring of two DEFs compared net by net
# ----------------------------------------------------------------------------

import argparse
import collections
import sys

import def_nets

parser = argparse.ArgumentParser()
parser.add_argument("before", help="DEF before the change")
parser.add_argument("after", help="DEF after the change")
parser.add_argument("--expect", help="nets whose wiring may change, one DEF name a line; any other fails")
parser.add_argument("--lef", action="append", default=[], help="LEF with the vias, for their cut layers")
parser.add_argument("--out", help="report file")
args = parser.parse_args()

try:
    before_lines, _, _, before, before_order = def_nets.read_nets(args.before)
    after_lines, _, _, after, after_order = def_nets.read_nets(args.after)
except def_nets.DefError as error:
    print(f"wire check failed: {error}")
    sys.exit(2)

_, cuts, types = def_nets.read_lef_layers(args.lef)
cuts.update(def_nets.read_def_vias(before_lines, types))
cuts.update(def_nets.read_def_vias(after_lines, types))


# ----------------------------------------------------------------------------
# Nets compared
# ----------------------------------------------------------------------------

def layers(elements):
    return {def_nets.element_layer(element, cuts) for element in elements}


def layer_key(layer):
    return (layer[:1] != "M", int("".join(filter(str.isdigit, layer)) or 0), layer)


lines = []
changed = {}
reordered = []
reconnected = []
for name in before_order + [name for name in after_order if name not in before]:
    old = before.get(name)
    new = after.get(name)
    if old is not None and new is not None:
        if sorted(old.connections) != sorted(new.connections):
            reconnected.append(name)
        if before_lines[old.first:old.last + 1] == after_lines[new.first:new.last + 1]:
            continue
    old_elements = collections.Counter(old.elements() if old else [])
    new_elements = collections.Counter(new.elements() if new else [])
    old_rule = old.options.get("NONDEFAULTRULE") if old else None
    new_rule = new.options.get("NONDEFAULTRULE") if new else None
    if old_elements == new_elements and old_rule == new_rule:
        if old and new and [path.tokens for path in old.paths] != [path.tokens for path in new.paths]:
            reordered.append(name)
        continue
    changed[name] = (sorted(layers(old_elements - new_elements), key=layer_key),
                     sorted(layers(new_elements - old_elements), key=layer_key),
                     sum(old_elements.values()), sum(new_elements.values()))

only_before = [name for name in before_order if name not in after]
only_after = [name for name in after_order if name not in before]


def union(index):
    return " ".join(sorted(set().union(*[value[index] for value in changed.values()]), key=layer_key)) or "none"


lines.append(f"{'net':<44} {'shapes':>7} {'shapes':>7}  {'layers':<34} layers")
lines.append(f"{'':<44} {'before':>7} {'after':>7}  {'of shapes gone':<34} of new shapes")
for name in sorted(changed):
    gone, added, old_count, new_count = changed[name]
    lines.append(f"{name:<44} {old_count:>7} {new_count:>7}  {' '.join(gone) or '-':<34} {' '.join(added) or '-'}")
lines.append("")
lines.append(f"nets {len(before_order)} before, {len(after_order)} after; wiring differs on {len(changed)}")
lines.append(f"layers of shapes gone: {union(0)}")
lines.append(f"layers of new shapes: {union(1)}")
if reordered:
    lines.append(f"same wiring in another order: {len(reordered)} nets, first {reordered[0]}")
if reconnected:
    lines.append(f"pins differ: {len(reconnected)} nets: {' '.join(reconnected[:10])}")
for name in only_before:
    lines.append(f"only before: {name}")
for name in only_after:
    lines.append(f"only after: {name}")

failed = False
if args.expect is not None:
    expected = set(def_nets.read_names(args.expect))
    for name in sorted(set(changed) - expected):
        lines.append(f"wire check failed: {name} is not touched and its wiring differs")
        failed = True
    for name in only_before + only_after:
        if name not in expected and name not in changed:
            lines.append(f"wire check failed: {name} is not touched and is in one DEF only")
            failed = True
    for name in sorted(expected - set(changed)):
        lines.append(f"touched net {name} has the same wiring")

if args.expect is not None and not failed:
    lines.append("wire check passed: only touched nets differ")
report = "\n".join(lines)
print(report)
if args.out:
    with open(args.out, "w") as out:
        out.write(report + "\n")
if failed:
    sys.exit(1)
