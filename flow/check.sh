#!/usr/bin/env bash
# usage: flow/check.sh LEVEL STAGE, from the project root
set -uo pipefail

level=$1
stage=$2
build=${FLOW_BUILD:-build/flow}/$level
rm -f "$build/checks.txt"
failed=0

# constraints, macros and supplies, in a fresh session on the placed database
if ! FLOW_DIR=${FLOW_DIR:-flow} flow/stage.sh "$level" checks flow/scripts/checks.tcl "$build/$stage.odb" >/dev/null; then
  grep -A 25 "checks failed" "$build/logs/checks.log"
  failed=1
fi

# a constraint that matches nothing is only a warning in OpenSTA
unmatched=$(grep -E "\[WARNING STA-(0349|0363|0366|0367|0371|0372|047[0-9])\]" "$build/logs/checks.log")
if [ -n "$unmatched" ]; then
  echo "$unmatched"
  echo "flow: $level constraints name objects that do not exist"
  failed=1
fi

# floorplan targets
if ! openroad -python -no_splash scripts/check_floorplan.py "$level" "$build" --placed "$stage.odb" \
    >"$build/reports/check_floorplan.txt" 2>&1; then
  failed=1
fi
grep -E "^(MISS|note|[0-9]+ checks)" "$build/reports/check_floorplan.txt"

if [ "$failed" -ne 0 ]; then
  echo "flow: $level checks failed"
  exit 1
fi
cp "$build/reports/check_floorplan.txt" "$build/checks.txt"
