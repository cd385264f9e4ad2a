#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_report.py  Spare cells by type, region and distance
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import numpy

SPARE_PREFIX = "spare_"
TYPES = [
    ("inverter", r"^INVx"),
    ("buffer", r"^BUFx"),
    ("nand2", r"^NAND2x"),
    ("nor2", r"^NOR2x"),
    ("aoi22", r"^AOI22x"),
    ("oai22", r"^OAI22x"),
    ("xor2", r"^XOR2x"),
    ("flip-flop", r"^SDFHx"),
    ("tie-low", r"^TIELOx"),
    ("tie-high", r"^TIEHIx"),
]
NOT_SERVED = r"^(FILLER|DECAP|TAPCELL)"


def fail(message):
    print(f"spare check failed: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail(f"{path} has no UNITS line")
    scale = float(units.group(1))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    components = []
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not match:
            if "UNPLACED" in entry:
                fail(f"component is not placed: {entry}")
            fail(f"unread component line: {entry}")
        name, master, _, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
    if len(components) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return components


def spare_nets(path):
    """Nets of every spare pin, from the NETS section."""
    text = open(path).read()
    section = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no NETS section")
    nets = {}
    count = 0
    for entry in re.finditer(r"^\s*- (\S+)((?:\s*\( [^()]* \))*)", section.group(2), re.M):
        count += 1
        net = entry.group(1).replace("\\", "")
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.group(2)):
            inst = inst.replace("\\", "")
            if inst.startswith(SPARE_PREFIX):
                nets.setdefault(inst, []).append((pin, net))
    if count != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} nets and lists {count}")
    return nets


def used(name, pins):
    """A spare is used once a pin of it is on a net other than its tie net."""
    cluster = re.match(r"(spare_c\d+)_", name)
    if not cluster:
        fail(f"spare {name} names no cluster")
    return any(net != cluster.group(1) + "_lo" for pin, net in pins)


def box(component, sizes):
    name, master, x, y, orient = component
    if master not in sizes:
        fail(f"no LEF size for {master} of {name}")
    width, height = sizes[master]
    if orient in ("N", "S", "FN", "FS"):
        return x, y, x + width, y + height
    return x, y, x + height, y + width


# ----------------------------------------------------------------------------
# Regions of the floorplan
# ----------------------------------------------------------------------------

def regions(macros):
    """Channels between facing macros, then the logic around the macro rows."""
    channels = []
    banks = {}
    for name, area in macros.items():
        match = re.search(r"u_bank(\d)[./]u_ram(\d)", name)
        if match:
            banks.setdefault(int(match.group(1)), []).append(area)
    for bank, pair in sorted(banks.items()):
        if len(pair) == 2:
            left, right = sorted(pair)
            channels.append((f"bank {bank} channel", (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))))
    tables = sorted(area for name, area in macros.items() if "u_director" in name)
    if len(tables) == 2:
        left, right = tables
        channels.append(("director channel", (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))))
    bank_boxes = [area for pair in banks.values() for area in pair]
    if not bank_boxes or not tables:
        fail("the layout has no bank row or no director pair")
    bank_row = (min(b[0] for b in bank_boxes), min(b[1] for b in bank_boxes),
                max(b[2] for b in bank_boxes), max(b[3] for b in bank_boxes))
    director = (min(b[0] for b in tables), min(b[1] for b in tables),
                max(b[2] for b in tables), max(b[3] for b in tables))

    def region(x, y):
        for name, (x0, y0, x1, y1) in channels:
            if x0 <= x <= x1 and y0 <= y <= y1:
                return name
        if x < bank_row[0]:
            return "west"
        if x > bank_row[2]:
            return "east"
        if y < director[1]:
            return "band above the banks"
        return "north, beside the directors"
    return region


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--distance", type=float, required=True, help="largest distance in um to a spare of each type")
    parser.add_argument("--out")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    components = read_def(args.def_file)
    pins = spare_nets(args.def_file)
    macros = {}
    served = []
    spares = {kind: [] for kind, _ in TYPES}
    spare_region = {}
    spare_area = 0.0
    cell_area = 0.0
    for component in components:
        name, master = component[0], component[1]
        x0, y0, x1, y1 = box(component, sizes)
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        if sizes[master][1] > 1.0:
            macros[name] = (x0, y0, x1, y1)
        elif name.startswith(SPARE_PREFIX):
            kind = next((kind for kind, pattern in TYPES if re.match(pattern, master)), None)
            if kind is None:
                fail(f"spare {name} is a {master}, which is no spare type")
            spares[kind].append((name, centre, used(name, pins.get(name, []))))
            spare_area += (x1 - x0) * (y1 - y0)
        elif not re.match(NOT_SERVED, master):
            served.append((name, centre))
            cell_area += (x1 - x0) * (y1 - y0)
    if not served:
        fail("no standard cells found")
    region = regions(macros)

    lines = [f"layout {args.def_file}"]
    faults = []
    points = numpy.array([centre for _, centre in served])

    def farthest(targets):
        nearest = numpy.full(len(points), numpy.inf)
        for target in targets:
            numpy.minimum(nearest, numpy.abs(points - target).sum(axis=1), out=nearest)
        worst = int(nearest.argmax())
        return nearest[worst], served[worst][0]

    # The bound holds for the spares as placed; the distance to a free spare
    # after a change has used some is given beside it
    lines.append(f"{'type':<10} {'spares':>6} {'used':>5} {'largest distance um':>20} {'to a free spare':>16}"
                 f"  farthest cell, from a free spare")
    for kind, _ in TYPES:
        if not spares[kind]:
            faults.append(f"no spare {kind}")
            lines.append(f"{kind:<10} {0:>6} {0:>5} {'-':>20}")
            continue
        distance, cell = farthest(numpy.array([centre for _, centre, _ in spares[kind]]))
        free = [centre for _, centre, taken in spares[kind] if not taken]
        taken = len(spares[kind]) - len(free)
        free_text = f"{'-':>16}"
        free_cell = "-"
        if free:
            free_distance, free_cell = farthest(numpy.array(free))
            free_text = f"{free_distance:>16.1f}"
        lines.append(f"{kind:<10} {len(spares[kind]):>6} {taken:>5} {distance:>20.1f} {free_text}  {cell}, {free_cell}")
        if distance > args.distance:
            faults.append(f"{cell} lies {distance:.1f} um from the nearest spare {kind}, over {args.distance:g} um")

    counts = {}
    for kind, _ in TYPES:
        for name, (x, y), _ in spares[kind]:
            place = region(x, y)
            counts.setdefault(place, {}).setdefault(kind, 0)
            counts[place][kind] += 1
    lines.append("")
    lines.append(f"{'region':<28} {'spares':>6} {'flip-flops':>10}")
    for place in sorted(counts):
        lines.append(f"{place:<28} {sum(counts[place].values()):>6} {counts[place].get('flip-flop', 0):>10}")
    total = sum(len(found) for found in spares.values())
    lines.append("")
    lines.append("used spares")
    for kind, _ in TYPES:
        for name, _, taken in spares[kind]:
            if taken:
                joined = sorted({net for pin, net in pins.get(name, [])})
                lines.append(f"  {name:<24} {kind:<10} {' '.join(joined)}")
    lines.append("")
    lines.append(f"spares {total}, {spare_area:.1f} um2, {100 * spare_area / cell_area:.2f} % of the other standard cells' {cell_area:.0f} um2")
    for fault in faults:
        lines.append(f"spare check failed: {fault}")
    report = "\n".join(lines)
    print(report)
    if args.out:
        with open(args.out, "w") as out:
            out.write(report + "\n")
    if faults:
        sys.exit(1)
    print("spare check passed")


if __name__ == "__main__":
    main()
