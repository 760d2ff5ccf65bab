#!/bin/bash
# Bench run in Poppy's four-state simulation, from X: passes only on BENCH PASS
#
#   tools/fourstate.sh                        the resets run
#   FOURSTATE_RUN="+test=bist" tools/fourstate.sh
#   FOURSTATE_SWAP="rtl/a.sv=scratch/a.sv" tools/fourstate.sh    a file replaced, to see a failure
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
OUT=$BUILD/fourstate
RUN=${FOURSTATE_RUN:-+test=resets}
SWAP=${FOURSTATE_SWAP:-}
THREADS=${FOURSTATE_THREADS:-4}
mkdir -p "$OUT"

command -v poppy >/dev/null || { echo "fourstate: poppy not found" >&2; exit 2; }

# sources in design.json order, then the memory and cell models, then the bench
python3 - "$SWAP" > "$OUT/files.f" <<'EOF' || exit 2
import glob, json, sys
design = json.load(open("design.json"))
swap = dict(item.split("=", 1) for item in sys.argv[1].split(",") if item)
files = design["files"] + sorted(glob.glob("model/sram/*.sv")) + ["model/cells/asap7_cells.sv"]
files += design["bench"]["files"]
for name in files:
    print(swap.get(name, name))
for folder in design["bench"]["inc"]:
    print("+incdir+" + folder)
EOF

period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
name=$(echo "$RUN" | tr -d '+' | tr ' =[]' '_-__')
log=$OUT/$name.log
echo "fourstate: $RUN from X, log $log"
poppy sim -f "$OUT/files.f" --top invalidation_agent_tb --seed 1 --threads "$THREADS" --build-threads "$THREADS" \
  $RUN +period_ns="$period" > "$log" 2>&1
status=$?

last=$(grep -v '^\s*$' "$log" | grep -E 'BENCH (PASS|FAIL)' | tail -1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
  grep -E 'BENCH FAIL|ERROR|[Ee]rror' "$log" | head -20
  echo "fourstate: FAIL (exit $status, last verdict '${last:-none}')"
  exit 1
fi
echo "fourstate: PASS"
