#!/bin/sh
# usage: run_models.sh [output directory]
set -eu

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-build/model}
threads=${MODEL_THREADS:-2}
limit=300
mkdir -p "$out"

status=0
for model in messages landing; do
  rumur --threads "$threads" --deadlock-detection stuck --pack-state off \
    --output "$out/$model.c" "$here/$model.m"
  gcc -std=c11 -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread

  # the verifier exits non-zero on an error, a deadlock or a failed liveness property
  start=$(date +%s)
  result=0
  timeout "$limit" "$out/$model" > "$out/$model.log" 2>&1 || result=$?
  seconds=$(( $(date +%s) - start ))

  if [ "$result" -eq 124 ]; then
    echo "$model: FAIL, still running after $limit s"
    status=1
  elif [ "$result" -ne 0 ] || ! grep -q "No error found" "$out/$model.log"; then
    echo "$model: FAIL, see $out/$model.log"
    sed -n '/error trace for the error/,+2p' "$out/$model.log"
    status=1
  else
    states=$(grep -m 1 'states, .* rules fired' "$out/$model.log" | awk '{print $1}')
    echo "$model: PASS, $states states, $seconds s"
  fi
done
exit $status
