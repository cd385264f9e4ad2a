#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# require.sh  Fails when an installed tool of the flow is missing
# ----------------------------------------------------------------------------

status=0
for command in gatesyn laypnr poppy eqcheck signoff verilator openroad; do
  if ! command -v "$command" > /dev/null; then
    echo "missing command: $command"
    status=1
  fi
done
exit $status
