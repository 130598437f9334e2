# routed parasitics on both corners, extracted in a session of their own and read with the stage
report_stage_timing eco_routed

set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(min_clock_layer)-$route(max_clock_layer)
global_route -start_incremental

# setup by threshold-voltage swaps, which move no wire
source $::env(FLOW_DIR)/lib/eco_repair.tcl
swap_setup_paths $eco(swap_rounds) $eco(slvt_max)
repair_port_skew $eco(port_skew_aims) $eco(port_skew_step) $eco(hold_margin) $eco(hold_swap_setup) $eco(slvt_max) $eco(port_skew_rounds)
swap_slew_drivers $eco(slvt_max) $eco(hold_margin)
swap_hold_paths $eco(swap_rounds) $eco(hold_margin) $eco(hold_swap_setup)
swap_hold_clocks $eco(hold_margin) $eco(hold_swap_setup) $eco(slvt_max)

# Each net's pins, with each cell's master less its threshold-voltage flavour, its location and its
# orientation, so that the nets which the repairs below change can be found. A swap of flavour moves no wire.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} master
      lappend list "[$inst getName] $master [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} master
    dict set masters [$inst getName] $master
  }
  return $masters
}

set pins_before [net_pins]
set masters_before [cell_masters]

# slew by sizing and buffering on the routed wires
set_dont_use $place(dont_use)
if {$eco(slew_repair)} {
  repair_design
}

# hold by delay cells at the pins that can take them
if {$eco(hold_rounds) > 0} {
  unset_dont_use $cts(hold_buffers)
  source $::env(FLOW_DIR)/lib/hold_fix.tcl
  fix_hold_paths $cts(hold_fix_buffer) $cts(hold_fix_setup_cost) $eco(hold_margin) $eco(hold_rounds)
  set_dont_use $cts(hold_buffers)
}

# New and resized cells are legalized with every other cell locked, so that only their nets change. Each
# net whose pins changed loses its wire and is routed again.
set locked {}
set new_cells 0
dict for {name master} [cell_masters] {
  set inst [[ord::get_db_block] findInst $name]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne $master} {
    incr new_cells
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {$new_cells} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend changed $name
  }
}
puts "eco: $new_cells cells added or resized, [llength $changed] nets changed"

# The size of each net's wire encoding is kept before the route, so that the log counts the nets whose
# wires the router changed.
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

if {[llength $changed]} {
  foreach name $changed {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  set before [wire_signatures]
  set start [clock seconds]
  detailed_route -output_drc $reports/5_3_eco.drc.rpt -droute_end_iter $detail(end_iteration) -verbose 1
  set after [wire_signatures]
  set rerouted 0
  dict for {name signature} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
      incr rerouted
    }
  }
  set violations 0
  if {[file exists $reports/5_3_eco.drc.rpt]} {
    set report [open $reports/5_3_eco.drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $report]]
    close $report
  }
  puts [format "eco: detailed route in %d s changed the wires of %d of %d routed nets, %d violations left" \
    [expr {[clock seconds] - $start}] $rerouted [dict size $after] $violations]
}
