#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py  Scan chain trace and shift simulation of a netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

parser = argparse.ArgumentParser(usage="scan_shift.py [NETLIST] [options]")
parser.add_argument("netlist", nargs="?", default="build/fdu/4_place.v")
parser.add_argument("--out", default="build/scan-sim/shift",
                    help="folder of the run, emptied first")
parser.add_argument("--faults", help="fault list applied to a copy of the netlist")
parser.add_argument("--simulator",
                    help="command run as SIMULATOR FILES.f TOP PLUSARG..; "
                         "Icarus Verilog from PATH when not given")
parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()

started = time.time()
problems = []


def fault(message):
    problems.append(message)
    print("FAIL  " + message)


def finish():
    print(f"run time {time.time() - started:.0f} s")
    if problems:
        print(f"SCAN SHIFT FAIL, {len(problems)} faults")
        sys.exit(1)
    print("SCAN SHIFT PASS")
    sys.exit(0)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

out = arguments.out
if os.path.isdir(out):
    for name in os.listdir(out):
        path = os.path.join(out, name)
        if os.path.isfile(path):
            os.remove(path)
os.makedirs(out, exist_ok=True)

if not os.path.isfile(arguments.netlist):
    fault(f"netlist {arguments.netlist} is missing")
    finish()

# Chains of each clock domain, as the flow stitches them
settings = subprocess.run(["tclsh"], input="source flow/settings.tcl; puts [array get scan_chains]",
                          capture_output=True, text=True)
domain_of = {}
pairs = re.findall(r"(\S+)\s+(?:\{([^}]*)\}|(\d+))", settings.stdout)
for domain, listed, single in pairs:
    for chain in (listed or single).split():
        domain_of[int(chain)] = domain
if settings.returncode != 0 or not domain_of:
    fault("no scan chains in flow/settings.tcl")
    finish()
clock_index = {"clk": 0, "bp_clk": 1}
for domain in set(domain_of.values()):
    if domain not in clock_index:
        fault(f"scan chains on {domain}, which the testbench does not clock")
        finish()

# Cell models, with the direction of every pin
cells = os.path.join(os.path.dirname(out.rstrip("/")), "cells.v")
subprocess.run([sys.executable, "scripts/netlist_cells.py", cells], check=True)
models = [cells, "models/fakeram_256x128.v", "models/fakeram7_64x256.v"]

outputs = defaultdict(set)
declaration = re.compile(r"\b(input|output|inout)\b\s+(?:(?:wire|reg|logic)\s+)?(?:\[[^\]]*\]\s*)?"
                         r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")
for model in models:
    text = open(model).read()
    for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        for kind, names in declaration.findall(found.group(2)):
            if kind == "output":
                outputs[found.group(1)].update(name.strip() for name in names.split(","))

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

identifier = r"\\\S+|[A-Za-z_][\w$]*"
instance_pattern = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(" + identifier + r")[ \t]*\((.*?)\);[ \t]*$",
                              re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+|[^\s()]+)?\s*\)", re.S)
assign_pattern = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def net_name(text):
    text = text.strip()
    return text.split()[0] if text.startswith("\\") else text


text = open(arguments.netlist).read()
instances = {}
for found in instance_pattern.finditer(text):
    cell, name = found.group(1), net_name(found.group(2))
    if cell in keywords:
        continue
    pins = {}
    for pin, net in pin_pattern.findall(found.group(3)):
        pins[pin] = net_name(net) if net and not net.startswith("{") else net
    instances[name] = {"cell": cell, "token": found.group(2), "pins": pins, "span": found.span()}
input_ports = set(re.findall(r"^\s*input\s+([A-Za-z_]\w*)\s*;", text, re.M))
scan_outputs = set()
for high, low in re.findall(r"^\s*output\s+\[(\d+):(\d+)\]\s+scan_out\s*;", text, re.M):
    scan_outputs.update(f"scan_out[{bit}]" for bit in range(int(low), int(high) + 1))
assigns = [(net_name(left), net_name(right)) for left, right in assign_pattern.findall(text)]

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def scan_flop(cell):
    return cell.startswith("SDFH")


def buffer(cell):
    return re.match(r"(BUF|HB|INV|CKINV)", cell) is not None


def tied_low(net):
    name, _ = driver.get(net, (None, None))
    return net == "1'b0" or (name not in (None, "assign") and instances[name]["cell"].startswith("TIELO"))


def build_maps():
    global loads, driver, port_loads
    loads = defaultdict(list)
    driver = {}
    port_loads = defaultdict(list)
    for name, instance in instances.items():
        for pin, net in instance["pins"].items():
            if net is None or net.startswith("{"):
                continue
            if pin in outputs.get(instance["cell"], ()):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    for left, right in assigns:
        port_loads[right].append(left)
        driver[left] = ("assign", right)


def reach(net):
    """Scan inputs and ports behind a net, through buffers and inverters."""
    flops, ports = [], []
    stack, seen = [(net, 0)], set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        # A port that a cell drives straight, as an output buffer does
        if net in scan_outputs:
            ports.append((net, inverted))
        for port in port_loads.get(net, ()):
            if port.startswith("scan_out["):
                ports.append((port, inverted))
            else:
                stack.append((port, inverted))
        for name, pin in loads.get(net, ()):
            cell = instances[name]["cell"]
            if scan_flop(cell) and pin == "SI":
                flops.append((name, inverted))
            elif buffer(cell) and pin == "A" and "Y" in instances[name]["pins"]:
                stack.append((instances[name]["pins"]["Y"], inverted ^ cell.startswith(("INV", "CKINV"))))
            elif cell.startswith("AND2") and pin in ("A", "B") and "Y" in instances[name]["pins"]:
                other = instances[name]["pins"].get("B" if pin == "A" else "A")
                if other is not None and from_scan_enable(other):
                    stack.append((instances[name]["pins"]["Y"], inverted))
    return flops, ports


def from_scan_enable(net):
    """Whether a net is scan_en, directly or through buffers and pairs of inverters."""
    seen, inverted = set(), False
    while net not in seen:
        seen.add(net)
        if net == "scan_en":
            return not inverted
        source = driver.get(net)
        if source is None:
            return False
        name, pin = source
        if name == "assign":
            net = pin
            continue
        cell = instances[name]["cell"]
        if not buffer(cell) or "A" not in instances[name]["pins"]:
            return False
        inverted ^= cell.startswith(("INV", "CKINV"))
        net = instances[name]["pins"]["A"]
    return False


def trace(chain):
    """Flops of a chain from scan_in to scan_out, and its inversion, or None."""
    net, inverted, flops = f"scan_in[{chain}]", 0, []
    while True:
        found, ports = reach(net)
        targets = found + ports
        where = f"{len(flops)} flops" if flops else f"scan_in[{chain}]"
        if not targets:
            fault(f"chain {chain} is open after {where}: {net} reaches no scan input and no scan_out")
            return None
        if len(targets) > 1:
            fault(f"chain {chain} forks after {where} into {len(targets)} scan inputs or outputs")
            return None
        name, step = targets[0]
        inverted ^= step
        if name.startswith("scan_out["):
            if name != f"scan_out[{chain}]":
                fault(f"chain {chain} ends on {name}")
                return None
            return flops, inverted
        if name in chained or name in flops:
            fault(f"chain {chain} runs into {name}, which is already in a chain")
            return None
        flops.append(name)
        inverted ^= 1
        net = instances[name]["pins"].get("QN")
        if net is None:
            fault(f"chain {chain}: {name} has no QN net")
            return None


# ----------------------------------------------------------------------------
# Faults, applied to a copy of the netlist
# ----------------------------------------------------------------------------

build_maps()
netlist = arguments.netlist
if arguments.faults:
    chained = set()
    order = {}
    for chain in sorted(domain_of):
        result = trace(chain)
        order[chain] = result[0] if result else []
        chained.update(order[chain])
    if problems:
        finish()

    def flop_at(chain, position):
        if chain not in order or not 1 <= position <= len(order[chain]):
            sys.exit(f"fault list names flop {position} of chain {chain}, which does not exist")
        return instances[order[chain][position - 1]]

    for line in open(arguments.faults):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        kind, numbers = words[0], [int(word) for word in words[1:]]
        if kind == "cut":
            flops = [flop_at(*numbers)]
            flops[0]["pins"]["SI"] = "1'b0"
        elif kind == "enable":
            flops = [flop_at(*numbers)]
            flops[0]["pins"]["SE"] = "1'b0"
        elif kind == "untie":
            free = sorted(name for name, instance in instances.items()
                          if scan_flop(instance["cell"]) and name not in chained)
            if not 1 <= numbers[0] <= len(free):
                sys.exit(f"fault list names scan flop {numbers[0]} outside the chains, which does not exist")
            flops = [instances[free[numbers[0] - 1]]]
            flops[0]["pins"]["SE"] = "scan_en"
        elif kind == "exchange":
            flops = [flop_at(*numbers[:2]), flop_at(*numbers[2:])]
            for pin in ("SI", "QN"):
                flops[0]["pins"][pin], flops[1]["pins"][pin] = flops[1]["pins"][pin], flops[0]["pins"][pin]
        else:
            sys.exit(f"unknown fault {kind} in {arguments.faults}")
        for flop in flops:
            flop["changed"] = True
        print(f"fault  {' '.join(words)}")

    # Changed instances are written again in place
    netlist = os.path.join(out, "faulty.v")
    changed = sorted((instance["span"], name) for name, instance in instances.items() if instance.get("changed"))
    with open(netlist, "w") as file:
        position = 0
        for (start, end), name in changed:
            instance = instances[name]
            connections = ",\n    ".join(
                f".{pin}({net + ' ' if net.startswith(chr(92)) else net})"
                for pin, net in instance["pins"].items())
            file.write(text[position:start])
            file.write(f" {instance['cell']} {instance['token']} ({connections});")
            position = end
        file.write(text[position:])
    build_maps()

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

clock_cache = {}


def clock_port(net):
    """Input port behind a clock pin, through clock gates and buffers."""
    path, result = [], ""
    while net is not None and net not in path:
        if net in clock_cache:
            result = clock_cache[net]
            break
        path.append(net)
        if net in input_ports:
            result = net
            break
        name, pin = driver.get(net, (None, None))
        if name == "assign":
            net = pin
        elif name and instances[name]["cell"].startswith("ICG"):
            net = instances[name]["pins"].get("CLK")
        elif name and buffer(instances[name]["cell"]):
            net = instances[name]["pins"].get("A")
        else:
            break
    for step in path:
        clock_cache[step] = result
    return result


chained = set()
table = []
lengths = defaultdict(list)
order_file = open(os.path.join(out, "order.txt"), "w")
for chain in sorted(domain_of):
    result = trace(chain)
    if result is None:
        continue
    flops, inverted = result
    chained.update(flops)
    domain = domain_of[chain]
    for position, name in enumerate(flops, 1):
        order_file.write(f"{chain} {position} {name}\n")
    for position, name in enumerate(flops, 1):
        clock = clock_port(instances[name]["pins"].get("CLK"))
        if clock != domain:
            fault(f"chain {chain} of {domain} holds {name} of '{clock}' at flop {position}")
            break
    lengths[domain].append(len(flops))
    table.append((chain, len(flops), inverted, clock_index[domain]))
    print(f"chain {chain:2d}  {domain:7s} {len(flops):5d} flops  {'inverting' if inverted else 'true'}")

order_file.close()
# Spare flip-flops stand outside the chains with clock, scan enable and scan
# input tied low; any other flop outside them is a fault
scan_flops = [name for name, instance in instances.items() if scan_flop(instance["cell"])]
spares = 0
for name in sorted(set(scan_flops) - chained):
    pins = instances[name]["pins"]
    loose = [pin for pin in ("CLK", "SE", "SI") if not tied_low(pins.get(pin))]
    if loose:
        fault(f"{name} is in no chain, and its {' and '.join(loose)} not tied low")
    else:
        spares += 1
print(f"{len(chained)} of {len(scan_flops)} scan flops in chains, {spares} spare flops outside them tied low")
for domain, counts in sorted(lengths.items()):
    if max(counts) - min(counts) > 2:
        fault(f"chains of {domain} range from {min(counts)} to {max(counts)} flops")

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

if not table:
    fault("no chain could be traced, so none was simulated")
    finish()

with open(os.path.join(out, "chains.txt"), "w") as file:
    for row in table:
        file.write(" ".join(str(value) for value in row) + "\n")
with open(os.path.join(out, "files.f"), "w") as file:
    file.write("\n".join(["tests/scan/fdu_scan_tb.sv", *models, netlist]) + "\n")

top = "fdu_scan_tb"
plusargs = [f"+chains={out}/chains.txt", f"+seed={arguments.seed}"]
log = os.path.join(out, "sim.log")
if arguments.simulator:
    command = [arguments.simulator, f"{out}/files.f", top, *plusargs]
else:
    image = os.path.join(out, top + ".vvp")
    command = ["sh", "-c", f"iverilog -g2012 -s {top} -o {image} -c {out}/files.f > {out}/compile.log 2>&1 "
                           f"|| {{ tail -n 20 {out}/compile.log; exit 1; }}; exec vvp -n {image} {' '.join(plusargs)}"]
print("simulation  " + " ".join(command))
simulated = time.time()
with open(log, "w") as file:
    process = subprocess.Popen(command, stdout=file, stderr=subprocess.STDOUT, start_new_session=True)
    try:
        status = process.wait(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, 9)
        process.wait()
        fault(f"simulation ran out of its {arguments.timeout} s")
        finish()
print(f"simulation time {time.time() - simulated:.0f} s, log {log}")

lines = open(log).read().splitlines()
for line in lines:
    if line.startswith(("chain ", "FAIL")):
        print("  " + line)
if status != 0:
    fault(f"simulation ended with status {status}")
verdicts = [line.strip() for line in lines if line.startswith("SHIFT ")]
if verdicts != ["SHIFT PASS"]:
    fault(f"simulation did not pass every chain ({log})")
finish()
