#!/usr/bin/env bash
# usage: flow/stage.sh LEVEL STAGE SCRIPT INPUT, from the project root
set -euo pipefail

level=$1
stage=$2
script=$3
input=$4
build=${FLOW_BUILD:-build/flow}/$level

mkdir -p "$build/logs" "$build/reports"
log=$build/logs/$stage.log
output=$build/$stage.odb
rm -f "$output"

export FLOW_LEVEL=$level
export FLOW_STAGE=$stage
export FLOW_INPUT=$input
export FLOW_OUTPUT=$output.part
export FLOW_REPORTS=$build/reports
export FLOW_DIR=${FLOW_DIR:-flow}
export FLOW_THREADS=${FLOW_THREADS:-6}

echo "flow: $level $stage"
start=$(date +%s)
if ! openroad -no_init -no_splash -exit -threads "$FLOW_THREADS" "$script" >"$log" 2>&1; then
  tail -n 30 "$log"
  echo "flow: $level $stage failed, see $log"
  exit 1
fi
if [ -f "$output.part" ]; then
  mv "$output.part" "$output"
fi
seconds=$(( $(date +%s) - start ))
echo "$seconds" >"$build/logs/$stage.seconds"
echo "flow: $level $stage done in $seconds s"
