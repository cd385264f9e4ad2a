#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_sim.sh  Scan shift run of a netlist in Poppy
# ----------------------------------------------------------------------------
# scan_sim.sh FILES TOP PLUSARG..: the simulator of scripts/scan_shift.py,
# which reads the log and the exit status.

set -uo pipefail

files=$1
top=$2
shift 2

# The kit's timing blocks hold only zero delays and checks, so they are left out
exec poppy sim -f "$files" --top "$top" -nospecify --threads 4 --seed 1 "$@"
