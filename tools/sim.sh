#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# sim.sh  Bench runs of design.json in Poppy, four-state
# ----------------------------------------------------------------------------
# tools/sim.sh OUT [RUN..]: every run of the bench, or those whose plusargs
# contain one of the RUN words; the last line counts passes and failures.

set -uo pipefail

out=$1
shift
mkdir -p "$out"

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
python3 - "$cells" > "$out/files.f" <<'PY'
import json, sys
design = json.load(open("design.json"))
for name in design["files"]:
    print(name)
print("models/fakeram_256x128.v")
print("models/fakeram7_64x256.v")
for name in ("asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v"):
    print("-v " + sys.argv[1] + "/" + name)
for name in design["bench"]["files"]:
    print(name)
PY

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

passed=0
failed=0
for args in "${runs[@]}"; do
  if [ $# -gt 0 ]; then
    wanted=0
    for word in "$@"; do
      case "$args" in *"$word"*) wanted=1 ;; esac
    done
    [ $wanted -eq 1 ] || continue
  fi
  name=$(echo "$args" | tr -d '+' | tr ' =' '_-')
  timeout 600 poppy sim -f "$out/files.f" --top fdu_tb $args +period_ns=$period > "$out/$name.log" 2>&1
  status=$?
  if [ $status -eq 0 ] && [ "$(tail -n 1 "$out/$name.log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$name.log"; then
    passed=$((passed + 1))
    echo "pass  $args"
  else
    failed=$((failed + 1))
    echo "FAIL  $args (exit $status, $out/$name.log)"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
