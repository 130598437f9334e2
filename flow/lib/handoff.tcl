source $::env(FLOW_DIR)/lib/common.tcl

# One view a run. With several corners loaded, a timing model written for the fast corner would take the
# slow corner's delays.
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_OUT)
read_db $stage_in

if {$view eq "lef"} {
  # The keep-out obstructions of the floorplan only keep the block's own router out. The chip places its
  # devices in that corner and routes to them, so the abstract must leave it free.
  set block_db [ord::get_db_block]
  set die [$block_db getDieArea]
  set side [expr {round($floorplan(keepout) * [$block_db getDbUnitsPerMicron])}]
  foreach obstruction [$block_db getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in $floorplan(keepout_layers)
        && [$box xMin] >= [$die xMax] - $side && [$box yMin] >= [$die yMax] - $side} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $out
  exit
}

read_kit_libs $view
set_kit_rc
set ::clock_tree_built 1
read_sdc_strict $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name ${block}_$kit(corner,$view) -cell_name $block $out
