#!/bin/bash
# usage: scan_shift.sh NETLIST CHAIN_FILE WORK_DIR
set -u

netlist=$1
chain_file=$2
work=$3
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$work"

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

for file in "$netlist" "$chain_file"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

# chain lengths and the flops in shift order
rm -f "$work/scan_lengths.vh" "$work/scan_flops.vh"
if ! awk -v lengths="$work/scan_lengths.vh" -v flops="$work/scan_flops.vh" '
  function close_chain() {
    if (chain != "" && count != size[chain]) {
      printf "chain %s lists %d flops for length %d\n", chain, count, size[chain]
      bad = 1
    }
  }
  /^chain / {
    if ($0 !~ /^chain [0-9]+ clock [a-z_]+ in scan_in\[[0-9]+\] out scan_out\[[0-9]+\] length [1-9][0-9]*$/ \
        || $6 != "scan_in[" $2 "]" || $8 != "scan_out[" $2 "]" || $2 + 0 > 15 || ($2 in size)) {
      printf "line %d is not a valid chain header: %s\n", NR, $0
      bad = 1
      exit
    }
    close_chain()
    chain = $2
    size[chain] = $10
    count = 0
    chains++
    next
  }
  chain != "" && NF == 1 && $0 !~ /^[ \t]/ {
    count++
    printf "      flop(%d, %d, dut.\\%s .QN);\n", chain, count, $1 > flops
    next
  }
  {
    printf "line %d is neither a chain header nor a flop name: %s\n", NR, $0
    bad = 1
    exit
  }
  END {
    if (!bad)
      close_chain()
    if (!bad && chains != 16) {
      printf "%d chains, 16 expected\n", chains
      bad = 1
    }
    if (bad)
      exit 1
    longest = 0
    for (chain in size)
      if (size[chain] > longest)
        longest = size[chain]
    printf "  localparam LONGEST = %d;\n\n", longest > lengths
    printf "  function integer chain_length(input integer index);\n    case (index)\n" > lengths
    for (chain = 0; chain < 16; chain++)
      printf "      %d: chain_length = %d;\n", chain, size[chain] > lengths
    printf "      default: chain_length = 0;\n    endcase\n  endfunction\n" > lengths
  }
' "$chain_file"; then
  fail "$chain_file is not a valid chain file"
fi

# The kit models are RVT only, so the L and SL flavours are renamed copies. Flop outputs get 50 ps so that
# every clock edge has passed the zero-delay clock tree before any flop output moves.
models=()
for flavour in L R SL; do
  model="$work/cells_$flavour.v"
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      -e 's/buf (QN, int_fwire_IQN);/buf #0.05 (QN, int_fwire_IQN);/' \
      -e 's/buf (Q, int_fwire_IQ);/buf #0.05 (Q, int_fwire_IQ);/' \
      "$stdcell"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA}_RVT_TT_201020.v "$stdcell"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
      > "$model" || fail "cannot derive the $flavour cell models"
  grep -q 'buf #0.05 (QN, int_fwire_IQN)' "$model" || fail "no flop output found to delay in the $flavour models"
  models+=("$model")
done

# physical cells have no pins
grep -oE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "$netlist" | sort -u | awk '{ print "module " $1 ";\nendmodule" }' \
  > "$work/physical_cells.v"

if ! iverilog -g2005 -o "$work/scan_shift.vvp" -s scan_shift_tb -I "$work" tb/scan_shift_tb.v "$netlist" \
    tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v "${models[@]}" "$work/physical_cells.v" \
    > "$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/compile.log" | tail -n 20
  fail "the bench does not compile, see $work/compile.log"
fi

status=0
timeout 1800 vvp -n "$work/scan_shift.vvp" > "$work/sim.log" 2>&1 || status=$?
grep '^scan_shift:' "$work/sim.log"

# vvp can exit 0 after an error, so the log decides as well
if [ $status -ne 0 ] || grep -q '^scan_shift: FAIL' "$work/sim.log" || ! grep -q '^scan_shift: PASS,' "$work/sim.log"; then
  echo "scan_shift: FAIL, exit $status, see $work/sim.log"
  exit 1
fi
