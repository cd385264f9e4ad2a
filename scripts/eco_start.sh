#!/bin/bash
# ----------------------------------------------------------------------------
# eco_start.sh  Released layout rebuilt from its commit
# ----------------------------------------------------------------------------

# eco_start.sh COMMIT FOLDER VARIANT SHA256_FILE
# The release's sources are taken from its commit into FOLDER, its own make
# builds the routed layout there, and the routed DEF must have the SHA-256
# that the release recorded.
set -euo pipefail
commit=$1
folder=$2
variant=$3
sums=$(realpath "$4")

# Both outlines share the folder, so one build runs there at a time
mkdir -p "$folder"
exec 9> "$folder/lock"
flock 9

if [ "$(cat "$folder/commit" 2>/dev/null)" != "$commit" ]; then
  rm -rf "$folder/source"
  mkdir -p "$folder/source"
  git archive "$commit" | tar -x -C "$folder/source"
  echo "$commit" > "$folder/commit"
fi

# The release's make sees none of this make's settings
unset RESULTS_DIR REPORTS_DIR SDC_FILE STAMP_TEXT FROZEN_NETLIST BASE_DEF VARIANT
unset MAKEFLAGS MAKELEVEL MFLAGS
cd "$folder/source"
make global_place
make final VARIANT="$variant"

design=fdu
if [ "$variant" = reduced ]; then
  design=fdu_reduced
fi
cd build
grep " $design/8_final.def\$" "$sums" | sha256sum --check --strict -
