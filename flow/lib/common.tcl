source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(BLOCK_SETUP)
set_thread_count $threads

set stage_in [expr {[info exists ::env(STAGE_IN)] ? $::env(STAGE_IN) : ""}]
set stage_out [expr {[info exists ::env(STAGE_OUT)] ? $::env(STAGE_OUT) : ""}]
set reports $::env(REPORTS)

proc read_kit_lefs {} {
  global kit synth
  read_lef $kit(tech_lef)
  foreach lef [kit_cell_lefs $synth(vts)] {
    read_lef $lef
  }
}

# the first corner named is the one that repair and reports use by default
proc read_kit_libs {corners} {
  global kit synth
  source $kit(dir)/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [kit_libs $synth(vts) $corner] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [kit_libs $synth(vts) $corners] {
      read_liberty $lib
    }
  }
}

# M8 and M9 have no resistance in the kit, which stops the drop analysis
proc set_kit_rc {} {
  global kit
  source $kit(dir)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
}

# a warning while reading the SDC, such as a name that matches nothing, is an error
proc read_sdc_strict {file} {
  tee -quiet -variable text [list read_sdc -echo $file]
  set log [open [file rootname $::stage_out].sdc.log w]
  puts -nonewline $log $text
  close $log
  set warnings [regexp -all -line -inline {^\[(?:WARNING|ERROR) .*$} $text]
  foreach line $warnings {
    puts $line
  }
  if {[llength $warnings]} {
    error "[llength $warnings] warnings reading $file"
  }
}

# Port budgets count from the built tree once it exists, so every stage after it passes 1. They take their
# reference pin's arrival when the SDC is read, so parasitics, where given, are read first, as sign-off does.
proc load_stage {corners {clock_tree_built 0} {spef ""}} {
  global stage_in
  set ::clock_tree_built $clock_tree_built
  read_db $stage_in
  read_kit_libs $corners
  set_kit_rc
  if {$spef ne ""} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }
  read_sdc_strict $::env(FLOW_SDC)
  set_cell_padding
}

# Padding is not kept in the database, so every stage that legalizes sets it again.
proc set_cell_padding {} {
  global place
  set_placement_padding -global -left $place(padding) -right $place(padding)
  set masters {}
  foreach pattern $place(pin_access_masters) {
    foreach cell [get_lib_cells */${pattern}_ASAP7_75t_*] {
      lappend masters [get_name $cell]
    }
  }
  set_placement_padding -masters [lsort -unique $masters] -left $place(pin_access_padding) -right $place(pin_access_padding)
}

# a database that fails its checks is kept beside the stage, for a look
proc checked {script} {
  if {[catch {uplevel 1 $script} message]} {
    write_db [file rootname $::stage_out]-failed.odb
    error $message
  }
}

proc write_stage {} {
  global stage_out
  write_db $stage_out.tmp
  file rename -force $stage_out.tmp $stage_out
}

# macros placed, inside the core, on the grid, apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} break
      set edge [$other getBBox]
      if {[$box xMin] < [$edge xMax] && [$edge xMin] < [$box xMax] && [$box yMin] < [$edge yMax] && [$edge yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  foreach fault $faults {
    puts "macro: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] macro faults"
  }
  puts "macro: [llength $macros] macros legal"
}

# every supply pin on its net, and each net one connected grid with the macros and taps on it;
# before legal placement the cells' pins are not on the rails yet, so the grid is checked without them
proc check_supplies {legal} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins unconnected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}[expr {$legal ? "" : "-floorplanning"}]
  }
  puts "supply: every supply pin connected"
}

# no unconstrained endpoint, unclocked register or loop under the flow's SDC
proc check_constraints {} {
  tee -quiet -variable text {check_setup -verbose}
  if {[string trim $text] ne ""} {
    puts $text
    error "check_setup found problems"
  }
  puts "constraints: check_setup clean"
}

proc report_stage_timing {stage} {
  global reports
  set file $reports/$stage.timing.rpt
  file delete $file
  foreach command {
    {report_tns -max}
    {report_wns -max}
    {report_worst_slack -max}
    {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    {report_design_area}
  } {
    tee -quiet -append -file $file $command
  }
  puts [format "%s: wns %.1f tns %.1f" $stage [worst_slack -max] [total_negative_slack -max]]
}
