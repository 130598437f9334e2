source $::env(FLOW_DIR)/lib/common.tcl

# The database holds the change with every net that it leaves alone held as special wires. Global and
# detailed routing therefore route the changed nets alone. The router drops the held nets' own wires, which
# the next step puts back.
read_db $stage_in
set block [ord::get_db_block]
read_kit_libs {slow fast}
set_kit_rc

proc read_names {file} {
  set handle [open $file]
  set names [split [string trim [read $handle]] \n]
  close $handle
  return $names
}
set changed [read_names $::env(CHANGED_NETS)]
set held [read_names $::env(HELD_NETS)]

set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(min_clock_layer)-$route(max_clock_layer)
global_route -allow_congestion
set start [clock seconds]
detailed_route -output_drc $reports/eco_route.drc.rpt -droute_end_iter $detail(end_iteration) -verbose 1
set seconds [expr {[clock seconds] - $start}]

set unrouted [lmap name $changed {expr {[[$block findNet $name] getWire] eq "NULL" && [llength [[$block findNet $name] getITerms]] > 1 ? $name : [continue]}}]
set violations 0
if {[file exists $reports/eco_route.drc.rpt]} {
  set handle [open $reports/eco_route.drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
puts [format "eco: detailed route of %d changed nets in %d s, %d held, %d unrouted, %d violations" \
  [llength $changed] $seconds [llength $held] [llength $unrouted] $violations]
if {[llength $unrouted] || $violations} {
  error "eco: the route is not clean"
}
write_stage
