#!/bin/bash
# The races run of the bench in Poppy, each of its three parts alone (+test=races +part=N), at one
# release's clock period: every part must fail on that release's sources without the mends of three
# faults and pass on its own sources, which have them.
#   part 1: the last free of a command behind a full completion queue; unmended, the command completes as
#           timed out, which the reference model refuses ('expected done')
#   part 2: a snoop and a command of one cycle beside a directory clear; unmended, the command is
#           filtered ('completed filtered')
#   part 3: directory clears written while BIST runs; unmended, the grid budget's assertion
#           (macros_active_at_most_four) fails
# A run that stops for another reason, or prints no verdict, counts as neither.
# Each source folder holds rtl/, tb/ and model/.
# usage: taskset -c CORES tools/races_check.sh WORK_DIR UNMENDED_SOURCES MENDED_SOURCES PERIOD_NS
set -uo pipefail
tools_dir=$(dirname "$(realpath "$0")")
repo_dir=$(dirname "$tools_dir")
if [ $# -ne 4 ]; then
  echo "usage: tools/races_check.sh WORK_DIR UNMENDED_SOURCES MENDED_SOURCES PERIOD_NS" >&2
  exit 2
fi
period=$4
if ! [[ $period =~ ^[0-9]+\.[0-9]{3}$ ]]; then
  echo "races check: FAIL, period '$period' is not of the form N.NNN" >&2
  exit 2
fi
work=$(realpath -m "$1")
unmended=$(realpath "$2")
mended=$(realpath "$3")
command -v poppy >/dev/null || { echo "races check: FAIL, poppy not found" >&2; exit 2; }
for folder in "$unmended" "$mended"; do
  if [ ! -f "$folder/rtl/invalidation_agent.sv" ] || [ ! -f "$folder/tb/invalidation_agent_tests.svh" ]; then
    echo "races check: FAIL, no sources in $folder" >&2
    exit 2
  fi
done
rm -rf "$work"
mkdir -p "$work"

# The bench's file list of design.json, from one source tree
file_list() {
  python3 - "$repo_dir/design.json" "$1" <<'PYTHON'
import glob, json, os, sys
design = json.load(open(sys.argv[1]))
root = sys.argv[2]
files = design["files"] + sorted(os.path.relpath(path, root) for path in glob.glob(os.path.join(root, "model/sram/*.sv")))
files += ["model/cells/asap7_cells.sv"] + design["bench"]["files"]
for name in files:
    path = os.path.join(root, name)
    if not os.path.isfile(path):
        sys.exit("races check: no file " + path)
    print(path)
for folder in design["bench"]["inc"]:
    print("+incdir+" + os.path.join(root, folder))
PYTHON
}

signatures=("" "expected done" "completed filtered" 'invalidation_agent\.sv:[0-9]+: \[ProcAssertFail\]')
failed=0
summary=()
for tree in unmended mended; do
  source_dir=$unmended
  [ "$tree" = mended ] && source_dir=$mended
  file_list "$source_dir" > "$work/$tree.f" || { echo "races check: FAIL, file list of $tree" >&2; exit 2; }
  for part in 1 2 3; do
    log=$work/${tree}_part$part.log
    status=0
    (cd "$source_dir" && poppy sim -f "$work/$tree.f" --top invalidation_agent_tb --seed 1 --threads 1 \
      --build-threads 2 +test=races +part="$part" +period_ns="$period") > "$log" 2>&1 || status=$?
    ran=0
    grep -q '^test races' "$log" && ran=1
    passed=0
    if [ $status -eq 0 ] && [ "$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] && \
       ! grep -q 'BENCH FAIL' "$log"; then
      passed=1
    fi
    signature=${signatures[$part]}
    caught=0
    if [ $ran -eq 1 ] && [ $passed -eq 0 ] && grep -E -q -- "$signature" "$log"; then
      caught=1
    fi
    if [ "$tree" = unmended ]; then
      if [ $caught -eq 1 ]; then
        outcome="fails as expected ($signature)"
      else
        outcome="UNEXPECTED: exit $status, ran $ran, passed $passed, no '$signature'"
        failed=1
      fi
    else
      if [ $passed -eq 1 ] && [ $ran -eq 1 ]; then
        outcome="passes as expected"
      else
        outcome="UNEXPECTED: exit $status, ran $ran, no BENCH PASS"
        failed=1
      fi
    fi
    summary+=("$tree part $part: $outcome (log $log)")
    grep -E 'BENCH FAIL|ProcAssertFail' "$log" | head -2 | sed "s/^/  $tree part $part: /"
  done
done
printf '%s\n' "${summary[@]}"
if [ $failed -ne 0 ]; then
  echo "races check: FAIL"
  exit 1
fi
echo "races check: PASS at $period ns, every part fails without the mends and passes with them"
