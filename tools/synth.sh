#!/bin/bash
# gatesyn on tools/synth.tcl, with its arguments
# An SDC line that gatesyn can't run is only a warning (SDC-002), and the design is then built without
# that constraint, so such a warning stops the build here.
set -o pipefail
log=$(mktemp)
trap 'rm -f "$log"' EXIT
gatesyn tools/synth.tcl "$@" 2>&1 | tee "$log"
status=$?
if grep -q 'Warning: \[SDC-' "$log"; then
  echo "synthesis: a line of the constraints was not run (see the SDC warnings above)"
  exit 1
fi
exit $status
