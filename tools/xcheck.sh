#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# xcheck.sh  Four-state reset check of a netlist in Poppy
# ----------------------------------------------------------------------------
# xcheck.sh OUT [NETLIST] [PLUSARG..]: the netlist starts from X and must
# give known outputs after its resets; the last line is the verdict.

set -uo pipefail

out=$1
netlist=${2:-build/fdu/4_place.v}
shift $(( $# < 2 ? $# : 2 ))
started=$SECONDS

mkdir -p "$out"
rm -f "$out/files.f" "$out/xcheck.log"
if [ ! -f "$netlist" ]; then
  echo "XCHECK FAIL: netlist $netlist is missing"
  exit 1
fi

# Kit cells of every threshold flavour, the macro models and the netlist
cells=$(dirname "$out")/cells.v
python3 scripts/netlist_cells.py "$cells" || exit 1
printf '%s\n' tests/xcheck/fdu_xcheck_tb.sv "$cells" models/fakeram_256x128.v \
  models/fakeram7_64x256.v "$netlist" > "$out/files.f"

# Four states with no start values, and no timing blocks in the cells
timeout 600 poppy sim -f "$out/files.f" --top fdu_xcheck_tb -nospecify --threads 4 --seed 1 "$@" \
  > "$out/xcheck.log" 2>&1
status=$?

grep -E '^(resets released|first desc_ready|unknown|ERROR)' "$out/xcheck.log" | head -n 60
echo "run time $((SECONDS - started)) s, log $out/xcheck.log"
if [ $status -ne 0 ] || [ "$(tail -n 1 "$out/xcheck.log")" != "XCHECK PASS" ]; then
  echo "XCHECK FAIL (exit $status)"
  exit 1
fi
echo "XCHECK PASS"
