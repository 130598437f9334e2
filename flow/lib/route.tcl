source $::env(FLOW_DIR)/lib/common.tcl

load_stage {slow fast}
set_propagated_clock [all_clocks]

detailed_route -bottom_routing_layer $route(min_layer) -top_routing_layer $route(max_layer) \
  -output_drc $reports/5_2_route.drc.rpt -verbose 1
write_stage
