#!/usr/bin/env bash
# ==============================================================================
# reset_x.sh  Verdict of the four-state reset check
# ==============================================================================

set -uo pipefail

if [ "$#" -ne 3 ]; then
  echo "usage: reset_x.sh LABEL LOG STATUS" >&2
  exit 2
fi
label="$1"
log="$2"
status="$3"

if [ ! -s "$log" ]; then
  echo "OWN FAIL $label no simulation log at $log"
  exit 1
fi

grep '^OWN ' "$log"

# A run passes only when the testbench reached its verdict and the
# simulator exited cleanly.
faults=0
if ! grep -qx "OWN $label PASS" "$log"; then
  grep -q "^OWN FAIL $label " "$log" || echo "OWN FAIL $label the testbench reached no verdict"
  faults=1
fi
if [ "$status" -ne 0 ]; then
  echo "OWN FAIL $label the simulation exited with $status, see $log"
  faults=1
fi
exit "$faults"
