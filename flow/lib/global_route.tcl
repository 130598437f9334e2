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
# is repaired again here and the cells that moved are routed again. Hold stays with the clock stage, because
# here every hold buffer costs an incremental route, and one such repair had not ended after an hour.
repair_design
repair_timing -setup -repair_tns 100
global_route -start_incremental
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
