#!/bin/bash
# Short four-state run in Poppy, from X: no control output unknown after reset
#
#   tools/fourstate_controls.sh                  passes only on FOURSTATE PASS
#   tools/fourstate_controls.sh --selftest       copies with a reset taken out must fail
#   FOURSTATE_SWAP="rtl/a.sv=scratch/a.sv" tools/fourstate_controls.sh
set -u
cd "$(dirname "$0")/.."

OUT=${FOURSTATE_OUT:-build/fourstate_controls}
THREADS=${FOURSTATE_THREADS:-4}
mkdir -p "$OUT"

command -v poppy >/dev/null || { echo "fourstate: poppy not found" >&2; exit 2; }
read -r period cfg_period < <(python3 -c "
import json
clocks = {clock['port']: clock['period_ns'] for clock in json.load(open('design.json'))['clocks']}
print(clocks['clk'], clocks['cfg_clk'])") || exit 2

# One run: NAME SWAPS, exit 0 only on FOURSTATE PASS
run() {
  local name=$1 swap=$2
  local log=$OUT/$name.log
  python3 - "$swap" > "$OUT/$name.f" <<'EOF' || return 2
import glob, json, os, sys
design = json.load(open("design.json"))
swap = dict(item.split("=", 1) for item in sys.argv[1].split(",") if item)
files = design["files"] + sorted(glob.glob("model/sram/*.sv")) + ["model/cells/asap7_cells.sv", "scripts/fourstate_tb.sv"]
for name in swap:
    if name not in files:
        sys.exit(f"fourstate: {name} is not a source")
for name in files:
    path = swap.get(name, name)
    if not os.path.isfile(path):
        sys.exit(f"fourstate: {path} missing")
    print(path)
EOF
  echo "fourstate: $name, log $log"
  poppy sim -f "$OUT/$name.f" --top fourstate_tb --seed 1 --threads "$THREADS" --build-threads "$THREADS" \
    +period_ns="$period" +cfg_period_ns="$cfg_period" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -q 'FOURSTATE PASS' "$log" || grep -q 'FOURSTATE FAIL' "$log"; then
    grep -E 'unknown|FOURSTATE FAIL|[Ee]rror' "$log" | head -8
    echo "fourstate: $name FAIL (exit $status)"
    return 1
  fi
  echo "fourstate: $name PASS"
}

if [ "${1:-}" != "--selftest" ]; then
  run controls "${FOURSTATE_SWAP:-}"
  exit $?
fi

# Self-test: the RTL passes, and a copy that leaves reg_ack or rp_desc_valid out of its reset fails
failures=0
run controls "" || failures=$((failures + 1))
for damage in "rtl/register_port.sv:reg_ack <= 1'b0;" "rtl/message_builder.sv:desc_valid <= 1'b0;"; do
  source_file=${damage%%:*}
  statement=${damage#*:}
  name=no_reset_$(basename "$source_file" .sv)
  python3 - "$source_file" "$statement" "$OUT/$name.sv" <<'EOF' || exit 2
import sys
text = open(sys.argv[1]).read()
if sys.argv[2] not in text:
    sys.exit(f"fourstate: '{sys.argv[2]}' not in {sys.argv[1]}")
open(sys.argv[3], "w").write(text.replace(sys.argv[2], "", 1))
EOF
  if run "$name" "$source_file=$OUT/$name.sv"; then
    echo "fourstate: self-test FAIL, $source_file without '$statement' in its reset passed"
    failures=$((failures + 1))
  elif ! grep -q 'unknown control output' "$OUT/$name.log"; then
    echo "fourstate: self-test FAIL, $name failed for another reason"
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "fourstate: self-test FAIL ($failures cases)"
  exit 1
fi
echo "fourstate: self-test PASS"
