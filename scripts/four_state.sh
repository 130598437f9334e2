#!/bin/bash
# usage: four_state.sh WORK_DIR [-Pfour_state_tb.NAME=VALUE...] FILE...
set -u

work=$1
shift
mkdir -p "$work"

if ! iverilog -g2005 -o "$work/four_state.vvp" -s four_state_tb tests/cases/four_state_tb.v "$@" \
    > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "four_state: FAIL, the bench does not compile"
  exit 1
fi

status=0
timeout 300 vvp -n "$work/four_state.vvp" > "$work/sim.log" 2>&1 || status=$?
grep '^four_state:' "$work/sim.log"

# vvp can exit 0 after $fatal, so the log decides as well
if [ $status -ne 0 ] || grep -q 'four_state: FAIL' "$work/sim.log" || ! grep -q '^four_state: PASS' "$work/sim.log"; then
  echo "four_state: FAIL, exit $status, see $work/sim.log"
  exit 1
fi
