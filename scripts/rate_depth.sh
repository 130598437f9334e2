#!/bin/bash
# usage: rate_depth.sh DEPTH WORK_DIR [LOG]
# With LOG, the workload log given is judged and nothing is built or run.
set -u

depth=${1:-}
work=${2:-}
log=${3:-}

fail() {
  echo "rate_depth: FAIL, $*"
  exit 1
}

[[ "$depth" =~ ^[1-9][0-9]*$ ]] || fail "could not run, depth '$depth' is not a positive number"
[ -n "$work" ] || fail "could not run, no work directory given"
mkdir -p "$work"

# below 24 entries the 16-entry bound is the one stated
if [ "$depth" -ge 24 ]; then
  bound=0.85
else
  bound=0.75
fi

if [ -z "$log" ]; then
  rtl_files=$(jq -r '.files[]' design.json) || fail "could not run, design.json has no file list"
  bench_files=$(jq -r '.bench.files[]' design.json) || fail "could not run, design.json has no bench files"
  period_ns=$(jq -r '.clocks[0].period_ns' design.json)
  bench_top=$(jq -r '.bench.top' design.json)
  icg_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
  [ -s "$icg_model" ] || fail "could not run, $icg_model is missing"

  # The bench instantiates the slice with its default depth, so a copy of it sets the depth on the dut instance
  # and in its own queue-depth constant.
  bench_copy=()
  for file in $bench_files; do
    [ -s "$file" ] || fail "could not run, $file is missing"
    if [ "$file" = tb/llc_tag_tb.sv ]; then
      sed -e "s/^  llc_tag dut (\$/  llc_tag #(.REQ_QUEUE_DEPTH($depth)) dut (/" \
          -e "s/^  localparam int REQ_QUEUE_DEPTH = [0-9]*;\$/  localparam int REQ_QUEUE_DEPTH = $depth;/" \
          "$file" > "$work/llc_tag_tb.sv" || fail "could not run, cannot copy $file"
      grep -q "^  llc_tag #(.REQ_QUEUE_DEPTH($depth)) dut (\$" "$work/llc_tag_tb.sv" \
        || fail "could not run, the dut instance was not found in $file"
      grep -q "^  localparam int REQ_QUEUE_DEPTH = $depth;\$" "$work/llc_tag_tb.sv" \
        || fail "could not run, the queue-depth constant was not found in $file"
      bench_copy+=("$work/llc_tag_tb.sv")
    else
      bench_copy+=("$file")
    fi
  done

  # build
  rm -rf "$work/obj"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -j 2 --Mdir "$work/obj" --top-module "$bench_top" -o bench \
      tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v "$icg_model" $rtl_files "${bench_copy[@]}" \
      > "$work/build.log" 2>&1; then
    grep -E '^%Error' "$work/build.log" | head -n 10
    fail "could not run, the bench does not build at depth $depth, see $work/build.log"
  fi

  # run
  status=0
  timeout 300 "$work/obj/bench" +verilator+seed+1 +test=workload +period_ns=$period_ns > "$work/workload.log" 2>&1 \
    || status=$?
  [ $status -eq 124 ] && fail "could not run, the workload run timed out"
  log=$work/workload.log
fi
[ -s "$log" ] || fail "could not run, $log is missing or empty"

figures=$(grep -c '^FIGURE lookups_per_cycle ' "$log")
[ "$figures" -eq 1 ] || fail "could not run, $figures lookups_per_cycle lines in $log"
rate=$(awk '/^FIGURE lookups_per_cycle / { print $3 }' "$log")
[[ "$rate" =~ ^[0-9]+\.[0-9]+$ ]] || fail "could not run, unreadable figure '$rate'"
grep -q '^FIGURE cycles ' "$log" || fail "could not run, the workload run did not finish"

# The bench holds every depth to the 24-entry bound, so its own rate message is expected below 24 entries.
# Any other mismatch means the figure comes from a wrong run.
rate_messages=$(grep -c '^BENCH FAIL: edge [0-9]*: lookup rate [0-9.]* is below 0.85$' "$log")
other=$(grep '^BENCH FAIL' "$log" | grep -v -E ': lookup rate [0-9.]* is below 0.85$' \
  | grep -v -x "BENCH FAIL: $rate_messages errors")
if [ -n "$other" ]; then
  echo "$other" | head -n 10
  fail "could not run, the workload run at depth $depth failed its checks, see $log"
fi
if [ "$rate_messages" -eq 0 ] && ! grep -q '^BENCH PASS$' "$log"; then
  fail "could not run, the workload run gave no verdict"
fi

if awk -v rate="$rate" -v bound="$bound" 'BEGIN { exit !(rate + 0 >= bound + 0) }'; then
  echo "rate_depth: PASS, depth $depth, lookups_per_cycle $rate, at least $bound"
else
  fail "depth $depth, lookups_per_cycle $rate is below $bound"
fi
