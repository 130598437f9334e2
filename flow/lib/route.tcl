source $::env(FLOW_DIR)/lib/common.tcl

load_stage {slow fast} 1
set_propagated_clock [all_clocks]
set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(min_clock_layer)-$route(max_clock_layer)

detailed_route -output_drc $reports/5_2_route.drc.rpt -droute_end_iter $detail(end_iteration) -verbose 1
write_stage
