source $::env(FLOW_DIR)/lib/common.tcl

load_stage {slow fast}
set_dont_use $place(dont_use)
estimate_parasitics -placement
source $::env(BLOCK_DIR)/clock.tcl
set_propagated_clock [all_clocks]

# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc_strict $::env(FLOW_SDC)
source $::env(FLOW_DIR)/lib/scan_reorder.tcl
estimate_parasitics -placement

# Slew with a margin on the placement estimate, where a repeater costs no reroute. Routed wires run slower
# than the global route's estimate on some long nets (run r11: six pins 4 to 6% over at sign-off that had
# passed at global route), and global route's own repair with a margin reroutes after every repeater.
repair_design -slew_margin $cts(slew_margin)
repair_timing -setup -repair_tns 100

# The kit's hold buffers give about two and a half times the delay of a BUFx2 at the fast corner for 1.4 times
# its area, so hold repair needs far fewer cells. They are kept out of every other repair, since they are weak.
unset_dont_use $cts(hold_buffers)
repair_timing -hold -hold_margin $cts(hold_margin)
source $::env(FLOW_DIR)/lib/hold_fix.tcl
fix_hold_paths $cts(hold_fix_buffer) $cts(hold_fix_setup_cost) $cts(hold_margin) 4
set_dont_use $cts(hold_buffers)
detailed_placement
estimate_parasitics -placement

file delete $reports/4_cts.clock.rpt
checked {
  check_placement -verbose
  check_supplies 1
}
write_stage
report_stage_timing cts
foreach clock {clk_core clk_cfg} {
  tee -quiet -append -file $reports/4_cts.clock.rpt [list report_clock_latency -clocks $clock]
}
tee -quiet -append -file $reports/4_cts.clock.rpt {report_clock_skew}

# the trunk: root and first-level buffers
set trunk [open $reports/4_cts.trunk.rpt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clkbuf_[01]_} [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $trunk [format "%-28s %8.2f %8.2f" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
close $trunk
tee -quiet -append -file $reports/4_cts.clock.rpt {report_check_types -max_slew -violators}
