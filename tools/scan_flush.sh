#!/bin/bash
# Scan flush of a stitched netlist in Poppy, from X, with the kit's cell models
#
#   tools/scan_flush.sh NETLIST SCAN_DESCRIPTION             passes only on SCAN FLUSH PASS
#   tools/scan_flush.sh NETLIST SCAN_DESCRIPTION --selftest  a broken chain and a wrong length must fail
set -u
cd "$(dirname "$0")/.."

NETLIST=${1:?netlist}
DESCRIPTION=${2:?scan description}
MODE=${3:-}
OUT=${SCAN_FLUSH_OUT:-build/scan_flush}
THREADS=${SCAN_FLUSH_THREADS:-4}
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$OUT/cells"

command -v poppy >/dev/null || { echo "scan flush: poppy not found" >&2; exit 2; }
for file in "$NETLIST" "$DESCRIPTION"; do
  [ -s "$file" ] || { echo "scan flush: $file missing" >&2; exit 2; }
done

# Cell models for every flavour
# The kit ships RVT models only. LVT and SLVT cells behave alike, so run-time copies take their names.
# The platform's empty modules stand for taps, fillers and decaps, in case the netlist keeps them.
ls "$CELLS"/asap7sc7p5t_*_RVT_TT_*.v "$CELLS"/empty.v >/dev/null || exit 2
# Flop and latch outputs get 10 ps in the copies. Without any delay, a flop deeper in the clock tree
# could see its neighbour's new value on the same edge, which only the order of events would decide.
for model in "$CELLS"/asap7sc7p5t_*_RVT_TT_*.v "$CELLS"/empty.v; do
  name=$(basename "$model" .v)
  for flavour in R L SL; do
    sed -e "/^module /s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/" \
      -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #(0.01) (\2, int_fwire_\3);/' \
      "$model" > "$OUT/cells/${name}_${flavour}.v"
  done
done
grep -q 'buf #(0.01) (QN, int_fwire_IQN);' "$OUT"/cells/asap7sc7p5t_SEQ_*_R.v || { echo "scan flush: flop models not delayed" >&2; exit 2; }

# Lengths and inversions of the chains
chains() {
  python3 - "$DESCRIPTION" "$1" <<'EOF' || exit 2
import json, sys
description = json.load(open(sys.argv[1]))
chains = description["chains"]
if description["chain_count"] != len(chains) or len(chains) != 16:
    sys.exit(f"scan flush: {len(chains)} chains in the description, 16 expected")
for chain in sorted(chains, key=lambda entry: entry["index"]):
    length = chain["length"] + (1 if sys.argv[2] == "longer" and chain["index"] == 9 else 0)
    print(length, int(chain["scan_out_inverted"]))
EOF
}
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['shift']['period_ns'])" "$DESCRIPTION") || exit 2

# One run: RUN_NAME NETLIST CHAINS_FILE, exit 0 only on SCAN FLUSH PASS
flush() {
  local name=$1 netlist=$2 chain_file=$3
  local log=$OUT/$name.log
  {
    ls "$OUT"/cells/*.v
    ls model/sram/*.sv
    echo "$netlist"
    echo scripts/scan_flush_tb.sv
  } > "$OUT/$name.f"
  echo "scan flush: $name, log $log"
  poppy sim -f "$OUT/$name.f" -nospecify --top scan_flush_tb --seed 1 --threads "$THREADS" --build-threads "$THREADS" \
    +chains="$chain_file" +period_ns="$period" > "$log" 2>&1
  local status=$?
  grep -E '^chain +[0-9]+:' "$log" | head -16
  if [ $status -ne 0 ] || ! grep -q 'SCAN FLUSH PASS' "$log" || grep -q 'SCAN FLUSH FAIL' "$log"; then
    grep -E 'SCAN FLUSH FAIL|[Ee]rror' "$log" | head -10
    echo "scan flush: $name FAIL (exit $status)"
    return 1
  fi
  echo "scan flush: $name PASS"
}

chains exact > "$OUT/chains.txt" || exit 2
if [ "$MODE" != "--selftest" ]; then
  flush flush "$NETLIST" "$OUT/chains.txt"
  exit $?
fi

# Self-test: the netlist passes, a broken chain fails, and a description one flop off fails
failures=0
flush flush "$NETLIST" "$OUT/chains.txt" || failures=$((failures + 1))

python3 - "$NETLIST" "$DESCRIPTION" "$OUT/broken.v" <<'EOF' || exit 2
import json, re, sys
text = open(sys.argv[1]).read()
cell = json.load(open(sys.argv[2]))["chains"][5]["cells"][400]["name"]
start = text.find("\\" + cell + " ")
if start < 0:
    start = re.search(r"\b" + re.escape(cell) + r" \(", text).start()
scan_input = re.compile(r"\.SI\([^)]*\)").search(text, start)
if scan_input is None or text.find(";", start) < scan_input.start():
    sys.exit(f"scan flush: SI of {cell} not found")
open(sys.argv[3], "w").write(text[:scan_input.start()] + ".SI(1'b0)" + text[scan_input.end():])
print(f"scan flush: SI of {cell} tied low in {sys.argv[3]}")
EOF
if flush broken_chain "$OUT/broken.v" "$OUT/chains.txt"; then
  echo "scan flush: self-test FAIL, the broken chain passed"
  failures=$((failures + 1))
fi

chains longer > "$OUT/chains_longer.txt" || exit 2
if flush wrong_length "$NETLIST" "$OUT/chains_longer.txt"; then
  echo "scan flush: self-test FAIL, chain 9 listed one flop longer passed"
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  echo "scan flush: self-test FAIL ($failures cases)"
  exit 1
fi
echo "scan flush: self-test PASS"
