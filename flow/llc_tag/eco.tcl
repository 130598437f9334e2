# routed parasitics on both corners
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $kit(dir)/rcx_patterns.rules
write_spef [file rootname $stage_out]_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $stage_out]_routed.spef
}
report_stage_timing eco_routed

set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(min_clock_layer)-$route(max_clock_layer)
global_route -start_incremental

# setup by threshold-voltage swaps, which move no wire
source $::env(FLOW_DIR)/lib/eco_repair.tcl
swap_setup_paths $eco(swap_rounds) $eco(slvt_max)
swap_slew_drivers $eco(slvt_max)

# hold by delay cells at the pins that can take them
set_dont_use $place(dont_use)
unset_dont_use $cts(hold_buffers)
source $::env(FLOW_DIR)/lib/hold_fix.tcl
set added [fix_hold_paths $cts(hold_fix_buffer) $cts(hold_fix_setup_cost) $eco(hold_margin) $eco(hold_rounds)]

# New cells are legalized and the design routed again. Whether the router keeps the untouched wires has
# not been seen yet.
if {$added} {
  detailed_placement
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $reports/5_3_eco.drc.rpt -droute_end_iter $detail(end_iteration) -verbose 1
}
