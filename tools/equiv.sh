#!/bin/bash
# ----------------------------------------------------------------------------
# equiv.sh  eqcheck of a layout netlist against the RTL
# ----------------------------------------------------------------------------

# equiv.sh WORK NETLIST STAGES SOURCES..
# eqcheck refuses inputs in its working folder and paths through links, so
# the job runs in the real WORK folder with its inputs copied into WORK/in.
set -euo pipefail
work=$(mkdir -p "$1" && realpath "$1")
netlist=$2
stages=$3
shift 3

libs=$(tclsh <<'T'
source flow/settings.tcl
puts [join [concat $slow_libs $macro_libs] " "]
T
)

rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# Reference from the RTL, without the scan outputs that layout rewires. The
# macros come from their Liberty files, as in the stages of synthesis, and
# are compared at their pins.
lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top fdu "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

# The netlist with scan_out as an inner wire
python3 - "$netlist" "$work/in/net.v" <<'P'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n(\s*)scan_out,", "", text, count=1)
text = re.sub(r"\boutput(\s+\[15:0\]\s+scan_out;)", r"wire\1", text, count=1)
open(sys.argv[2], "w").write(text)
P

# An x of the RTL lets any value pass where the reference has one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case|warning) ' "$work/in/findings.txt"
fi

{
  echo "input_paths:"
  echo "  - 'in/ref.v'"
  echo "  - 'in/net.v'"
  echo "verilog_design1_top: 'fdu'"
  echo "verilog_design2_top: 'fdu'"
  echo "liberty_files: [$(printf "'%s', " $libs | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'bp_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: 4"
  echo "budget_wall_s: 900"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
