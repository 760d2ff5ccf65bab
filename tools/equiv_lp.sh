#!/bin/bash
# Release 1.4's synthesized netlist against release 1.3's with the AGENT_ID of 1.4
# usage: tools/equiv_lp.sh WORK_DIR GOLDEN.v CANDIDATE.v
set -euo pipefail
tools_dir=$(dirname "$(realpath "$0")")
scripts_dir=$(dirname "$tools_dir")/scripts
if [ $# -ne 3 ]; then
  echo "usage: tools/equiv_lp.sh WORK_DIR GOLDEN.v CANDIDATE.v" >&2
  exit 4
fi
for netlist in "$2" "$3"; do
  if [ ! -s "$netlist" ]; then
    echo "equiv_lp: FAIL, no netlist '$netlist'" >&2
    exit 4
  fi
done

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder and
# reads copies one folder below.
work=$(realpath -m "$1")
golden=$(realpath "$2")
candidate=$(realpath "$3")
rm -rf "$work"
mkdir -p "$work/in/lib"

# Libraries, plain text
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 \
      SIMPLE_${vt}_SS_nldm_211120 SEQ_${vt}_SS_nldm_220123; do
    libs+=("asap7sc7p5t_$group.lib")
  done
done
for macro in fakeram_256x64 fakeram7_64x256 fakeram7_64x28 fakeram7_256x32 fakeram_256x128; do
  libs+=("$macro.lib")
done
for lib in "${libs[@]}"; do
  if [ -e "$lib_dir/$lib.gz" ]; then
    gunzip -c "$lib_dir/$lib.gz" > "$work/in/lib/$lib"
  else
    cp "$lib_dir/$lib" "$work/in/lib/$lib"
  fi
done

# Macro clock gates
# The macros are black boxes, so no enable can be folded into them and their clock pins differ from
# 1.3's by construction. The structural check shows that each macro's gate passes exactly the edges
# with its ce_in high, and only then are the clock pins moved back to clk in the candidate's copy.
structure=0
python3 "$scripts_dir/macro_gate_check.py" "$candidate" --rewire "$work/in/candidate.v" \
  | tee "$work/macro_gate_check.log" || structure=$?
if [ "$structure" -ne 0 ]; then
  echo "equiv_lp: FAIL, macro gate check (exit $structure); the equivalence was not run"
  exit 1
fi
cp "$golden" "$work/in/golden.v"

# Register names without the cell kind
# Synthesis ends each flip-flop's name with the kind of cell it inferred ($_DFF_P_, $_SDFF_PP0_ ..), and
# the kind can change where 1.4 leaves the register as it was. eqcheck pairs such registers by
# behaviour, and a real difference then ended with no answer (exit 2) instead of not equivalent, so
# both copies drop the suffix. Only names change here.
python3 - "$work/in/golden.v" "$work/in/candidate.v" <<'PYTHON'
import re
import sys
suffix = re.compile(r'^(\s*\w+\s+\\\S+?)\$_[A-Z0-9]+_[A-Z0-9]*_?(\s+\()', re.M)
for path in sys.argv[1:]:
    text = open(path).read()
    names = re.findall(r'^\s*\w+\s+(\\\S+)\s+\(', text, re.M)
    renamed, count = suffix.subn(r'\1\2', text)
    after = re.findall(r'^\s*\w+\s+(\\\S+)\s+\(', renamed, re.M)
    if len(set(after)) != len(set(names)) or len(after) != len(names):
        sys.exit('register names in %s are not unique without their cell kind' % path)
    open(path, 'w').write(renamed)
    print('%s: %d register names without their cell kind' % (path, count))
PYTHON

# Job
libraries=$(cd "$work" && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')
{ cat "$tools_dir/equiv_lp.yaml"; echo "liberty_files: [$libraries]"; } > "$work/equiv_lp.yaml"

cd "$work"
status=0
eqcheck --config equiv_lp.yaml || status=$?
case $status in
  0) echo "equiv_lp: PASS, macro gate check and equivalence (eqcheck exit 0)" ;;
  1) echo "equiv_lp: FAIL, equivalence: not equivalent (eqcheck exit 1)" ;;
  2) echo "equiv_lp: FAIL, equivalence: no answer (eqcheck exit 2)" ;;
  *) echo "equiv_lp: FAIL, equivalence: eqcheck refused the job or did not run (exit $status)" ;;
esac
exit "$status"
