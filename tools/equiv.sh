#!/bin/bash
# Equivalence of a synthesized or placed netlist with the RTL
# usage: tools/equiv.sh [--paired REFERENCE] WORK_DIR NETLIST STAGES_DIR SOURCE...
# REFERENCE is the word-level design that synthesis writes beside its netlist (synthesize -words).
set -euo pipefail
tools_dir=$(dirname "$(realpath "$0")")
paired_reference=
if [ "${1:-}" = --paired ]; then
  if [ ! -f "${2:-}" ]; then
    echo "equiv.sh: no word-level reference '${2:-}' from synthesis" >&2
    exit 1
  fi
  paired_reference=$(realpath "$2")
  shift 2
fi

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder and
# reads copies one folder below.
work=$(realpath -m "$1")
netlist=$2
stages=$3
shift 3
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
lib_args=()
for lib in "${libs[@]}"; do
  if [ -e "$lib_dir/$lib.gz" ]; then
    gunzip -c "$lib_dir/$lib.gz" > "$work/in/lib/$lib"
  else
    cp "$lib_dir/$lib" "$work/in/lib/$lib"
  fi
  lib_args+=(--lib "$work/in/lib/$lib")
done

# Reference without the scan outputs
# The RTL ties scan_out low and the layout's chains will drive it, so it is compared in neither design.
gatesyn ref --top invalidation_agent "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

# Reference registers named after their outputs
# The reference numbers its flip-flop cells, so eqcheck found no register of the netlist by name and
# searched for a relation between 15,000 registers until the budget ran out. Only names change here.
python3 - "$work/in/ref.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
cell = re.compile(r'(\\\$(?:\w*dff\w*|dlatch\w*)\s+#\([^()]*(?:\([^()]*\)[^()]*)*\)\s*)(_\d+_)(\s*\((.*?)\);)', re.S)
named = 0

def rename(match):
    global named
    output = re.search(r'\.Q\((?:\\(\S+) |(\w+))\s*(\[\d+\])?\)\s*$', match.group(4).strip())
    if not output:
        sys.exit('reference register %s has an output that is not one named net' % match.group(2))
    named += 1
    name = (output.group(1) or output.group(2)) + (output.group(3) or '')
    return match.group(1) + '\\' + name + ' ' + match.group(3)

text = cell.sub(rename, text)
left = len(cell.findall(text))
if named == 0 or left:
    sys.exit('reference registers renamed: %d, left unnamed: %d' % (named, left))
open(sys.argv[1], 'w').write(text)
print('reference registers renamed: %d' % named)
PYTHON

# Netlist and synthesis reference without the scan outputs
copies=("$netlist" "$work/in/net.v")
if [ -n "$paired_reference" ]; then
  copies+=("$paired_reference" "$work/in/words.v")
fi
python3 - "${copies[@]}" <<'PYTHON'
import re
import sys
for source, copy in zip(sys.argv[1::2], sys.argv[2::2]):
    text = open(source).read()
    top = re.search(r'^module invalidation_agent\s*\((.*?)\);\n', text, re.S | re.M)
    if not top:
        sys.exit('no module invalidation_agent in ' + source)
    ports = re.sub(r',\s*scan_out\s*$', '', top.group(1))
    body = text[top.end():]
    body = re.sub(r'^\s*output \[15:0\] scan_out;\n', '', body, count=1, flags=re.M)
    body = re.sub(r'^\s*wire \[15:0\] scan_out;\n', '', body, count=1, flags=re.M)
    body = re.sub(r'^\s*assign scan_out = [^;]*;\n', '', body, count=1, flags=re.M)
    body = re.sub(r'\.(\w+)\(scan_out\[\d+\]\)', r'.\1()', body)
    if 'scan_out' in ports or 'scan_out' in body:
        sys.exit('scan_out is still in the copy of ' + source)
    with open(copy, 'w') as out:
        out.write(text[:top.start()] + 'module invalidation_agent(' + ports + ');\n' + body)
PYTHON

# Hints from the synthesis stages, and the jobs
# The first job proves the netlist against the RTL as read for the check. The second pairs each flip-flop
# with its register in the design that synthesis read, which is a stronger claim on that reading.
cp -r "$stages" "$work/in/stages"
jobs=(equiv)
if [ -n "$paired_reference" ]; then
  jobs+=(equiv_paired)
fi
libraries=$(cd "$work" && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')
for job in "${jobs[@]}"; do
  { cat "$tools_dir/$job.yaml"; echo "liberty_files: [$libraries]"; } > "$work/$job.yaml"
done

cd "$work"
status=0
for job in "${jobs[@]}"; do
  job_status=0
  eqcheck --config "$job.yaml" || job_status=$?
  echo "$job: exit $job_status"
  if [ "$status" -eq 0 ]; then
    status=$job_status
  fi
done
exit "$status"
