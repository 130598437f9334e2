source $::env(FLOW_DIR)/lib/common.tcl

load_stage {slow fast}
set_propagated_clock [all_clocks]
source $::env(BLOCK_DIR)/eco.tcl

filler_placement $finish(fillers)
global_connect
checked {
  check_placement
  check_supplies 1
}
write_verilog [file rootname $stage_out].v
write_def [file rootname $stage_out].def
write_stage
