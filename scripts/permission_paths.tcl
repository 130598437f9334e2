# worst slack of the bypass permission to each bank's macro pins, on one database at one corner
source $::env(FLOW_DIR)/lib/common.tcl

foreach {what file} [list database $::env(PATHS_DB) parasitics $::env(SPEF)] {
  if {![file exists $file]} {
    puts "permission_paths: FAIL, no $what at $file"
    exit 1
  }
}
set corner $::env(CORNER)
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]

read_db $::env(PATHS_DB)
read_kit_libs $corner
set_kit_rc

# The parasitics go in before the constraints, as in sign-off, and again after them, because the timer
# keeps each net's reduced model from the first timing update.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/llc_tag_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

proc inst_pins {pattern pin} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend pins {*}[get_pins -quiet "[$inst getName]/$pin"]
    }
  }
  if {![llength $pins]} {
    puts "permission_paths: FAIL, no $pin pins match $pattern"
    exit 1
  }
  return $pins
}

puts "permission_paths: $check at $kit(corner,$corner) on [file normalize $::env(PATHS_DB)], parasitics [file normalize $::env(SPEF)]"

# Combinational nets lose their names in synthesis, so the permission is timed from the predictor's
# register, whose name is kept, to the macro inputs of each bank.
set permission [inst_pins {^u_bypass\.bypass_ok_q} CLK]
foreach bank {0 1 2 3} {
  set pins [inst_pins "^gen_bank\\W+$bank\\W.*u_macro\$" *]
  set macro_inputs [lmap pin $pins {expr {[get_property $pin direction] eq "input" && ![get_property $pin is_clock] ? $pin : [continue]}}]
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -from $permission -to $macro_inputs]
  if {![llength $paths]} {
    puts "permission_paths: FAIL, no path from the permission to bank $bank's macro pins"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "permission_paths: bank %d permission to macro pins %+8.1f ps  %s -> %s" $bank [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
