source $::env(FLOW_DIR)/lib/common.tcl

load_stage {slow fast}
set_dont_use $place(dont_use)
estimate_parasitics -placement
source $::env(BLOCK_DIR)/clock.tcl
set_propagated_clock [all_clocks]

# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc_strict $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
estimate_parasitics -placement

file delete $reports/4_cts.clock.rpt
checked {
  check_placement -verbose
  check_supplies 1
}
report_stage_timing cts
foreach corner {slow fast} {
  foreach clock {clk_core clk_cfg} {
    tee -quiet -append -file $reports/4_cts.clock.rpt [list report_clock_latency -clock $clock -corner $corner]
  }
}
tee -quiet -append -file $reports/4_cts.clock.rpt {report_clock_skew}
tee -quiet -append -file $reports/4_cts.clock.rpt {report_check_types -max_slew -violators}
write_stage
