set doc_file [file normalize [file dirname [info script]]/../doc/interface.rst]
set failed 0

proc fail {reason} {
  global failed
  incr failed
  if {$failed <= 20} {
    puts "FAIL: pins $reason"
  }
}

proc give_up {reason} {
  puts "FAIL: pins, $reason"
  exit 1
}

# the table of the section Pin order
if {[catch {open $doc_file} channel]} {
  give_up "cannot read $doc_file"
}
set lines [split [read $channel] \n]
close $channel
set heading [lsearch -exact $lines "Pin order"]
if {$heading < 0 || ![regexp {^-+$} [lindex $lines $heading+1]]} {
  give_up "$doc_file has no section Pin order"
}
set borders {}
set index [expr {$heading + 2}]
foreach line [lrange $lines $index end] {
  if {[regexp {^-+$|^=+$|^~+$} $line] && [llength $borders] < 3} {
    give_up "the section Pin order ends before its table"
  }
  if {[regexp {^=+( +=+)+$} $line]} {
    lappend borders $index
    if {[llength $borders] == 3} break
  }
  incr index
}
if {[llength $borders] != 3} {
  give_up "the section Pin order has no complete table"
}
if {[regexp -all -inline {\S+} [lindex $lines [lindex $borders 0]+1]] ne {edge port bits}} {
  give_up "the pin table has no header edge, port, bits"
}

set documented {}
set side_of {}
foreach line [lrange $lines [lindex $borders 1]+1 [lindex $borders 2]-1] {
  if {[regexp {^(south|north|west|east) +``([a-z_0-9]+)``$} $line -> side port]} {
    set bits {}
  } elseif {[regexp {^(south|north|west|east) +``([a-z_0-9]+)`` +(\d+) to (\d+)$} $line -> side port first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    set bits {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend bits "$port\[$bit\]"
    }
  } else {
    give_up "unparsed line in the pin table: $line"
  }
  foreach name [expr {[llength $bits] ? $bits : [list $port]}] {
    if {[dict exists $side_of $name]} {
      give_up "$name is listed twice in the pin table"
    }
    dict set side_of $name $side
    dict lappend documented $side $name
  }
}
foreach side {south north west east} {
  if {![dict exists $documented $side]} {
    give_up "the pin table has no $side edge"
  }
}

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  give_up "no database in CHECK_DB"
}
read_db $::env(CHECK_DB)
set block_db [ord::get_db_block]
set die [$block_db getDieArea]

# edge and position of every signal pin
set placed_side {}
set placed {}
set foreign {}
foreach term [$block_db getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  if {![dict exists $side_of $name]} {
    fail "$name is not in the table"
    continue
  }
  set boxes [concat {*}[lmap pin [$term getBPins] {$pin getBoxes}]]
  if {[llength $boxes] != 1} {
    fail "$name has [llength $boxes] pin shapes, not one"
    continue
  }
  set box [lindex $boxes 0]
  set side ""
  foreach {edge touching along} [list \
      south [expr {[$box yMin] == [$die yMin]}] [expr {[$box xMin] + [$box xMax]}] \
      north [expr {[$box yMax] == [$die yMax]}] [expr {[$box xMin] + [$box xMax]}] \
      west [expr {[$box xMin] == [$die xMin]}] [expr {[$box yMin] + [$box yMax]}] \
      east [expr {[$box xMax] == [$die xMax]}] [expr {[$box yMin] + [$box yMax]}]] {
    if {$touching} {
      set side $edge
      set position $along
    }
  }
  if {$side eq ""} {
    fail "$name is on no edge of the die"
    continue
  }
  dict set placed_side $name $side
  if {$side ne [dict get $side_of $name]} {
    fail "$name is on the $side edge, the table puts it on the [dict get $side_of $name] edge"
    dict lappend foreign $side $name
    continue
  }
  dict lappend placed $side [list $position $name]
}
dict for {name side} $side_of {
  if {[$block_db findBTerm $name] eq "NULL"} {
    fail "$name is in the table but is no port of the block"
  }
}

# order along each edge
foreach side {south north west east} {
  set direction [expr {$side in {south north} ? "west to east" : "south to north"}]
  set expected [lmap name [dict get $documented $side] {
    expr {[dict exists $placed_side $name] && [dict get $placed_side $name] eq $side ? $name : [continue]}
  }]
  set pins [expr {[dict exists $placed $side] ? [lsort -integer -index 0 [dict get $placed $side]] : {}}]
  set before $failed
  foreach pin $pins name $expected {
    lassign $pin position actual
    if {$actual ne $name} {
      fail "$side, $actual is placed where the table has $name"
    }
  }
  foreach pin [lrange $pins 1 end] previous [lrange $pins 0 end-1] {
    if {[lindex $pin 0] == [lindex $previous 0]} {
      fail "$side, [lindex $pin 1] shares its position with [lindex $previous 1]"
    }
  }
  if {$failed == $before && [llength $pins] == [llength [dict get $documented $side]] && ![dict exists $foreign $side]} {
    puts "PASS: pins $side, [llength $pins] pins from [lindex $pins 0 1] to [lindex $pins end 1], $direction, as documented"
  }
}

if {$failed} {
  if {$failed > 20} {
    puts "FAIL: pins, and [expr {$failed - 20}] more faults"
  }
  puts "FAIL: pins, $failed [expr {$failed == 1 ? "fault" : "faults"}] against Interface of llc_tag, section Pin order"
  exit 1
}
puts "PASS: pins, [dict size $side_of] signal pins on their documented edges and in order"
