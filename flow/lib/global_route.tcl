source $::env(FLOW_DIR)/lib/common.tcl

load_stage {slow fast}
set_dont_use $place(dont_use)
set_propagated_clock [all_clocks]
set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(min_clock_layer)-$route(max_clock_layer)
set_global_routing_layer_adjustment $route(min_layer)-$route(max_layer) $route(adjustment)

global_route -congestion_report_file $reports/5_1_groute.congestion.rpt
estimate_parasitics -global_routing
report_stage_timing global_route

# repair on the global routes, at both corners
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_groute_repaired.congestion.rpt
estimate_parasitics -global_routing

checked {
  check_placement -verbose
  check_supplies 1
}
report_stage_timing global_route_repaired
write_stage
