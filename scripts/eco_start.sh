#!/bin/bash
# ----------------------------------------------------------------------------
# eco_start.sh  Released layout rebuilt from its commit
# ----------------------------------------------------------------------------

# eco_start.sh COMMIT FOLDER VARIANT SHA256_FILE LAYOUT
# The release's sources are taken from its commit into FOLDER, and the
# commands in START_MAKE build its routed layout there. The routed DEF
# under LAYOUT must have the SHA-256 that the release recorded.
set -euo pipefail
commit=$1
folder=$2
export variant=$3
sums=$(realpath "$4")
layout=$5

# A release that is itself an ECO takes its own start from the same
# repository
export GIT_DIR
GIT_DIR=$(git rev-parse --absolute-git-dir)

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
unset RESULTS_DIR REPORTS_DIR SDC_FILE STAMP_TEXT FROZEN_NETLIST BASE_DEF VARIANT RELEASE ECO
unset MAKEFLAGS MAKELEVEL MFLAGS
cd "$folder/source"
bash -c "$START_MAKE"

design=fdu
if [ "$variant" = reduced ]; then
  design=fdu_reduced
fi
cd "$layout"
grep " $design/8_final.def\$" "$sums" | sha256sum --check --strict -
