#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# leakage.py  Standard-cell leakage of a layout by Liberty
# ----------------------------------------------------------------------------

import argparse
import glob
import gzip
import re
import sys

SKIPPED = r"^(FILLER|DECAP|TAPCELL)"


def fail(message):
    print(f"leakage: {message}")
    sys.exit(1)


def read_liberty(paths):
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            text = liberty.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
        if not unit or unit.group(1) != "pW":
            fail(f"{path} gives leakage in {unit.group(1) if unit else 'no unit'}, not pW")
        for cell, body in re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            value = re.search(r"\bcell_leakage_power\s*:\s*([-\d.eE+]+)", body)
            if value:
                leakage[cell] = float(value.group(1))
                continue

            # Each supply pin has an entry per input state and one without a
            # state. The figure is the latter summed over the supply pins,
            # else the mean over the states of that sum. The ground pin's
            # entries are 0, so a mean over all entries would halve it.
            default = 0.0
            found_default = False
            states = {}
            for group in re.findall(r"leakage_power\s*\(\s*\)\s*\{([^}]*)\}", body):
                number = re.search(r"\bvalue\s*:\s*([-\d.eE+]+)", group)
                if not number:
                    fail(f"{path}: a leakage entry of {cell} has no value")
                when = re.search(r'\bwhen\s*:\s*"([^"]*)"', group)
                if when:
                    states[when.group(1)] = states.get(when.group(1), 0.0) + float(number.group(1))
                else:
                    default += float(number.group(1))
                    found_default = True
            if found_default:
                leakage[cell] = default
            elif states:
                leakage[cell] = sum(states.values()) / len(states)
    return leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--libs", required=True, help="glob of the corner's standard-cell Liberty files")
    args = parser.parse_args()

    paths = sorted(glob.glob(args.libs))
    if not paths:
        fail(f"no Liberty file matches {args.libs}")
    leakage = read_liberty(paths)
    text = open(args.def_file).read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{args.def_file} has no COMPONENTS section")

    total = {"cells": 0.0, "spares": 0.0}
    counts = {"cells": 0, "spares": 0}
    missing = set()
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        if re.match(SKIPPED, master) or master.startswith("fakeram"):
            continue
        if master not in leakage:
            missing.add(master)
            continue
        group = "spares" if name.startswith("spare_") else "cells"
        total[group] += leakage[master]
        counts[group] += 1
    if missing:
        fail(f"no leakage for {len(missing)} masters, e.g. {sorted(missing)[0]}")
    print(f"layout {args.def_file}")
    print(f"cells  {counts['cells']:6d}  {total['cells'] / 1e6:9.4f} uW")
    print(f"spares {counts['spares']:6d}  {total['spares'] / 1e6:9.4f} uW")
    print(f"total  {sum(counts.values()):6d}  {sum(total.values()) / 1e6:9.4f} uW")


if __name__ == "__main__":
    main()
