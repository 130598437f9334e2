source $::env(FLOW_DIR)/lib/common.tcl

load_stage slow
set_dont_use $place(dont_use)

buffer_ports
# Timing- and routability-driven. From run r12's power-grid database (a stage trial), against the plain
# placement: wire length 551k against 617k um, slack after placement -2.5 against -6.1 ps (TNS -14.6 against
# -90.4 ps), and after the same clock stage (leaf slews after a delay update, 10% slew margin) -3.0 against
# -45.9 ps, TNS -7.1 against -658 ps.
global_placement -timing_driven -routability_driven -density $place(density) -pad_left $place(padding) \
  -pad_right $place(padding)
source $::env(FLOW_DIR)/lib/scan_stitch.tcl
estimate_parasitics -placement

checked {
  check_macros
  check_supplies 0
  check_constraints
}
write_stage
