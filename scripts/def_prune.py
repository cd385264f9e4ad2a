#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_prune.py  Wire branches of pins that left a net
# ----------------------------------------------------------------------------

# def_prune.py --def IN --start START --nets LIST --lef LEF.. --out OUT
# Each listed net keeps its wiring but loses the pieces that led only to
# pins that it had in START and has no more: from each such pin back, a
# piece is cut while it touches no remaining pin and at most one other
# piece, and a patch goes with the last piece that it lies on. Wires on M3
# and above stay as a stub: cutting one back leaves a new line end beside
# the held wires of other nets, where the router found corner-spacing
# faults. Every other piece and the rest of the DEF are copied unchanged.

import argparse
import re
import sys


def fail(message):
    print(f"def_prune: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--start", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Technology and cells
# ----------------------------------------------------------------------------

widths = {}
vias = {}
macros = {}
for path in args.lef:
    macro = pin = layer = via = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "LAYER" and via is None and macro is None and len(words) >= 2 and words[-1] != ";":
                layer = words[1]
            elif key == "WIDTH" and layer and macro is None and via is None:
                widths.setdefault(layer, float(words[1]))
            elif key == "VIA" and len(words) >= 2 and macro is None:
                via = words[1]
                vias[via] = []
            elif key == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "pins": {}}
            elif key == "SIZE" and macro:
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN" and macro:
                pin = words[1]
                macros[macro]["pins"][pin] = []
            elif key == "LAYER" and (via or pin):
                layer = words[1]
            elif key == "RECT" and via:
                vias[via].append((layer, tuple(float(value) for value in words[1:5])))
            elif key == "RECT" and pin:
                macros[macro]["pins"][pin].append((layer, tuple(float(value) for value in words[1:5])))
            elif key == "END" and len(words) >= 2:
                if via and words[1] == via:
                    via = None
                elif pin and words[1] == pin:
                    pin = None
                elif macro and words[1] == macro:
                    macro = None
                elif layer and words[1] == layer:
                    layer = None
if not widths or not vias:
    fail("no layer widths or vias in the LEFs")

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

lines = open(args.def_file).read().split("\n")
units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
if not units:
    fail(f"{args.def_file} has no UNITS line")
wanted = set(open(args.nets).read().split())

places = {}
start = lines.index(next(line for line in lines if line.startswith("COMPONENTS")))
for line in lines[start + 1:]:
    if line.startswith("END COMPONENTS"):
        break
    match = re.match(r"\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
    if match:
        places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))


def pin_shapes(inst, pin):
    if inst not in places:
        fail(f"instance {inst} is not placed")
    master, x, y, orient = places[inst]
    if master not in macros or macros[master]["size"] is None:
        fail(f"no LEF macro {master}")
    width, height = (value * units for value in macros[master]["size"])
    shapes = []
    for layer, (x1, y1, x2, y2) in macros[master]["pins"].get(pin, []):
        x1, y1, x2, y2 = (value * units for value in (x1, y1, x2, y2))
        if orient == "N":
            box = (x + x1, y + y1, x + x2, y + y2)
        elif orient == "S":
            box = (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
        elif orient == "FN":
            box = (x + width - x2, y + y1, x + width - x1, y + y2)
        elif orient == "FS":
            box = (x + x1, y + height - y2, x + x2, y + height - y1)
        else:
            fail(f"orientation {orient} of {inst} is not read")
        shapes.append((layer, box))
    if not shapes:
        fail(f"{master} has no shapes for pin {pin}")
    return shapes


# ----------------------------------------------------------------------------
# Wiring pieces
# ----------------------------------------------------------------------------

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)"


def pieces(statement):
    """Wire, via and patch pieces of one routing statement, with shapes."""
    match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)$", statement.strip())
    if not match:
        fail(f"unread routing statement: {statement.strip()}")
    layer, rest = match.groups()
    points = []
    last = None
    for x, y, extension in re.findall(POINT, rest):
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        points.append((x, y, None if extension == "" else int(extension)))
        last = (x, y)
    tail = re.sub(POINT, "", rest).split()
    if not points or len(points) > 2:
        fail(f"unread routing statement: {statement.strip()}")
    found = []
    half = widths.get(layer)
    if half is None:
        fail(f"no width for layer {layer}")
    half = half * units / 2
    if len(points) == 2:
        (x1, y1, e1), (x2, y2, e2) = points
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if y1 == y2:
            low, high = (x1, e1), (x2, e2)
            if x1 > x2:
                low, high = high, low
            box = (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)
        elif x1 == x2:
            low, high = (y1, e1), (y2, e2)
            if y1 > y2:
                low, high = high, low
            box = (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])
        else:
            fail(f"diagonal wire: {statement.strip()}")
        found.append(("wire", [(layer, box)]))
    x, y = points[-1][0], points[-1][1]
    if tail[:1] == ["RECT"]:
        numbers = [int(value) for value in re.findall(r"-?\d+", " ".join(tail[1:]))]
        if len(numbers) != 4:
            fail(f"unread patch: {statement.strip()}")
        found.append(("patch", [(layer, (x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3]))]))
    elif tail:
        name = tail[0]
        if name not in vias or len(tail) != 1:
            fail(f"unread via in: {statement.strip()}")
        shapes = [(via_layer, (x + x1 * units, y + y1 * units, x + x2 * units, y + y2 * units))
                  for via_layer, (x1, y1, x2, y2) in vias[name]]
        found.append(("via", shapes))
    return layer, points, tail, found


def start_pins(path, names):
    found = {}
    section = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = True
            elif line.startswith("END NETS"):
                break
            elif section:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1).replace("\\", "")
                if net in names:
                    head = line.split("+")[0]
                    found.setdefault(net, []).extend(
                        (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
                    if "+" in line:
                        net = None
    return found


def prune(name, pins, gone, statements):
    elements = []
    for index, statement in enumerate(statements):
        layer, points, tail, found = pieces(statement)
        x, y = points[-1][0], points[-1][1]
        for kind, shapes in found:
            element = {"statement": index, "kind": kind, "shapes": shapes, "layer": layer,
                       "points": points, "tail": tail}
            if kind == "wire":
                element["nodes"] = [(layer, points[0][0], points[0][1]), (layer, x, y)]
            elif kind == "via":
                metals = [via_layer for via_layer, _ in shapes if via_layer.startswith("M")]
                element["nodes"] = [(metal, x, y) for metal in dict.fromkeys(metals)]
            else:
                element["nodes"] = [(layer, x, y)]
            elements.append(element)
    count = len(elements)

    # Wires join every node of their layer that lies on them
    nodes = {node for element in elements for node in element["nodes"]}
    for element in elements:
        if element["kind"] != "wire":
            continue
        (layer, x1, y1), (_, x2, y2) = element["nodes"]
        element["nodes"] = sorted(
            {node for node in nodes if node[0] == layer and min(x1, x2) <= node[1] <= max(x1, x2)
             and min(y1, y2) <= node[2] <= max(y1, y2)})
    incident = {}
    for i, element in enumerate(elements):
        for node in element["nodes"]:
            incident.setdefault(node, set()).add(i)

    def on_pin(node, shapes):
        layer, x, y = node
        return any(layer == pin_layer and x1 <= x <= x2 and y1 <= y <= y2
                   for pin_layer, (x1, y1, x2, y2) in shapes)

    kept_shapes = [pin_shapes(inst, pin) for inst, pin in pins]
    left_shapes = [pin_shapes(inst, pin) for inst, pin in gone]
    anchored = {node for node in nodes if any(on_pin(node, shapes) for shapes in kept_shapes)}
    front = [node for node in nodes if any(on_pin(node, shapes) for shapes in left_shapes)]
    if not front:
        fail(f"{name}: no wire reaches the pins that left it")
    patch = [element["kind"] == "patch" for element in elements]
    alive = set(range(count))

    # From each pin that left, back to the first junction or kept pin
    while front:
        node = front.pop()
        if node in anchored:
            continue
        live = [i for i in incident.get(node, ()) if i in alive and not patch[i]]
        if len(live) != 1 or set(elements[live[0]]["nodes"]) & anchored:
            continue
        if elements[live[0]]["kind"] == "wire" and elements[live[0]]["layer"] not in ("M1", "M2"):
            continue
        alive.discard(live[0])
        front.extend(other for other in elements[live[0]]["nodes"] if other != node)
    for i in range(count):
        if patch[i] and not any(j in alive and not patch[j] for node in elements[i]["nodes"]
                                for j in incident[node]):
            alive.discard(i)

    # What is left must join every remaining pin in one piece
    reached = set()
    start = next((node for node in anchored), None)
    stack = [start] if start else []
    while stack:
        node = stack.pop()
        if node in reached:
            continue
        reached.add(node)
        for i in incident.get(node, ()):
            if i in alive:
                stack.extend(elements[i]["nodes"])
    for i in alive:
        if not patch[i] and not set(elements[i]["nodes"]) & reached:
            fail(f"{name}: the kept wiring falls apart")
    for (inst, pin), shapes in zip(pins, kept_shapes):
        if not any(on_pin(node, shapes) for node in reached):
            fail(f"{name}: pin {inst}/{pin} is reached by no kept wire")

    # Statements keep their text unless a piece of them went
    result = []
    for index, statement in enumerate(statements):
        mine = [i for i in range(count) if elements[i]["statement"] == index]
        kept = [i for i in mine if i in alive]
        if len(kept) == len(mine):
            result.append(statement.strip())
            continue
        for i in kept:
            element = elements[i]
            x, y = element["points"][-1][0], element["points"][-1][1]
            if element["kind"] == "wire":
                text = " ".join(f"( {px} {py}{'' if e is None else f' {e}'} )" for px, py, e in element["points"])
                result.append(f"NEW {element['layer']} {text}")
            elif element["kind"] == "via":
                result.append(f"NEW {element['layer']} ( {x} {y} ) {element['tail'][0]}")
            else:
                result.append(f"NEW {element['layer']} ( {x} {y} ) {' '.join(element['tail'])}")
    if result:
        result[0] = re.sub(r"^NEW ", "+ ROUTED ", result[0])
    removed = count - len(alive)
    print(f"def_prune: {name}: {removed} of {count} pieces cut, {len(pins)} pins kept")
    return result


# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

before = start_pins(args.start, wanted)
output = []
in_nets = False
index = 0
done = set()
while index < len(lines):
    line = lines[index]
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        in_nets = False
    match = re.match(r"\s*- (\S+)", line) if in_nets else None
    if not match or match.group(1).replace("\\", "") not in wanted:
        output.append(line)
        index += 1
        continue
    name = match.group(1).replace("\\", "")
    entry = [line]
    while not entry[-1].rstrip().endswith(";"):
        index += 1
        entry.append(lines[index])
    index += 1
    text = "\n".join(entry)
    head = text.split("+ ROUTED")[0]
    pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if "+ ROUTED" not in text:
        fail(f"{name} has no wiring to prune")
    body = "+ ROUTED" + text.split("+ ROUTED", 1)[1].rstrip().rstrip(";")
    statements = [part for part in re.split(r"\s+(?=NEW\s)", body.strip()) if part.strip()]
    gone = [pin for pin in before.get(name, []) if pin not in pins]
    kept = prune(name, pins, gone, statements)
    output.append(head.rstrip())
    for statement in kept:
        output.append("      " + statement)
    output.append("      ;")
    done.add(name)

missing = wanted - done
if missing:
    fail(f"nets not found: {' '.join(sorted(missing))}")
with open(args.out, "w") as handle:
    handle.write("\n".join(output))
