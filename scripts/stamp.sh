#!/bin/sh
# ----------------------------------------------------------------------------
# stamp.sh  Content stamp of a stage's inputs
# ----------------------------------------------------------------------------

# stamp.sh STAMP OUTPUT INPUTS..
# Rewrites STAMP only when the inputs' contents or STAMP_TEXT differ from
# the last run, or OUTPUT is missing, so that make's dates follow contents.
set -e
stamp=$1
output=$2
shift 2

mkdir -p "$(dirname "$stamp")"
{
  printf '%s\n' "${STAMP_TEXT:-}"
  sha256sum "$@"
} > "$stamp.new"

if [ -f "$output" ] && [ -f "$stamp" ] && cmp -s "$stamp" "$stamp.new"; then
  rm -f "$stamp.new"
else
  mv -f "$stamp.new" "$stamp"
fi
