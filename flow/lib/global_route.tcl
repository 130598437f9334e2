source $::env(FLOW_DIR)/lib/common.tcl

load_stage {slow fast} 1
set_dont_use $place(dont_use)
set_propagated_clock [all_clocks]
set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(min_clock_layer)-$route(max_clock_layer)
set_global_routing_layer_adjustment $route(min_layer)-$route(max_layer) $route(adjustment)

# Timing-driven net order kept the router circling over a few congested edges for most of an hour, so nets
# are routed in the plain order and the few edges left over are handed to the detailed router.
global_route -congestion_report_file $reports/5_1_groute.congestion.rpt -critical_nets_percentage 0 -allow_congestion
estimate_parasitics -global_routing
report_stage_timing global_route_unrepaired

# repair on the routed wires
# The routed clock nets move the leaves by tens of picoseconds from the estimate after the tree, so setup
# is repaired again here and the cells that moved are routed again.
repair_design -slew_margin $route(slew_margin)
repair_timing -setup -repair_tns 100

# The repairs above upsize flops and buffer long nets without regard to hold, which left 254 macro wd_in
# pins up to 49 ps short at FF in run r10. repair_timing -hold reroutes after every buffer, so the delay
# cells go in by insert_buffer and are routed once with the rest.
global_route -start_incremental
unset_dont_use $cts(hold_buffers)
source $::env(FLOW_DIR)/lib/hold_fix.tcl
fix_hold_paths $cts(hold_fix_buffer) $cts(hold_fix_setup_cost) $cts(hold_margin) $route(hold_rounds) $route(port_hold_margin)
set_dont_use $cts(hold_buffers)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_groute.congestion.rpt -allow_congestion
estimate_parasitics -global_routing

# Legalizing the delay cells and routing them moved some setup paths: in run r20 the worst went from 0.0 to
# -24.2 ps (TNS -1,353.7 ps), on victim-port paths whose fanout buffers had shifted. Setup is repaired again
# by sizes and swaps only, so that every delay cell stays and no net gains a buffer.
report_stage_timing global_route_held
global_route -start_incremental
repair_timing -setup -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_groute.congestion.rpt -allow_congestion
estimate_parasitics -global_routing

checked {
  check_placement -verbose
  check_supplies 1
}
write_stage
report_stage_timing global_route
tee -quiet -append -file $reports/global_route.timing.rpt {report_worst_slack -min}
tee -quiet -append -file $reports/global_route.timing.rpt {report_tns -min}
