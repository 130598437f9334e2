source $::env(FLOW_DIR)/lib/common.tcl

load_stage slow
set_dont_use $place(dont_use)

buffer_ports
global_placement -density $place(density) -pad_left $place(padding) -pad_right $place(padding)
source $::env(FLOW_DIR)/lib/scan_stitch.tcl
estimate_parasitics -placement

checked {
  check_macros
  check_supplies 0
  check_constraints
}
write_stage
