source $::env(FLOW_DIR)/lib/common.tcl

load_stage {slow fast}
set_dont_use $place(dont_use)
set_propagated_clock [all_clocks]
set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(min_clock_layer)-$route(max_clock_layer)
set_global_routing_layer_adjustment $route(min_layer)-$route(max_layer) $route(adjustment)

global_route -congestion_report_file $reports/5_route.congestion.rpt
estimate_parasitics -global_routing
report_stage_timing global_route

detailed_route -bottom_routing_layer $route(min_layer) -top_routing_layer $route(max_layer) \
  -output_drc $reports/5_route.drc.rpt
estimate_parasitics -placement
report_stage_timing route
write_stage
