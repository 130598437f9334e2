source $::env(FLOW_DIR)/lib/common.tcl

load_stage slow
set_dont_use $place(dont_use)
source $::env(FLOW_DIR)/lib/port_buffers.tcl
place_port_buffers
estimate_parasitics -placement

# repair at the slow corner before legalizing
repair_design
repair_timing -setup -setup_margin $place(setup_margin) -repair_tns 100

# spare cells, placed with the rest
source $::env(BLOCK_DIR)/spares.tcl
detailed_placement
optimize_mirroring
estimate_parasitics -placement

checked {
  check_placement -verbose
  check_macros
  check_supplies 1
  check_port_buffers $port_buffer(reach)
}
report_stage_timing place
write_stage
source $::env(FLOW_DIR)/lib/report_paths.tcl
