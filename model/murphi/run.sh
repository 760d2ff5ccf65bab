#!/bin/sh
# Build and check the Murphi models. Fails on any error, deadlock, missing tool
# or a run longer than five minutes.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/model"
threads=${MODEL_THREADS:-4}
limit=300

for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "run.sh: $tool not found" >&2
    exit 1
  fi
done

mkdir -p "$out"

# The pipeline model runs twice: safety with completion counts up to 2, then
# the drain liveness check with count 1, which alone fits the time limit.
cp "$here/messages.m" "$out/messages.m"
cp "$here/pipeline.m" "$out/pipeline.m"
sed -e 's/^  DRAIN: false;/  DRAIN: true;/' -e 's/^  CC_MAX: 2;/  CC_MAX: 1;/' \
  "$here/pipeline.m" > "$out/pipeline_drain.m"

status=0
for model in messages pipeline pipeline_drain; do
  rumur --deadlock-detection stuck --threads "$threads" \
    --output "$out/$model.c" "$out/$model.m"
  gcc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread
  start=$(date +%s)
  if timeout "$limit" "$out/$model" > "$out/$model.log" 2>&1; then
    result=pass
  else
    code=$?
    if [ "$code" -eq 124 ]; then
      result="timed out after $limit s"
    else
      result=fail
    fi
    status=1
  fi
  if grep -q "error trace\|violated" "$out/$model.log"; then
    result=fail
    status=1
  fi
  states=$(grep -o "[0-9]* states, [0-9]* rules fired in [0-9]*s" "$out/$model.log" | tail -1)
  echo "$model: $result ($states, $(( $(date +%s) - start )) s wall, log $out/$model.log)"
done

exit $status
