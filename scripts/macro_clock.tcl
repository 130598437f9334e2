# macro clock arrivals and the paths that bound them, one corner a session
set ::env(STAGE_OUT) $::env(REPORTS)/macro_clock.odb
source $::env(FLOW_DIR)/lib/common.tcl

set corner $::env(CORNER)
if {![file exists $::env(MACRO_DB)]} {
  puts "macro_clock: FAIL, no database at $::env(MACRO_DB)"
  exit 1
}
read_db $::env(MACRO_DB)
read_kit_libs $corner
set_kit_rc

# signed-off parasitics where given, else the placement estimate with the tree on M5 as the clock stage has it
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer $cts(wire_layer)
}
set ::clock_tree_built 1
read_sdc constraints/llc_tag_func.sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

proc worst_slack {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} {
    return "none"
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

proc macro_pins {macro patterns} {
  set pins {}
  foreach iterm [$macro getITerms] {
    set name [[$iterm getMTerm] getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend pins [sta::find_pin "[$macro getName]/$name"]
      }
    }
  }
  return $pins
}

# the issue register launches T
set issue {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp $report(issue) [$inst getName]]} {
    lappend issue [sta::find_instance [$inst getName]]
  }
}

set lines {}
lappend lines [format "%-8s %-4s %-40s %10s %9s %9s %9s %9s %9s %9s" corner bank macro arrival_ps launch_ps U_ps T_ps R_ps hold_ps gate]
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
  if {![[$macro getMaster] isBlock]} continue
  regexp {^gen_bank\\?\[(\d+)} [$macro getName] -> bank
  set clock [sta::find_pin "[$macro getName]/$cts(macro_clock_pin)"]
  set arrival [format %.1f [get_property $clock arrival_max_rise]]
  set write [macro_pins $macro {wd_in* we_in ce_in}]
  set read_request [macro_pins $macro {addr_in* ce_in}]
  set inputs [macro_pins $macro {wd_in* we_in ce_in addr_in*}]

  # mean clock arrival of the registers that launch the macro's write data and enables
  set launch_total 0.0
  set launch_count 0
  foreach cell [get_cells -quiet -of_objects [get_fanin -to $write -startpoints_only -flat]] {
    foreach register_clock [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
      set launch_total [expr {$launch_total + [get_property $register_clock arrival_max_rise]}]
      incr launch_count
    }
  }
  set launch [expr {$launch_count ? [format %.1f [expr {$launch_total / $launch_count}]] : "none"}]

  set update [worst_slack max -to $write]
  set transport [worst_slack max -from $issue -to $read_request]
  set read [worst_slack max -from [sta::find_instance [$macro getName]]]
  set hold [worst_slack min -to $inputs]

  # the gate's own check on its enable, setup at the slow corner and hold at the fast one
  set gate "none"
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock] -filter "direction == output"]
  if {[llength $driver] == 1 && [string match ICG* [get_property [get_property [get_cells -of_objects $driver] liberty_cell] name]]} {
    set enable [get_pins -of_objects [get_cells -of_objects $driver] -filter "lib_pin_name == ENA"]
    set gate [worst_slack [expr {$corner eq "fast" ? "min" : "max"}] -to $enable]
  }

  set name [string map {\\ ""} [regsub {\.u_macro$} [$macro getName] ""]]
  lappend lines [format "%-8s %-4s %-40s %10s %9s %9s %9s %9s %9s %9s" $corner $bank $name $arrival $launch $update $transport $read $hold $gate]
}

set handle [open $::env(REPORTS)/macro_clock_$corner.rpt w]
puts $handle "macro clock arrivals on [file normalize $::env(MACRO_DB)] at $corner, parasitics [expr {$spef eq "" ? "estimated from placement" : [file normalize $spef]}]"
puts $handle "launch: mean clock arrival of the registers that launch into wd_in, we_in, ce_in"
puts $handle "U: setup into wd_in, we_in, ce_in; T: setup from the issue register into addr_in, ce_in; R: setup from the macro's read data"
puts $handle "hold: hold into every macro input; gate: the gate's enable check (setup at slow, hold at fast)"
puts $handle [join $lines \n]
close $handle
foreach line $lines {
  puts "macro_clock: $line"
}
