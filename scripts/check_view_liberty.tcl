source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(BLOCK_SETUP)

# Largest difference allowed between the model and the block's own port timing. Both come from the same
# timer on the same parasitics with every input ideal, so setup and hold agree to 0.01 ps, and only the
# model's load table moves a clock-to-output delay. On run r16's database that came to at most 2.3 ps at
# SS, TT and FF, and 0.7 ps is left for another layout.
set margin 3.0

set model $::env(CHECK_LIB)
set table $::env(CHECK_TABLE)
set work $::env(CHECK_WORK)
file mkdir $work
set failed 0

proc fail {message} {
  puts "liberty: FAIL, $message"
  exit 1
}

# the block's figures, from the final database
set clocks {}
set block_figures {}
if {[catch {open $table} in]} {
  fail "no port timing table $table"
}
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    corner { set corner [lindex $fields 1] }
    clock { dict set clocks [lindex $fields 1] [lindex $fields 2] }
    default {
      if {[llength $fields] != 6} {
        fail "unparsed line in $table: $line"
      }
      dict set block_figures [lrange $fields 0 3] [lrange $fields 4 5]
    }
  }
}
close $in
if {![info exists corner] || ![dict size $clocks] || ![dict size $block_figures]} {
  fail "$table holds no corner, clock or figure"
}

# the model in the timer, instantiated once in a wrapper of the same ports, on the abstract of the same views
set library ${block}_$kit(corner,$corner)
read_lef $kit(tech_lef)
read_lef $::env(CHECK_LEF)
# a warning while reading the model fails it
if {[catch {tee -quiet -variable text [list read_liberty $model]} message]} {
  fail "$model does not read: $message"
}
set warnings [regexp -all -line -inline {^\[(?:WARNING|ERROR) .*$} $text]
if {[llength $warnings]} {
  puts [join $warnings \n]
  fail "[llength $warnings] warnings reading $model"
}
set cell [get_lib_cells -quiet $library/$block]
if {![llength $cell]} {
  fail "$model has no cell $library/$block"
}

set widths {}
set directions {}
foreach pin [get_lib_pins $library/$block/*] {
  if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
  set name [get_name $pin]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    if {![dict exists $widths $base] || $bit >= [dict get $widths $base]} {
      dict set widths $base [expr {$bit + 1}]
    }
  } else {
    set base $name
    dict set widths $base 0
  }
  dict set directions $base [get_property $pin direction]
}
set verilog [open $work/wrapper.v w]
puts $verilog "module ${block}_wrapper ([join [dict keys $widths] {, }]);"
dict for {base width} $widths {
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $verilog "  [dict get $directions $base] $range$base;"
}
set connections [lmap base [dict keys $widths] {string cat ".$base" "($base)"}]
puts $verilog "  $block model ([join $connections {, }]);"
puts $verilog "endmodule"
close $verilog
read_verilog $work/wrapper.v
tee -quiet -variable text [list link_design ${block}_wrapper]
set warnings [regexp -all -line -inline {^\[(?:WARNING|ERROR) .*$} $text]
if {[llength $warnings]} {
  puts [join $warnings \n]
  fail "[llength $warnings] warnings linking the model into a wrapper"
}

# With ideal clocks the timer takes the model's clock tree arcs out of its figures, so the clocks are
# propagated. Every port is timed against the clock of its own figures only.
dict for {clock period} $clocks {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_load $synth(load) [all_outputs]
dict for {key values} $block_figures {
  lassign $key port check edge clock
  if {$check in {setup hold}} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

proc model_figure {port check edge clock} {
  set period [dict get $::clocks $clock]
  if {$check in {setup hold}} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -${edge}_from [get_ports $port] -to [get_clocks $clock] -path_delay $side]
    foreach end $ends {
      if {![$end is_check]} continue
      set slack [expr {[$end slack] * 1e12}]
      return [expr {$check eq "setup" ? $period - $slack : -$slack}]
    }
  } else {
    set side [string range $check 6 end]
    foreach end [find_timing_paths -from [get_clocks $clock] -${edge}_to [get_ports $port] -path_delay $side] {
      return [expr {[[$end path] arrival] * 1e12}]
    }
  }
  return ""
}

# Setup, hold and the clock-to-output delay are compared. The model has one delay arc an output, which is
# the late one, so the early delay and the derated figures of sign-off are only shown.
dict for {key values} $block_figures {
  lassign $key port check edge clock
  lassign $values bare derated
  set figure [model_figure $port $check $edge $clock]
  set label "$port $check $edge $clock"
  if {$figure eq ""} {
    puts "liberty: FAIL $label has no arc in the model, block $bare ps"
    incr failed
    continue
  }
  set line [format "%-34s model %9.2f block %9.2f difference %7.2f, block derated %9.2f" \
    $label $figure $bare [expr {$figure - $bare}] $derated]
  if {$check eq "delay_min"} {
    puts "liberty: INFO $line"
  } elseif {abs($figure - $bare) <= $margin} {
    puts "liberty: PASS $line"
  } else {
    puts "liberty: FAIL $line"
    incr failed
  }
}

if {$failed} {
  puts "liberty: FAIL, $failed of the figures of $library differ from the block's by more than $margin ps or are missing"
  exit 1
}
puts "liberty: PASS, $library agrees with the block's port timing at $corner within $margin ps"
