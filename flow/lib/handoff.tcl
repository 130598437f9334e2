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

# The model writer counts an input's driving cell into the arcs of that input, and a clock pin's into every
# arc of its clock, while the chip times its own drivers into the pins. Every input is therefore made ideal.
# OpenSTA keeps a driving cell over a later set_input_transition or set_drive, so the cell is cleared first.
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}
set_input_transition 0 [all_inputs]

read_spef $::env(HANDOFF_SPEF)

# Nothing may time the design before the writer. A report run first left the clock-to-output arcs up to
# 10 ps later than the block's own port timing.
write_timing_model -library_name ${block}_$kit(corner,$view) -cell_name $block $out
