source $::env(FLOW_DIR)/lib/common.tcl

load_stage {slow fast} 1 $::env(ROUTED_SPEF)
set_propagated_clock [all_clocks]
source $::env(BLOCK_DIR)/eco.tcl

filler_placement $finish(fillers)
global_connect
source $::env(FLOW_DIR)/lib/port_buffers.tcl
checked {
  check_placement
  check_supplies 1
  check_port_buffers $port_buffer(reach)
}
write_verilog [file rootname $stage_out].v
write_def [file rootname $stage_out].def
write_stage

# Routed timing from extracted parasitics, after the database is written, since extraction drops the
# router's patches. Extraction annotates one timing corner only, so its parasitics go through a SPEF
# file to both.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $kit(dir)/rcx_patterns.rules
write_spef [file rootname $stage_out].spef
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $stage_out].spef
}
report_stage_timing final
tee -quiet -append -file $reports/final.timing.rpt {report_worst_slack -min}
tee -quiet -append -file $reports/final.timing.rpt {report_tns -min}
