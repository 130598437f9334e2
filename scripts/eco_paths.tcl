# slack of the paths that release 1.2 changes, on one database and its sign-off parasitics at one corner
set ::env(STAGE_OUT) $::env(REPORTS)/eco_paths.odb
source $::env(FLOW_DIR)/lib/common.tcl

foreach {what file} [list database $::env(PATHS_DB) parasitics $::env(SPEF)] {
  if {![file exists $file]} {
    puts "eco_paths: FAIL, no $what at $file"
    exit 1
  }
}
set corner $::env(CORNER)
set delay [expr {$corner eq "slow" ? "max" : "min"}]

read_db $::env(PATHS_DB)
read_kit_libs $corner
set_kit_rc
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/llc_tag_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

proc flop_pins {pattern pin} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      set found [get_pins -quiet "[$inst getName]/$pin"]
      lappend pins {*}$found
    }
  }
  if {![llength $pins]} {
    puts "eco_paths: FAIL, no $pin pins match $pattern"
    exit 1
  }
  return $pins
}

# one line a path group: the worst slack from the start pins to the end pins
proc report_group {label from to} {
  set ends [find_timing_paths -path_delay $::delay -group_path_count 1 -endpoint_path_count 1 -from $from -to $to]
  if {![llength $ends]} {
    puts "eco_paths: FAIL, no path for $label"
    exit 1
  }
  set end [lindex $ends 0]
  puts [format "eco_paths: %-44s %8.1f ps  %s -> %s" $label [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

puts "eco_paths: [file normalize $::env(PATHS_DB)] at $corner ($delay delay), parasitics [file normalize $::env(SPEF)]"
set permission [flop_pins {^u_bypass\.bypass_ok_q} CLK]
foreach bank {0 1 2 3} {
  set macros [flop_pins "^gen_bank\\W+$bank\\W.*u_macro\$" *]
  set macro_inputs [lmap pin $macros {expr {[get_property $pin direction] eq "input" && ![get_property $pin is_clock] ? $pin : [continue]}}]
  set dirty [flop_pins "^gen_bank\\W+$bank\\W+u_bank\\.u_dirty_q" CLK]
  set forward [flop_pins "^gen_bank\\W+$bank\\W+u_bank\\.f_" CLK]
  set forward_d [flop_pins "^gen_bank\\W+$bank\\W+u_bank\\.f_" D]
  report_group "bank $bank permission to macro pins" $permission $macro_inputs
  report_group "bank $bank dirty flag to any endpoint" $dirty [concat [all_registers -data_pins] $macro_inputs]
  report_group "bank $bank update loop" $forward $forward_d
}
report_group "permission to any endpoint" $permission [concat [all_registers -data_pins] [all_outputs]]
report_group "ID read data bit 1" [all_inputs] [flop_pins {^u_cfg\.r_data_q\W+1\W} D]
