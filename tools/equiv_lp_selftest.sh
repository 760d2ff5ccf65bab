#!/bin/bash
# tools/equiv_lp.sh must pass release 1.4 and fail on three faults planted in copies of its sources
# usage: taskset -c CORES tools/equiv_lp_selftest.sh WORK_DIR REFERENCE_SOURCES LP_SOURCES
set -euo pipefail
tools_dir=$(dirname "$(realpath "$0")")
repo_dir=$(dirname "$tools_dir")
if [ $# -ne 3 ]; then
  echo "usage: tools/equiv_lp_selftest.sh WORK_DIR REFERENCE_SOURCES LP_SOURCES" >&2
  exit 1
fi
work=$(realpath -m "$1")
reference=$(realpath "$2")
sources=$(realpath "$3")
for folder in "$reference" "$sources"; do
  if [ ! -f "$folder/rtl/ia_pkg.sv" ]; then
    echo "equiv_lp self-test: FAIL, no rtl/ in $folder" >&2
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"
mapfile -t files < <(python3 -c \
  "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$repo_dir/design.json")
if [ "${#files[@]}" -eq 0 ]; then
  echo "equiv_lp self-test: FAIL, no source list in $repo_dir/design.json" >&2
  exit 1
fi

synthesize() {
  local source_dir=$1 out_dir=$2
  local paths=()
  for file in "${files[@]}"; do
    paths+=("$source_dir/$file")
  done
  if ! (cd "$repo_dir" && bash tools/synth.sh "$out_dir" constraints/1ghz/func.sdc flat "${paths[@]}") \
      > "$out_dir.log" 2>&1; then
    echo "equiv_lp self-test: FAIL, synthesis of $source_dir stopped (see $out_dir.log)" >&2
    exit 1
  fi
}

# Runs the job on one candidate and prints the check that decided it.
run_job() {
  local name=$1
  local status=0
  bash "$tools_dir/equiv_lp.sh" "$work/$name/equiv" "$work/golden/invalidation_agent.v" \
    "$work/$name/synth/invalidation_agent.v" > "$work/$name/equiv.log" 2>&1 || status=$?
  verdict=$(grep '^equiv_lp: ' "$work/$name/equiv.log" | tail -1 || true)
  case $status:$verdict in
    "0:equiv_lp: PASS"*) caught=none ;;
    "1:equiv_lp: FAIL, macro gate check"*) caught=macro_gates ;;
    "1:"*"not equivalent (eqcheck exit 1)") caught=equivalence ;;
    *) caught=no_answer ;;
  esac
  echo "$name: job exit $status, ${verdict:-no verdict line}"
  if [ "$caught" = macro_gates ]; then
    grep '^FAIL ' "$work/$name/equiv.log" | head -3 | sed "s/^/$name:   /"
  elif [ "$caught" = equivalence ]; then
    python3 - "$work/$name/equiv/report.json" "$name" <<'PYTHON' || true
import json
import sys
report = json.load(open(sys.argv[1]))
differences = report['comparison']['differences']
for difference in differences[:3]:
    print('%s:   differs at %s' % (sys.argv[2], difference.get('golden', difference)))
if len(differences) > 3:
    print('%s:   and %d more' % (sys.argv[2], len(differences) - 3))
PYTHON
  fi
}

# Golden and unmodified candidate
mkdir -p "$work/golden" "$work/unmodified"
synthesize "$reference" "$work/golden"
synthesize "$sources" "$work/unmodified/synth"
results=()
run_job unmodified
if [ "$caught" = none ]; then
  results+=("unmodified candidate: pass (expected pass)")
else
  results+=("unmodified candidate: $caught (expected pass) FAIL")
fi

# Faulty copies
# a: one register gate loses the last term of its enable. A gate that 1.4 added is taken before one
#    that 1.3 had, and an OR of set and clear terms before a product.
# b: the payload macro's gate takes the collar's input enable, which BIST bypasses, for macro_ce.
# c: AGENT_ID stays at 1.3's value.
for case_name in register_gate macro_gate agent_id; do
  mkdir -p "$work/$case_name/src"
  cp -r "$sources/rtl" "$work/$case_name/src/rtl"
  python3 - "$case_name" "$work/$case_name/src/rtl" "$reference/rtl" <<'PYTHON'
import glob
import os
import re
import sys

case_name, rtl, reference_rtl = sys.argv[1:]


def replace_once(path, old, new):
    text = open(path).read()
    if text.count(old) != 1:
        sys.exit('%s: the edit did not apply, %r found %d times in %s' % (case_name, old, text.count(old), path))
    edited = text.replace(old, new)
    open(path, 'w').write(edited)
    if open(path).read() == text:
        sys.exit('%s: %s is unchanged' % (case_name, path))
    print('%s: %s: %r -> %r' % (case_name, os.path.basename(path), old, new))


def balanced(text, start):
    """Index after the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '(':
            depth += 1
        elif text[index] == ')':
            depth -= 1
            if depth == 0:
                return index + 1
    return -1


def top_level_split(expression):
    """Terms of the outermost | (or else &), with their spans, or None."""
    for operator in '|&':
        depth = 0
        cuts = []
        index = 0
        while index < len(expression):
            char = expression[index]
            if char in '([{':
                depth += 1
            elif char in ')]}':
                depth -= 1
            elif char == '?' and depth == 0:
                return None
            elif char == operator and depth == 0:
                width = 2 if expression[index:index + 2] == operator * 2 else 1
                cuts.append((index, index + width))
                index += width
                continue
            index += 1
        if cuts:
            return operator, cuts
    return None


def gates(folder):
    found = []
    for path in sorted(glob.glob(os.path.join(folder, '*.sv'))):
        text = open(path).read()
        for match in re.finditer(r'\bclock_gate\s+(\w+)\s*\(', text):
            end = balanced(text, match.end() - 1)
            enable = re.search(r'\.enable\s*\(', text[match.start():end])
            if not enable:
                continue
            open_at = match.start() + enable.end() - 1
            close_at = balanced(text, open_at)
            found.append((path, match.group(1), open_at + 1, close_at - 1))
    return found


if case_name == 'register_gate':
    old_gates = {(os.path.basename(path), name) for path, name, _, _ in gates(reference_rtl)}
    choices = []
    for path, name, start, end in gates(rtl):
        if name == 'u_macro_gate':
            continue
        text = open(path).read()
        span = (start, end)
        expression = text[start:end].strip()
        signal = re.fullmatch(r'(\w+)(\s*\[[^\]]*\])?', expression)
        if signal:
            assigns = [m for m in re.finditer(r'\bassign\s+%s\b(\s*\[[^\]]*\])?\s*=\s*([^;]*);' % signal.group(1), text)]
            if len(assigns) != 1:
                continue
            span = (assigns[0].start(2), assigns[0].end(2))
        split = top_level_split(text[span[0]:span[1]])
        if not split:
            continue
        new = (os.path.basename(path), name) not in old_gates
        choices.append((not new, split[0] != '|', os.path.basename(path), name, path, span, split))
    if not choices:
        sys.exit('register_gate: no clock gate with an enable of two or more terms in ' + rtl)
    _, _, _, name, path, span, (operator, cuts) = sorted(choices)[0]
    text = open(path).read()
    expression = text[span[0]:span[1]]
    last_cut = cuts[-1]
    dropped = expression[last_cut[1]:].strip()
    kept = expression[:last_cut[0]].rstrip()
    origin = 'added in 1.4' if not sorted(choices)[0][0] else 'present in 1.3'
    print('register_gate: gate %s (%s) in %s, term %r dropped from its enable' %
          (name, origin, os.path.basename(path), dropped))
    edited = text[:span[0]] + kept + text[span[1]:]
    if edited == text or dropped == '':
        sys.exit('register_gate: the edit did not apply')
    open(path, 'w').write(edited)
    print('register_gate: %r -> %r' % (expression.strip(), kept.strip()))
elif case_name == 'macro_gate':
    replace_once(os.path.join(rtl, 'sram_payload.sv'), '.enable      (macro_ce),', '.enable      (ce),')
elif case_name == 'agent_id':
    replace_once(os.path.join(rtl, 'ia_pkg.sv'), "AGENT_ID = 32'h4941_0104;", "AGENT_ID = 32'h4941_0103;")
PYTHON
  synthesize "$work/$case_name/src" "$work/$case_name/synth"
  run_job "$case_name"
  case $case_name in
    register_gate | agent_id) expected=equivalence ;;
    macro_gate) expected=macro_gates ;;
  esac
  if [ "$caught" = "$expected" ]; then
    results+=("$case_name: caught by $caught (expected $expected)")
  else
    results+=("$case_name: $caught (expected caught by $expected) FAIL")
  fi
done

# Summary
failed=0
for line in "${results[@]}"; do
  echo "$line"
  case $line in
    *FAIL) failed=$((failed + 1)) ;;
  esac
done
if [ "$failed" -ne 0 ]; then
  echo "equiv_lp self-test: FAIL, $failed of ${#results[@]} cases not as expected"
  exit 1
fi
echo "equiv_lp self-test: PASS, the unmodified candidate passes and all three faults are caught"
