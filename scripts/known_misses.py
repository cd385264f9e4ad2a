#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# known_misses.py  Listed misses against their checks
# ----------------------------------------------------------------------------
"""known_misses.py MISSES PENDING

MISSES holds a line KEY<TAB>TARGET<TAB>TEXT for each listed miss: the key
of its row in PENDING (signoff/pending), the make target of the check that
misses and a line that the check prints. Each target must fail and print
that text, and each key must have its row."""

import subprocess
import sys


def main():
    misses_path, pending_path = sys.argv[1:3]
    errors = []

    pending = set()
    for line in open(pending_path):
        if line.strip() and not line.startswith("#"):
            pending.add(line.split()[0])

    rows = 0
    for number, line in enumerate(open(misses_path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            errors.append(f"{misses_path}:{number}: not KEY<TAB>TARGET<TAB>TEXT")
            continue
        rows += 1
        key, target, text = fields
        if key not in pending:
            errors.append(f"{key}: no row in {pending_path}")
        run = subprocess.run(["make", "--no-print-directory"] + target.split(),
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        print(f"{key}: make {target}: exit status {run.returncode}")
        if run.returncode == 0:
            errors.append(f"{key}: make {target} passes, so the miss has closed")
        elif text not in run.stdout:
            errors.append(f"{key}: make {target} failed without printing '{text}'")

    if rows == 0:
        errors.append(f"{misses_path}: no listed miss")
    for error in errors:
        print(error)
    print(f"{rows} listed misses, {len(errors)} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
