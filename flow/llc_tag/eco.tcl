# routed parasitics on both corners, extracted in a session of their own
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ROUTED_SPEF)
}
report_stage_timing eco_routed

set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(min_clock_layer)-$route(max_clock_layer)
global_route -start_incremental

# setup by threshold-voltage swaps, which move no wire
source $::env(FLOW_DIR)/lib/eco_repair.tcl
swap_setup_paths $eco(swap_rounds) $eco(slvt_max)
swap_slew_drivers $eco(slvt_max)

# hold by delay cells at the pins that can take them
set added 0
if {$eco(hold_rounds) > 0} {
  set_dont_use $place(dont_use)
  unset_dont_use $cts(hold_buffers)
  source $::env(FLOW_DIR)/lib/hold_fix.tcl
  set added [fix_hold_paths $cts(hold_fix_buffer) $cts(hold_fix_setup_cost) $eco(hold_margin) $eco(hold_rounds)]
}

# New cells are legalized and the design routed again. The size of each net's wire encoding is kept
# before the route, so that the log counts the nets whose wires the router changed.
proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set signatures [$net getName] "[$wire count] [$wire length]"
    }
  }
  return $signatures
}

if {$added} {
  detailed_placement
  global_route -end_incremental -allow_congestion
  set before [wire_signatures]
  set start [clock seconds]
  detailed_route -output_drc $reports/5_3_eco.drc.rpt -droute_end_iter $detail(end_iteration) -verbose 1
  set after [wire_signatures]
  set changed 0
  dict for {name signature} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
      incr changed
    }
  }
  set violations 0
  if {[file exists $reports/5_3_eco.drc.rpt]} {
    set report [open $reports/5_3_eco.drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $report]]
    close $report
  }
  puts [format "eco: detailed route in %d s changed the wires of %d of %d routed nets, %d violations left" \
    [expr {[clock seconds] - $start}] $changed [dict size $after] $violations]
}
