#!/bin/bash
# Equivalence of the placed netlist with the RTL
# usage: tools/equiv.sh WORK_DIR NETLIST STAGES_DIR SOURCE...
set -euo pipefail
tools_dir=$(dirname "$(realpath "$0")")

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

# Netlist copy without the scan outputs
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(');\n')
head = re.sub(r',\s*scan_out\s*$', '', head)
body = re.sub(r'^\s*output \[15:0\] scan_out;\n', '', body, count=1, flags=re.M)
body = re.sub(r'\.(\w+)\(scan_out\[\d+\]\)', r'.\1()', body)
if 'scan_out' in head or 'scan_out' in body:
    sys.exit('scan_out is still in the netlist copy')
open(sys.argv[2], 'w').write(head + sep + body)
PYTHON

# Hints from the synthesis stages, and the job
cp -r "$stages" "$work/in/stages"
{
  cat "$tools_dir/equiv.yaml"
  printf "liberty_files: [%s]\n" "$(cd "$work" && ls in/lib/*.lib | sed "s/.*/'&'/" | paste -sd, | sed 's/,/, /g')"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
