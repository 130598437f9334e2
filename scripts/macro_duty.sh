#!/bin/bash
# usage: macro_duty.sh [WORK_DIR]
# MACRO_DUTY_DUT sets the hierarchical name of the slice under the wrapper (default bench.dut).
set -u

work=${1:-build/duty}
dut=${MACRO_DUTY_DUT:-bench.dut}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
export TMPDIR=${TMPDIR:-/tmp}

fail() {
  echo "macro_duty: FAIL, $*"
  exit 1
}

[ -s design.json ] || fail "could not run, design.json is missing, run from the repository root"
mkdir -p "$work" || fail "could not run, cannot create $work"

# clock pin energy per edge
# Liberty energy is in voltage_unit times capacitive_load_unit, so 1V and 1pf give pJ.
clock_energy() {
  awk '
    /^[ \t]*voltage_unit[ \t]*:/ { voltage = $0 }
    /^[ \t]*capacitive_load_unit[ \t]*\(/ { load = $0 }
    /^[ \t]*default_operating_conditions[ \t]*:/ { corner = $3; sub(/;$/, "", corner) }
    /^[ \t]*pin[ \t]*\([ \t]*"?clk"?[ \t]*\)/ { inside = 1; depth = 0; opened = 0 }
    inside {
      if ($0 ~ /rise_power/)
        kind = "rise"
      if ($0 ~ /fall_power/)
        kind = "fall"
      if ($0 ~ /values/ && kind != "") {
        line = $0
        sub(/.*values/, "", line)
        gsub(/[^0-9.eE+-]+/, " ", line)
        count = split(line, value, " ")
        if (count == 0 || (kind in energy))
          bad = 1
        for (i = 2; i <= count; i++)
          if (value[i] != value[1])
            bad = 1
        energy[kind] = value[1]
        kind = ""
      }
      opens = gsub(/\{/, "{")
      depth += opens - gsub(/\}/, "}")
      if (opens > 0)
        opened = 1
      if (opened && depth == 0)
        inside = 0
    }
    END {
      if (bad || !("rise" in energy) || !("fall" in energy))
        exit 1
      if (voltage !~ /"1V"/ || load !~ /\([ \t]*1[ \t]*,[ \t]*pf[ \t]*\)/)
        exit 1
      print energy["rise"], energy["fall"], corner
    }
  ' "$1"
}

declare -A energy_rise energy_fall corner
for macro in fakeram_256x128 fakeram_256x64; do
  lib=$lib_dir/$macro.lib
  [ -s "$lib" ] || fail "could not run, $lib is missing"
  read -r rise fall view < <(clock_energy "$lib")
  [ -n "${fall:-}" ] || fail "could not run, no fixed clock energy per edge in pJ found in $lib"
  energy_rise[$macro]=$rise
  energy_fall[$macro]=$fall
  corner[$macro]=$view
  unset rise fall view
done

# build
rtl_files=$(jq -r '.files[]' design.json) || fail "could not run, design.json has no file list"
bench_files=$(jq -r '.bench.files[]' design.json) || fail "could not run, design.json has no bench files"
period_ns=$(jq -r '.clocks[0].period_ns' design.json)
[[ "$period_ns" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "could not run, no clk_core period in design.json"
icg_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources=(tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v "$icg_model" $rtl_files $bench_files
         tests/cases/macro_duty_top.sv)
for file in "${sources[@]}"; do
  [ -s "$file" ] || fail "could not run, $file is missing"
done

rm -rf "$work/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --Mdir "$work/obj" --top-module macro_duty_top -o macro_duty \
    "+define+DUTY_DUT=$dut" "${sources[@]}" > "$work/build.log" 2>&1; then
  grep -E '^%Error' "$work/build.log" | head -n 10
  fail "could not run, the wrapper does not build, see $work/build.log"
fi

# run
log=$work/run.log
trace=$work/edges.txt
rm -f "$trace"
status=0
timeout 300 "$work/obj/macro_duty" +test=workload "+period_ns=$period_ns" "+duty_trace=$trace" > "$log" 2>&1 \
  || status=$?
[ $status -eq 124 ] && fail "could not run, the workload run timed out"
[ $status -eq 0 ] || fail "the workload run exited with $status, see $log"

# the bench verdict comes before the wrapper's final lines
if grep -q '^BENCH FAIL' "$log" || grep -q '%Error' "$log" || [ "$(grep '^BENCH ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
  grep -E '^BENCH FAIL|%Error' "$log" | head -n 10
  fail "the workload run does not end with BENCH PASS, see $log"
fi
if grep -q '^macro_duty: FAIL' "$log"; then
  grep '^macro_duty: FAIL' "$log"
  fail "the wrapper reported a fault, see $log"
fi
grep -qx 'macro_duty: gated clock pulses match the enables' "$log" \
  || fail "no comparison of gated clock pulses with the enables in $log"
grep -qE '^macro_duty: init edges [1-9][0-9]*$' "$log" || fail "no init sweep seen in $log"

# duty lines of both windows, each with a duty above zero
duty_line='tag (0\.[0-9]{4}|1\.0000) repl (0\.[0-9]{4}|1\.0000) edges [1-9][0-9]*$'
for window in "" "after init "; do
  for unit in "bank 0" "bank 1" "bank 2" "bank 3" "block"; do
    line=$(grep -E "^macro_duty: $window$unit $duty_line" "$log")
    [ "$(echo "$line" | grep -c .)" -eq 1 ] || fail "no single line for '$window$unit' in $log"
    echo "$line" | grep -qE ' tag 0\.0000 | repl 0\.0000 ' && fail "zero duty on '$line', the gates were not seen"
  done
done

# workload window, cut from the trace by the bench's own times
start_ns=$(awk '/^FIGURE workload_start_ns / { print $3 }' "$log")
end_ns=$(awk '/^FIGURE workload_end_ns / { print $3 }' "$log")
[[ "$start_ns" =~ ^[0-9]+$ && "$end_ns" =~ ^[0-9]+$ ]] || fail "no single workload start and end in $log"
[ -s "$trace" ] || fail "the edge trace $trace is missing or empty"
whole_edges=$(awk '/^macro_duty: block tag / { print $NF }' "$log")
[ "$(wc -l < "$trace")" -eq "$whole_edges" ] || fail "the edge trace has not one line for each of $whole_edges edges"
workload=$(awk -v start="$start_ns" -v end="$end_ns" '
  NF != 9 { exit 1 }
  $1 > start * 1000 && $1 <= end * 1000 {
    edges++
    for (bank = 0; bank < 4; bank++) {
      tag[bank] += $(2 + 2 * bank)
      repl[bank] += $(3 + 2 * bank)
    }
  }
  END {
    if (edges == 0)
      exit 1
    for (bank = 0; bank < 4; bank++) {
      printf "macro_duty: workload bank %d tag %.4f repl %.4f edges %d\n", bank, tag[bank] / (4 * edges),
        repl[bank] / edges, edges
      tag_sum += tag[bank]
      repl_sum += repl[bank]
    }
    printf "macro_duty: workload block tag %.4f repl %.4f edges %d\n", tag_sum / (16 * edges), repl_sum / (4 * edges),
      edges
  }
' "$trace") || fail "no edges of the workload window ($start_ns to $end_ns ns) in $trace"

grep -E '^macro_duty: (init edges|(after init )?(bank [0-3]|block) tag )' "$log"
echo "$workload"

# clock pin power
# Each open edge costs the rising and the falling energy of the macro clock pin, at the clk_core rate.
all_lines=$(grep -E '^macro_duty: (after init )?(bank [0-3]|block) tag ' "$log"; echo "$workload")
tag_energy=$(awk -v rise="${energy_rise[fakeram_256x128]}" -v fall="${energy_fall[fakeram_256x128]}" \
  'BEGIN { print rise + fall }')
repl_energy=$(awk -v rise="${energy_rise[fakeram_256x64]}" -v fall="${energy_fall[fakeram_256x64]}" \
  'BEGIN { print rise + fall }')
echo "macro_duty: clock pin energy per edge, rise and fall, fakeram_256x128 ${energy_rise[fakeram_256x128]}" \
  "${energy_fall[fakeram_256x128]} pJ, fakeram_256x64 ${energy_rise[fakeram_256x64]} ${energy_fall[fakeram_256x64]} pJ"
echo "macro_duty: power is an estimate, the kit has one view of each macro (fakeram_256x128 ${corner[fakeram_256x128]}," \
  "fakeram_256x64 ${corner[fakeram_256x64]}) and the flow uses it at SS too"
echo "$all_lines" | awk -v period="$period_ns" -v tag_energy="$tag_energy" -v repl_energy="$repl_energy" '
  {
    window = "whole"
    if ($2 == "after")
      window = "after_init"
    else if ($2 == "workload")
      window = "workload"
    for (i = 2; i < NF; i++)
      if ($i == "bank")
        unit = "bank " $(i + 1)
      else if ($i == "block")
        unit = "block"
      else if ($i == "tag")
        tag = $(i + 1)
      else if ($i == "repl")
        repl = $(i + 1)
    banks = (unit == "block") ? 4 : 1
    power[unit, window] = banks * (4 * tag * tag_energy + repl * repl_energy) / period
    if (!(unit in seen))
      order[++units] = unit
    seen[unit] = 1
  }
  END {
    for (i = 1; i <= units; i++) {
      unit = order[i]
      banks = (unit == "block") ? 4 : 1
      printf "macro_duty: power at %d MHz, %s, whole %.3f after_init %.3f workload %.3f ungated %.3f mW\n",
        1000 / period + 0.5, unit, power[unit, "whole"], power[unit, "after_init"], power[unit, "workload"],
        banks * (4 * tag_energy + repl_energy) / period
    }
  }
'
