# usage: tclsh scan_chain_fault.tcl skip|swap NETLIST CHAIN_FILE CHAIN POSITION OUTPUT
lassign $argv fault netlist_file chain_file chain position output

set flops {}
set current ""
set file [open $chain_file]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> current]} continue
  if {$current eq $chain} {
    lappend flops $line
  }
}
close $file

set file [open $netlist_file]
set text [read $file]
close $file

# text range of one instance
proc statement {name} {
  set quoted [regsub -all {[][\\$.^*+?(){}|]} $name {\\&}]
  if {![regexp -indices [format {\n +\S+ +\\?%s +\(} $quoted] $::text range]} {
    error "no instance $name in $::netlist_file"
  }
  set start [lindex $range 0]
  return [list $start [string first ";" $::text $start]]
}

proc pin_net {name pin} {
  lassign [statement $name] start end
  if {![regexp [format {\.%s\(([^)]*)\)} $pin] [string range $::text $start $end] -> net]} {
    error "$name has no $pin connection"
  }
  return $net
}

proc connect {name pin net} {
  lassign [statement $name] start end
  set replacement [string map {\\ \\\\ & \\&} ".$pin\($net\)"]
  regsub [format {\.%s\([^)]*\)} $pin] [string range $::text $start $end] $replacement changed
  set ::text [string replace $::text $start $end $changed]
}

set index [expr {$position - 1}]
lassign [lrange $flops $index [expr {$index + 2}]] first second third
if {$third eq ""} {
  error "chain $chain has no flops $position to [expr {$position + 2}]"
}

switch $fault {
  skip {
    # the flop at the position leaves the chain
    connect $second SI [pin_net $first SI]
  }
  swap {
    # two flops change places and the length stays
    set chain_in [pin_net $first SI]
    set first_out [pin_net $first QN]
    set second_out [pin_net $second QN]
    connect $second SI $chain_in
    connect $first SI $second_out
    connect $third SI $first_out
  }
  default {
    error "unknown fault $fault"
  }
}

set file [open $output w]
puts -nonewline $file $text
close $file
puts "scan_chain_fault: $fault at flop $position of chain $chain ($first)"
