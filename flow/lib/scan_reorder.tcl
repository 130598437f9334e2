# Scan chains are stitched again once the clock tree exists, in the order of a walk down the tree, so that
# each shift path joins two flops on one leaf or on neighbouring leaves. Chains stitched by location alone
# joined flops of different clock gates at almost every link, and their skew made most shift paths hold
# misses at the fast corner.

set block_db [ord::get_db_block]
set micron [$block_db getDbUnitsPerMicron]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# spare flops hang on the tree but belong to no chain
proc is_scan_flop {inst} {
  return [expr {[regexp {^SDF} [[$inst getMaster] getName]] && ![string match $::spare(prefix)_* [$inst getName]]}]
}

# chain ends as stitched after placement, through any buffers that repair added
proc chain_input {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[is_buffer $inst]} {
        set next [output_net $inst]
      }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  error "scan: no chain behind [$bterm getName]"
}

# The chain's end moves at the input of the buffer that drives the scan output port. A buffer further up
# may also drive functional loads of the old last flop, which must keep their source.
proc chain_output {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  error "scan: no buffer drives [$bterm getName]"
}

# Every tree node knows the scan flops below it and their centre, so that the walk can take the nearest
# subtree next.
proc tree_node {net} {
  global tree
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "CLK"} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    } elseif {([is_buffer $inst] && $pin eq "A") || ([regexp {^ICG} [$master getName]] && $pin eq "CLK")} {
      set child [output_net $inst]
      if {$child ne "NULL"} {
        tree_node $child
        if {[lindex [dict get $tree $child] 0] > 0} {
          lappend children $child
        }
      }
    }
  }
  set count [llength $flops]
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    set sum_x [expr {$sum_x + [lindex $flop 1]}]
    set sum_y [expr {$sum_y + [lindex $flop 2]}]
  }
  foreach child $children {
    lassign [dict get $tree $child] child_count child_x child_y
    incr count $child_count
    set sum_x [expr {$sum_x + $child_count * $child_x}]
    set sum_y [expr {$sum_y + $child_count * $child_y}]
  }
  set centre_x [expr {$count ? $sum_x / $count : 0}]
  set centre_y [expr {$count ? $sum_y / $count : 0}]
  dict set tree $net [list $count $centre_x $centre_y $flops $children]
}

# nearest flop or subtree first, from where the walk stands
proc tree_walk {net} {
  global tree walk cursor
  lassign [dict get $tree $net] count centre_x centre_y flops children
  set items {}
  foreach flop $flops {
    lappend items [list flop {*}$flop]
  }
  foreach child $children {
    lassign [dict get $tree $child] child_count child_x child_y
    lappend items [list tree $child $child_x $child_y]
  }
  while {[llength $items]} {
    lassign $cursor cursor_x cursor_y
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 2] - $cursor_x) + abs([lindex $item 3] - $cursor_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] kind object x y
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend walk $object
      set cursor [list $x $y]
    } else {
      tree_walk $object
    }
  }
}

# the present chain ends
set ends {}
for {set chain 0} {$chain < $scan(ports)} {incr chain} {
  set in_port [$block_db findBTerm "$scan(in)\[$chain\]"]
  set out_port [$block_db findBTerm "$scan(out)\[$chain\]"]
  lappend ends [list [chain_input $in_port] [chain_output $out_port]]
}

# every scan flop leaves its chain
set scan_flops 0
foreach inst [$block_db getInsts] {
  if {[is_scan_flop $inst]} {
    [$inst findITerm SI] disconnect
    incr scan_flops
  }
}

# walk each clock's tree from its port and cut the walk into chains of equal length
set chain 0
set chain_file [open $::reports/scan_chains.txt w]
set stitched 0
dict for {clock count} $scan(chains) {
  set tree [dict create]
  set root [[$block_db findBTerm $clock] getNet]
  tree_node $root
  set box [[$block_db findBTerm $clock] getBBox]
  set cursor [list [$box xMin] [$box yMin]]
  set walk {}
  tree_walk $root
  set total [llength $walk]
  for {set part 0} {$part < $count} {incr part} {
    set order [lrange $walk [expr {$total * $part / $count}] [expr {$total * ($part + 1) / $count - 1}]]
    lassign [lindex $ends $chain] in_net out_iterm
    set previous $in_net
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $out_iterm disconnect
    $out_iterm connect $previous
    incr stitched [llength $order]
    puts $chain_file "chain $chain clock $clock in $scan(in)\[$chain\] out $scan(out)\[$chain\] length [llength $order]"
    foreach inst $order {
      puts $chain_file [string map {\\ ""} [$inst getName]]
    }
    puts "scan: chain $chain on $clock, [llength $order] flops in clock tree order"
    incr chain
  }
}
close $chain_file

# Buffers that only fed a shift path of the placement chains are left without loads. They are removed
# once the new chains hold their port buffers' nets again.
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block_db getInsts] {
    if {![is_buffer $inst] || [string match clk* [$inst getName]]} continue
    set net [output_net $inst]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
}
if {$stitched != $scan_flops} {
  error "scan: [expr {$scan_flops - $stitched}] of $scan_flops scan flops are not below a clock port's tree"
}
puts "scan: $removed buffers of the placement chains removed"
