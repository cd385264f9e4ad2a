#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# latency_target.py  Latency of new flows against the 10-cycle target
# ----------------------------------------------------------------------------
"""latency_target.py LOG

Reads the burst figures of the bench's one_bank run and fails when new flows
offered in every cycle take more than 10 cycles."""

import re
import sys

TARGET = 10


def main():
    text = open(sys.argv[1], errors="replace").read()
    worst = re.search(r"^FIGURE burst_latency_cycles (\d+)$", text, re.M)
    over = re.search(r"^FIGURE burst_over_10_cycles (\d+)$", text, re.M)
    if not worst or not over:
        print(f"{sys.argv[1]}: no burst_latency_cycles figure, or no burst_over_10_cycles figure")
        return 1
    if "BENCH PASS" not in text.splitlines()[-1:]:
        print(f"{sys.argv[1]}: the run did not pass")
        return 1
    worst = int(worst.group(1))
    over = int(over.group(1))
    if worst > TARGET:
        print(f"new flows offered in every cycle: latency {worst} cycles, over the {TARGET}-cycle target, "
              f"{over} packets over it")
        return 1
    print(f"new flows offered in every cycle: latency {worst} cycles, within the {TARGET}-cycle target")
    return 0


if __name__ == "__main__":
    sys.exit(main())
