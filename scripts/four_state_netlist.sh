#!/bin/bash
# usage: four_state_netlist.sh NETLIST WORK_DIR
set -u

netlist=${1:-}
work=${2:-}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "four_state: FAIL, $*"
  exit 1
}

[ -n "$work" ] || fail "no work directory given"
[ -s "$netlist" ] || fail "$netlist is missing or empty"
mkdir -p "$work"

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

exec scripts/four_state.sh "$work" -Pfour_state_tb.SCAN_OUT_KNOWN=0 "$netlist" tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
  "${models[@]}" "$work/physical_cells.v"
