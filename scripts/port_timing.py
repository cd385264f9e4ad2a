#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_timing.py  Port timing table of the integration guide
# ----------------------------------------------------------------------------

# Reads the slow and fast timing views of both outlines and prints the
# port timing table of the integration guide in reStructuredText: for each
# input the worst setup at the slow corner and the worst hold at the fast
# one, and for each output the latest clock-to-output at the slow corner
# and the earliest at the fast one, each at the first entry of its table
# (smallest slew and load) and over every pin of the group.

import argparse
import re
import sys

ROWS = [
    ("desc_valid", "clk", "in"),
    ("desc_key", "clk", "in"),
    ("desc_meta", "clk", "in"),
    ("desc_ready", "clk", "out"),
    ("verdict_ready", "clk", "in"),
    ("verdict_valid", "clk", "out"),
    ("verdict_data", "clk", "out"),
    ("bp_rx_valid", "bp_clk", "in"),
    ("bp_rx_data", "bp_clk", "in"),
    ("bp_tx_credit", "bp_clk", "in"),
    ("bp_rx_credit", "bp_clk", "out"),
    ("bp_tx_valid", "bp_clk", "out"),
    ("bp_tx_data", "bp_clk", "out"),
]
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def arcs(path):
    text = open(path).read()
    result = {}
    pins = list(re.finditer(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text))
    for index, match in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(text)
        group = re.sub(r"\[\d+\]", "", match.group(1))
        body = text[match.end():end]
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n      \}", body, re.S):
            block = timing.group(1)
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', block)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            if not (related and kind):
                continue
            for table, content in re.findall(r"(\w+)\s*\([^)]*\)\s*\{(.*?)\}", block, re.S):
                values = re.search(r'values\s*\(\s*"([^"]+)"', content)
                if values and table in TABLES:
                    key = (group, related.group(1).strip(), kind.group(1))
                    result.setdefault(key, []).append(float(values.group(1).split(",")[0]))
    return result


def figure(view, port, clock, kind, pick, path):
    key = (port, clock, kind)
    if key not in view:
        sys.exit(f"port_timing: {path} has no {kind} arc of {port} from {clock}")
    return pick(view[key])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="views folder of the base outline")
    parser.add_argument("--reduced", required=True, help="views folder of the reduced outline")
    args = parser.parse_args()

    views = {}
    for outline, folder in (("base", args.base), ("reduced", args.reduced)):
        for corner in ("SS", "FF"):
            path = f"{folder}/fdu_{corner}.lib"
            views[outline, corner] = (arcs(path), path)

    for port, clock, direction in ROWS:
        print(f"   * - {port}\n     - {clock}")
        for outline in ("base", "reduced"):
            slow, slow_path = views[outline, "SS"]
            fast, fast_path = views[outline, "FF"]
            if direction == "in":
                setup = figure(slow, port, clock, "setup_rising", max, slow_path)
                hold = figure(fast, port, clock, "hold_rising", max, fast_path)
                print(f"     - {setup:.1f} / {hold:.1f}\n     -")
            else:
                late = figure(slow, port, clock, "rising_edge", max, slow_path)
                early = figure(fast, port, clock, "rising_edge", min, fast_path)
                print(f"     -\n     - {late:.1f} / {early:.1f}")


main()
