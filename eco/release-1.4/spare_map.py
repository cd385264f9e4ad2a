#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_map.py  Stub-disable change mapped onto free spares
# ----------------------------------------------------------------------------

# spare_map.py NETLIST DEF EDITS REPORT USED PRUNE
# Finds the nets of the change by their registers and structure in the
# start's routed netlist, takes the nearest free spare of each type from
# the start's placement, and writes the joins as Tcl for the ECO stage.
# A net with wires above M5 may lose pins, whose branches are then cut
# from its wiring (PRUNE lists them), but gains none, since a new branch
# would be routed with the whole net and M6 and up must keep every shape.

import math
import re
import sys

netlist_path, def_path, edits_path, report_path, used_path, prune_path = sys.argv[1:7]
TOP_LAYER = 5

OUTPUTS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}
SEQUENTIAL = ("DFF", "SDF", "ICG", "DLL", "fakeram")
PREFIX = "eco14_"


def fail(message):
    print(f"spare_map: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist and placement
# ----------------------------------------------------------------------------

text = open(netlist_path).read()
cells = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire", "assign", "inout"):
        continue
    pins = {pin: net.strip().lstrip("\\").strip()
            for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    cells[name.lstrip("\\")] = (master, pins)
if len(cells) < 1000:
    fail(f"only {len(cells)} cells read from {netlist_path}")

drivers = {}
loads = {}
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        if not net:
            continue
        if pin in OUTPUTS or (master.startswith("fakeram") and pin.startswith("r")):
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))

places = {}
top_layers = {}
section = None
net = None
for line in open(def_path):
    if line.startswith(("COMPONENTS", "NETS")):
        section = line.split()[0]
    elif line.startswith(("END COMPONENTS", "END NETS")):
        section = None
    elif section == "NETS":
        match = re.match(r"\s*- (\S+)", line)
        if match:
            net = match.group(1).replace("\\", "")
        for layer in re.findall(r"(?:ROUTED|NEW) M(\d)", line):
            top_layers[net] = max(top_layers.get(net, 0), int(layer))
    elif section == "COMPONENTS":
        match = re.match(r"\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
if not places or not top_layers:
    fail(f"no placed components or routed nets in {def_path}")


def low(net):
    return top_layers.get(net, 0) <= TOP_LAYER


def sequential(name):
    return cells[name][0].startswith(SEQUENTIAL)


def register(prefix):
    found = [name for name in cells if name.startswith(prefix) and sequential(name)]
    if len(found) != 1:
        fail(f"{len(found)} registers named {prefix}*")
    return found[0]


def pin_net(name, pin):
    net = cells[name][1].get(pin)
    if not net:
        fail(f"{name} has no net on {pin}")
    return net


def driver(net):
    if net not in drivers:
        fail(f"net {net} has no driver")
    return drivers[net][0]


def output(name):
    return [net for pin, net in cells[name][1].items() if pin in OUTPUTS][0]


def buffered(net):
    while net in drivers and cells[drivers[net][0]][0].startswith(("BUF", "HB")):
        net = cells[drivers[net][0]][1]["A"]
    return net


def support(net):
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current not in drivers:
            found.add("port:" + current)
            continue
        name = drivers[current][0]
        if sequential(name):
            found.add(name)
            continue
        stack.extend(net for pin, net in cells[name][1].items() if pin not in OUTPUTS)
    return found


def forward(net, depth):
    found = []
    level = [net]
    for _ in range(depth):
        following = []
        for current in level:
            for name, pin in loads.get(current, []):
                if not sequential(name):
                    following.append(output(name))
        found.extend(following)
        level = following
    return list(dict.fromkeys(found))


def endpoints(net):
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            if sequential(name):
                found.add(name)
            else:
                stack.append(output(name))
    return found


# ----------------------------------------------------------------------------
# Nets of the change
# ----------------------------------------------------------------------------

# Local card register: each bit's next state is an OAI22 of (write or
# reset) with the register and (hold or reset) with the operand
write_or_reset = hold_or_reset = None
for bit in range(5):
    flop = register(f"u_config.local_card[{bit}]")
    gate = driver(pin_net(flop, "D"))
    master, pins = cells[gate]
    if not master.startswith("OAI22") or buffered(pins.get("A2")) != pin_net(flop, "QN"):
        fail(f"local card bit {bit} is not an OAI22 of its register ({gate} {master})")
    if write_or_reset is None:
        write_or_reset, hold_or_reset = pins["A1"], pins["B1"]
        local_card_gate = gate
    elif (pins["A1"], pins["B1"]) != (write_or_reset, hold_or_reset):
        fail(f"local card bit {bit} has other select nets than bit 0")
local_card_flops = [register(f"u_config.local_card[{bit}]") for bit in range(5)]
operand_flop = register("u_config.operand[8]")
operand_inverse = pin_net(operand_flop, "QN")

# Director card against the local card: an AND of the five bit matches
compare_support = set(local_card_flops) | {register(f"u_director.lk_entry[{bit}]") for bit in range(5)}
matches = [net for net in forward(pin_net(local_card_flops[0], "QN"), 6)
           if cells[driver(net)][0].startswith("AND") and support(net) == compare_support]
if len(matches) != 1:
    fail(f"{len(matches)} AND gates compare the director card with the local card")
director_local = matches[0]

# Director valid into the write and install logic. Every pin that the
# valid bit reaches only through write-side logic takes the gated bit; a
# gate whose output reaches both sides stops the mapping.
WRITE_SIDE = ("u_write_queue.", "u_decide.override[", "u_decide.last_install", "u_decide.counter",
              "u_status.increment[0]")
valid_flop = register("u_director.lk_entry[7]")
gated_pins = []
verdict_pins = []
walk = [(pin_net(valid_flop, "QN"), True)]
while walk:
    net, inverted = walk.pop()
    for name, pin in loads.get(net, []):
        if sequential(name):
            verdict_pins.append((name, pin))
            continue
        ends = endpoints(output(name))
        write = [end for end in ends if end.startswith(WRITE_SIDE)]
        if len(write) == len(ends) and ends:
            gated_pins.append((name, pin, inverted))
        elif not write:
            verdict_pins.append((name, pin))
        elif cells[name][0].startswith(("INV", "BUF", "HB")):
            walk.append((output(name), inverted != cells[name][0].startswith("INV")))
        else:
            fail(f"{name} ({cells[name][0]}) feeds both the write and the verdict side")
if not gated_pins:
    fail("no write-side pin of the director valid bit")

# A write-side inverter of the valid bit keeps its input, and its output
# becomes the gate's source of the inverse; its loads take the gated
# inverse from a spare inverter, so that the valid bit's nets, which run
# up to M6, lose no more pins than needed
inverse_taps = [(name, pin) for name, pin, inverted in gated_pins
                if not inverted and cells[name][0].startswith("INV")]
if len(inverse_taps) != 1:
    fail(f"{len(inverse_taps)} write-side inverters of the valid bit")
valid_inverter = inverse_taps[0][0]
valid_inverse = output(valid_inverter)
inverse_loads = loads.get(valid_inverse, [])
gated_pins = [(name, pin, inverted) for name, pin, inverted in gated_pins if name != valid_inverter]

# Reply bit 21: the sum of the status and cache-read terms of bit 21 that
# holds register 2's member bit, ahead of the status registers that are
# merged later, and the select term of status register 0
members = register("u_director.members[21]")
active = register("u_director.active_members[21]")
way_entry = register("u_bank0.set_entry[21]")
candidates = []
for net in forward(pin_net(members, "QN"), 4):
    name = drivers[net][0]
    if not name.startswith("u_verdict_queue.") or cells[name][0].startswith(("INV", "BUF")):
        continue
    found = support(net)
    if members in found and way_entry in found and active not in found:
        candidates.append((len(found), net))
if not candidates:
    fail("no sum of status terms for reply bit 21")
status_sum = max(candidates)[1]
status_loads = loads.get(status_sum, [])
if len(status_loads) != 1 or not cells[status_loads[0][0]][0].startswith("INV"):
    fail(f"status sum {status_sum} does not feed one inverter")
status_inverter = status_loads[0][0]
reply_pins = loads.get(output(status_inverter), [])

select_support = {register(name) for name in ("u_config.config_waiting", "u_config.opcode[0]",
                  "u_config.opcode[1]", "u_config.opcode[2]", "u_config.opcode[3]",
                  "u_config.operand[0]", "u_config.operand[1]", "u_config.operand[2]")}
local_card_top = pin_net(register("u_config.local_card[4]"), "QN")
select_nets = set()
for name, pin in loads.get(local_card_top, []):
    if name.startswith("u_verdict_queue."):
        for other_pin, net in cells[name][1].items():
            if other_pin not in OUTPUTS and other_pin[0] == pin[0] and net != local_card_top \
                    and support(net) == select_support:
                select_nets.add(net)
if len(select_nets) != 1:
    fail(f"{len(select_nets)} select nets of status register 0 beside local card bit 4")
not_select_zero = select_nets.pop()

# Scan enable, clock leaf and chain link come with the register's place


# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

spares = {}
for name, (master, pins) in cells.items():
    match = re.match(r"spare_c(\d+)_([a-z0-9]+)_\d+$", name)
    if not match:
        continue
    tie = f"spare_c{match.group(1)}_lo"
    inputs = [net for pin, net in pins.items() if pin not in OUTPUTS]
    outputs = [net for pin, net in pins.items() if pin in OUTPUTS and net]
    if all(net == tie for net in inputs) and not outputs:
        spares.setdefault(match.group(2), []).append(name)
if not spares:
    fail("no free spare")


def place(name):
    if name not in places:
        fail(f"{name} has no place in {def_path}")
    return places[name]


def centroid(names):
    points = [place(name) for name in names]
    return (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))


used = []


def nearest(kind, names):
    x, y = centroid(names)
    free = [name for name in spares.get(kind, []) if name not in used]
    if not free:
        fail(f"no free {kind} spare")
    best = min(free, key=lambda name: (abs(place(name)[0] - x) + abs(place(name)[1] - y), name))
    used.append(best)
    return best


def net_driver(net):
    return driver(net)


stub_flop = nearest("sdfh", local_card_flops)
next_state = nearest("oai22", [stub_flop, stub_flop, net_driver(write_or_reset), net_driver(hold_or_reset),
                               operand_flop])
gated_loads = [name for name, pin, inverted in gated_pins]
valid_gate = nearest("nor2", [valid_inverter] + gated_loads + [name for name, pin in inverse_loads])
inverse_gate = nearest("inv", [valid_gate] + [name for name, pin in inverse_loads])
remote_gate = nearest("nor2", [stub_flop, net_driver(director_local), valid_gate])
reply_loads = [name for name, pin in reply_pins]
status_gate = nearest("nor2", [net_driver(status_sum)] + reply_loads)
select_gate = nearest("nor2", [stub_flop, net_driver(not_select_zero), status_gate])

# Clock leaf of the nearest local card bit, and the chain link into a
# register on that leaf, so that the shift path sees no skew
stub_x, stub_y = place(stub_flop)
clock_flop = min(local_card_flops, key=lambda name: abs(place(name)[0] - stub_x) + abs(place(name)[1] - stub_y))
clock_leaf = pin_net(clock_flop, "CLK")
link = None
for name, pin in loads.get(clock_leaf, []):
    master, pins = cells[name]
    if pin != "CLK" or not master.startswith("SDF") or name.startswith("spare_"):
        continue
    scan_in = pins.get("SI")
    if not scan_in or scan_in not in drivers or scan_in.startswith("spare_"):
        continue
    if not low(scan_in):
        continue
    distance = abs(place(name)[0] - stub_x) + abs(place(name)[1] - stub_y)
    if link is None or distance < link[0]:
        link = (distance, name, scan_in, pins["SE"])
if link is None:
    fail(f"no scan flip-flop on clock leaf {clock_leaf}")
_, chain_next, chain_in, _ = link

# Scan enable from the nearest scan flip-flop whose enable net stays at M5
# and below, since the enable's buffer nets mostly run up to M7
enable = None
for name, (master, pins) in cells.items():
    if not master.startswith("SDF") or name.startswith("spare_") or name not in places:
        continue
    net = pins.get("SE")
    if not net or net not in drivers or not low(net):
        continue
    distance = abs(place(name)[0] - stub_x) + abs(place(name)[1] - stub_y)
    if enable is None or distance < enable[0]:
        enable = (distance, name, net)
if enable is None:
    fail("no scan-enable net at M5 and below")
_, enable_flop, scan_enable = enable

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

valid_gated_inverse = PREFIX + "director_valid_gated_n"
state_inverse = PREFIX + "stub_disable_n"
state_next = PREFIX + "stub_disable_d"
valid_gated = PREFIX + "director_valid_gated"
stub_remote = PREFIX + "stub_remote"
select_stub = PREFIX + "status_stub_select"
status_bit = PREFIX + "status_bit21_n"
new_nets = [state_inverse, state_next, valid_gated, valid_gated_inverse, stub_remote, select_stub, status_bit]

joins = [
    (stub_flop, "CLK", clock_leaf), (stub_flop, "D", state_next), (stub_flop, "SE", scan_enable),
    (stub_flop, "SI", chain_in), (stub_flop, "QN", state_inverse),
    (chain_next, "SI", state_inverse),
    (next_state, "A1", write_or_reset), (next_state, "A2", state_inverse),
    (next_state, "B1", hold_or_reset), (next_state, "B2", operand_inverse), (next_state, "Y", state_next),
    (remote_gate, "A", state_inverse), (remote_gate, "B", director_local), (remote_gate, "Y", stub_remote),
    (valid_gate, "A", valid_inverse), (valid_gate, "B", stub_remote), (valid_gate, "Y", valid_gated),
    (inverse_gate, "A", valid_gated), (inverse_gate, "Y", valid_gated_inverse),
    (select_gate, "A", not_select_zero), (select_gate, "B", state_inverse), (select_gate, "Y", select_stub),
    (status_gate, "A", status_sum), (status_gate, "B", select_stub), (status_gate, "Y", status_bit),
]
# The gated valid bit is true-polarity, so a pin that took the register's
# inverse needs an inverter; the mapping has found none so far
for name, pin, inverted in gated_pins:
    if inverted:
        fail(f"{name}/{pin} takes the inverse of the valid bit; the change has no inverter for it")
    joins.append((name, pin, valid_gated))
for name, pin in inverse_loads:
    joins.append((name, pin, valid_gated_inverse))
for name, pin in reply_pins:
    joins.append((name, pin, status_bit))

# Nets that gain pins are routed whole, so they must lie at M5 and below;
# those above that only lose pins keep their wiring, cut back
gains = {net for name, pin, net in joins if net not in new_nets}
losses = {cells[name][1][pin] for name, pin, net in joins if cells[name][1].get(pin)} - set(new_nets)
for net in sorted(gains):
    if not low(net):
        fail(f"net {net} gains a pin but has wires on M{top_layers[net]}")
pruned = sorted(net for net in losses - gains if not low(net))

with open(edits_path, "w") as channel:
    channel.write("# Generated by eco/release-1.4/spare_map.py from the start's netlist and placement\n")
    for net in new_nets:
        channel.write(f"eco_net {{{net}}}\n")
    for name, pin, net in joins:
        channel.write(f"eco_join {{{name}}} {pin} {{{net}}}\n")


def micron(value):
    return value / 1000.0


def distance(first, second):
    (x1, y1), (x2, y2) = place(first), place(second)
    return micron(abs(x1 - x2) + abs(y1 - y2))


with open(report_path, "w") as channel:
    channel.write("Spares used\n")
    for name, role in ((stub_flop, "stub-disable register"), (next_state, "its next state"),
                       (remote_gate, "stub disable and remote card"), (valid_gate, "director valid, gated"),
                       (inverse_gate, "its inverse"),
                       (select_gate, "status register 0 select and bit"), (status_gate, "reply bit 21")):
        x, y = place(name)
        channel.write(f"  {name:24} {cells[name][0]:22} {micron(x):9.3f} {micron(y):9.3f}  {role}\n")
    channel.write("Nets of the change\n")
    for label, net in (("write or reset", write_or_reset), ("hold or reset", hold_or_reset),
                       ("operand bit 8 inverse", operand_inverse), ("director local", director_local),
                       ("director valid inverse", valid_inverse),
                       ("status sum bit 21", status_sum), ("not status register 0", not_select_zero),
                       ("clock leaf", clock_leaf), ("scan enable", scan_enable), ("chain in", chain_in)):
        channel.write(f"  {label:24} {net}  (driver {drivers[net][0] if net in drivers else 'port'})\n")
    channel.write("Pins moved\n")
    for name, pin, inverted in gated_pins:
        channel.write(f"  {name}/{pin} to {valid_gated}\n")
    for name, pin in inverse_loads:
        channel.write(f"  {name}/{pin} to {valid_gated_inverse} (was {valid_inverse} of {valid_inverter})\n")
    for name, pin in reply_pins:
        channel.write(f"  {name}/{pin} to {status_bit} (was {output(status_inverter)} of {status_inverter})\n")
    channel.write(f"  {chain_next}/SI to {state_inverse} (chain link from {drivers[chain_in][0]})\n")
    channel.write("Nets that lose pins and keep their wiring, cut back\n")
    for net in pruned:
        channel.write(f"  {net} (wires up to M{top_layers[net]})\n")
    channel.write("Verdict-side pins of director valid left as they are\n")
    for name, pin in verdict_pins:
        channel.write(f"  {name}/{pin}\n")
    channel.write("Distances from the register, um\n")
    for name in (next_state, remote_gate, valid_gate, inverse_gate, select_gate, status_gate, clock_flop, chain_next,
                 enable_flop):
        channel.write(f"  {name:40} {distance(stub_flop, name):7.1f}\n")
with open(used_path, "w") as channel:
    channel.write("".join(name + "\n" for name in used))
with open(prune_path, "w") as channel:
    channel.write("".join(name + "\n" for name in pruned))
print(f"spare_map: {len(used)} spares, {len(new_nets)} new nets, {len(joins)} joins")
