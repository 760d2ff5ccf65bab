#!/bin/bash
# The equivalence check must find a fault planted in a copy of the netlist
# usage: tools/equiv_selftest.sh [--paired REFERENCE] WORK_DIR NETLIST STAGES_DIR SOURCE...
set -euo pipefail
tools_dir=$(dirname "$(realpath "$0")")
options=()
reports=(report.json)
if [ "${1:-}" = --paired ]; then
  options=(--paired "$2")
  reports+=(report_paired.json)
  shift 2
fi
work=$(realpath -m "$1")
netlist=$2
shift 2

# Planted fault
# An inverter goes between iommu_cmd_ready and the cell that drives it. We plant it at a port because
# a fault that only some register states show, such as a swapped input deep in the logic, can leave
# the job with free registers without an answer until its budget ends (exit 2). The copy lies beside
# the work folder, which the check empties.
faulty=$work.v
mkdir -p "$(dirname "$faulty")"
python3 - "$netlist" "$faulty" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
port = 'iommu_cmd_ready'
top = re.search(r'^module invalidation_agent\b.*?^endmodule', text, re.S | re.M)
if not top:
    sys.exit('no module invalidation_agent in ' + sys.argv[1])
module = top.group(0)
drivers = list(re.finditer(r'\.(Y|QN|GCLK)\(\s*%s\s*\)' % port, module))
if len(drivers) != 1:
    sys.exit('%s has %d drivers in %s' % (port, len(drivers), sys.argv[1]))
driver = drivers[0]
module = module[:driver.start()] + '.%s(planted_fault)' % driver.group(1) + module[driver.end():]
header = re.search(r'\);\n', module)
module = module[:header.end()] + '  wire planted_fault;\n' + module[header.end():]
inverter = '  INVx1_ASAP7_75t_R planted_fault_inverter (.A(planted_fault), .Y(%s));\n' % port
module = module[:-len('endmodule')] + inverter + 'endmodule'
open(sys.argv[2], 'w').write(text[:top.start()] + module + text[top.end():])
print('planted fault: inverter in front of ' + port)
PYTHON

# Every job must end with exit 1, not equivalent. An answer of 0 misses the fault, and 2 to 5 are no
# answer.
status=0
bash "$tools_dir/equiv.sh" "${options[@]}" "$work" "$faulty" "$@" || status=$?
failed=0
for report in "${reports[@]}"; do
  code=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["exit_code"])' "$work/$report") \
    || code=missing
  echo "$report: exit $code"
  if [ "$code" != 1 ]; then
    failed=1
  fi
done
if [ "$status" -ne 1 ] || [ "$failed" -ne 0 ]; then
  echo "equivalence self-test failed: not every job found the planted fault" >&2
  exit 1
fi
echo "equivalence self-test passed: every job found the planted fault (exit 1)"
