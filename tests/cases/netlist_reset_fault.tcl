# usage: tclsh netlist_reset_fault.tcl NETLIST FLOP OUTPUT
# Ties the synchronous reset of one flop to its inactive value. The reset is the pin nearest to the flop's D
# input that the core reset synchronizer drives through buffers and inverters.
lassign $argv netlist_file flop_name output

set file [open $netlist_file]
set text [read $file]
close $file

# instances, drivers and loads
set output_pins {Y QN Q GCLK CON SN}
foreach {statement cell name body} [regexp -all -inline {\n +(\w+) +(\\\S+|\w+) +\(([^;]*)\);} $text] {
  set cells($name) $cell
  set pins($name) {}
  foreach {connection pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    set net [string trim $net]
    dict set pins($name) $pin $net
    if {$pin in $output_pins} {
      set driver($net) [list $name $pin]
    } else {
      lappend loads($net) $name
    }
  }
}

proc one_instance {pattern} {
  set found [array names ::cells -regexp $pattern]
  if {[llength $found] != 1} {
    error "[llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc quote {name} {
  return [regsub -all {[][\\$.^*+?(){}|]} $name {\\&}]
}

# reset tree, each net with the value that leaves the reset inactive
set sync [one_instance {^\\u_reset_sync_core\.stage2(\$.*)?$}]
if {[dict exists $pins($sync) QN]} {
  set root [dict get $pins($sync) QN]
  set inactive($root) 1
} else {
  set root [dict get $pins($sync) Q]
  set inactive($root) 0
}
set queue [list $root]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {![info exists loads($net)]} continue
  foreach name $loads($net) {
    if {![regexp {^(BUF|INV|HB)} $cells($name)]} continue
    set out [dict get $pins($name) Y]
    set inactive($out) [expr {[string match INV* $cells($name)] ? 1 - $inactive($net) : $inactive($net)}]
    lappend queue $out
  }
}
puts "reset tree: [array size inactive] nets from $sync"

# nearest reset pins in the D cone, which stops at other flops, clock gates and macros
set flop [one_instance [format {^\\%s(\$.*)?$} [quote $flop_name]]]
set queue [list [dict get $pins($flop) D] 0]
set ties {}
set nearest -1
array set seen {}
while {[llength $queue] > 0} {
  set queue [lassign $queue net depth]
  if {$nearest >= 0 && $depth > $nearest} break
  if {[info exists seen($net)] || ![info exists driver($net)] || [info exists inactive($net)]} continue
  set seen($net) 1
  set name [lindex $driver($net) 0]
  if {[regexp {^(SDF|DFF|ICG|fakeram)} $cells($name)]} continue
  dict for {pin input} $pins($name) {
    if {$pin in $::output_pins} continue
    if {[info exists inactive($input)]} {
      lappend ties [list $name $pin $input $inactive($input)]
      set nearest $depth
    } else {
      lappend queue $input [expr {$depth + 1}]
    }
  }
}
if {[llength $ties] == 0} {
  error "no reset pin found in the D input cone of $flop"
}

foreach tie $ties {
  lassign $tie name pin net value
  set pattern [format {\n +\S+ +%s +\(} [quote $name]]
  if {![regexp -indices $pattern $text range]} {
    error "no instance $name in $netlist_file"
  }
  set start [lindex $range 0]
  set end [string first ";" $text $start]
  set statement [string range $text $start $end]
  set count [regsub [format {\.%s\(%s *\)} $pin [quote $net]] $statement ".$pin\(1'b$value\)" changed]
  if {$count != 1} {
    error "$name has no $pin connection to $net"
  }
  set text [string replace $text $start $end $changed]
  puts "tied $name ($cells($name)) pin $pin from $net to 1'b$value, [llength $loads([dict get $pins($name) Y])] loads"
}

set file [open $output w]
puts -nonewline $file $text
close $file
