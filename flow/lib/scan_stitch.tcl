# scan chains stitched by location, after global placement

set block_db [ord::get_db_block]

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the clock port behind a register, through clock gates
proc clock_root {inst} {
  set net [pin_net $inst CLK]
  for {set depth 0} {$depth < 4} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [pin_net [$driver getInst] CLK]
  }
  return ""
}

# scan flops of each clock
set flops [dict create]
foreach inst [$block_db getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  set clock [clock_root $inst]
  if {![dict exists $scan(chains) $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock', which has no chains"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y]
}

# Each clock's flops are cut into vertical strips of equal count, one chain a strip, and each strip is
# walked in bands from south to north, alternately west and east, so that neighbours follow each other.
set band [expr {round($scan(band) * [$block_db getDbUnitsPerMicron])}]
set chain 0
set chain_list {}
dict for {clock count} $scan(chains) {
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set total [llength $members]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$total * $strip / $count}]
    set last [expr {$total * ($strip + 1) / $count - 1}]
    set keyed {}
    foreach member [lrange $members $first $last] {
      lassign $member inst x y
      set row [expr {$y / $band}]
      lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    set order [lmap member [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $member 0}]
    lappend chain_list [list $chain $clock $order]
    incr chain
  }
}
if {$chain != $scan(ports)} {
  error "$chain chains for $scan(ports) scan port pairs"
}

proc place_near {inst bterm} {
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# stitch, with a buffer at each port
set buffer_master [[ord::get_db] findMaster $scan(buffer)]
set chain_file [open $::reports/scan_chains.txt w]
foreach entry $chain_list {
  lassign $entry chain clock order
  set in_port [$block_db findBTerm "$scan(in)\[$chain\]"]
  set out_port [$block_db findBTerm "$scan(out)\[$chain\]"]

  set in_net [odb::dbNet_create $block_db "scan_chain_${chain}_in"]
  set in_buffer [odb::dbInst_create $block_db $buffer_master "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect [$in_port getNet]
  [$in_buffer findITerm Y] connect $in_net
  place_near $in_buffer $in_port

  set previous $in_net
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [pin_net $inst QN]
  }

  # the port buffer held scan_out low until now
  set out_buffer [[net_driver [$out_port getNet]] getInst]
  set tie_net [pin_net $out_buffer A]
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [net_driver $tie_net] ne "NULL"} {
    odb::dbInst_destroy [[net_driver $tie_net] getInst]
    odb::dbNet_destroy $tie_net
  }

  puts $chain_file "chain $chain clock $clock in [$in_port getName] out [$out_port getName] length [llength $order]"
  foreach inst $order {
    puts $chain_file [string map {\\ ""} [$inst getName]]
  }
  puts "scan: chain $chain on $clock, [llength $order] flops"
}
close $chain_file
