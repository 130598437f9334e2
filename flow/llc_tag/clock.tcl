# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer $cts(wire_layer)
set block_db [ord::get_db_block]

# Each macro has a clock gate of its own, which is sized for the macro's clock pin and placed beside it. The
# gates are taken off clk_core while the tree is built, since the builder would balance them as sinks and hang
# them on leaves, where the gate's delay would come on top of the leaf's. They join the tree one level above.
set macro_gates {}
set dbu [$block_db getDbUnitsPerMicron]
foreach inst [$block_db getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $cts(macro_clock_pin)]
  set gate ""
  set sinks 0
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$gate eq "" || ![regexp {^ICG} [[$gate getMaster] getName]] || $sinks != 1} {
    error "clock: [$inst getName] has no clock gate of its own"
  }
  replace_cell [$gate getName] $cts(macro_gate)

  lassign [$pin getAvgXY] found x y
  set box [$inst getBBox]
  set width [[$gate getMaster] getWidth]
  set halo [expr {round($floorplan(halo) * $dbu)}]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set gate_x [expr {[$box xMin] - $halo - $width}]
  } else {
    set gate_x [expr {[$box xMax] + $halo}]
  }
  $gate setLocation $gate_x [expr {$y - [[$gate getMaster] getHeight] / 2}]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] disconnect
  lappend macro_gates [list $gate $pin]
}
detailed_placement
puts "clock: [llength $macro_gates] macro clock gates placed at their pins"

clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -sink_clustering_enable -dont_use_dummy_load

# A buffer at each clock pin, so that the pin carries one cell's input and a short wire. In run r16 the
# clk_core pin drove the trunk to the root buffer (23.7 fF) and the clk_cfg pin 4.6 fF, so the driving cell
# of the constraints was slower on clk_core, and the balance below built that difference into the trees.
# With ideal pins, hold from clk_core into clk_cfg then read -8.2 ps at FF against +5.4 ps.
set core [$block_db getCoreArea]
foreach bterm [$block_db getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set pins [lmap iterm $loads {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin] + 1000), [$core xMax] - 1000) / 1000.0}]
  set y [expr {min(max($y, [$core yMin] + 1000), [$core yMax] - 1000) / 1000.0}]
  set name clkpin_[$bterm getName]
  insert_buffer -buffer_cell $cts(pin_buffer) -load_pins $pins -location [list $x $y] -buffer_name $name -net_name $name
  [[lindex $loads 0] getNet] setSigType CLOCK
  puts [format "clock: %s buffered at its pin, %d loads" [$bterm getName] [llength $loads]]
}

proc leaf_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# registers below a clock net, through the tree's buffers
proc clock_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^BUF} [$master getName]]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
    } elseif {[$master isSequential] && ![regexp {^ICG} [$master getName]]} {
      lappend sinks [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Delay buffers ahead of one pin, all at the pin, for the legalizer to spread. A macro's origin is a corner
# up to 84 um from its clock pin, so the pin itself is the place.
proc delay_pin {iterm count tag} {
  global cts
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  for {set stage 0} {$stage < $count} {incr stage} {
    set name ${tag}_delay_[incr ::delay_buffers]
    insert_buffer -buffer_cell $cts(delay_buffer) -load_pins [list [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name $name
    [$iterm getNet] setSigType CLOCK
  }
}

# ungated leaves of clk_core, by the bank whose registers they clock, and all of them
set bank_leaves [dict create]
foreach inst [$block_db getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {[leaf_root $net] ne "clk_core"} continue
  set banks {all 1}
  foreach pin [clock_sinks $net] {
    if {[regexp {^gen_bank\[(\d+)} [get_full_name $pin] -> bank]} {
      dict incr banks $bank
    }
  }
  dict for {bank count} $banks {
    dict lappend bank_leaves $bank [list $inst $net]
  }
}

# Each macro gate is fed two levels above the nearest leaf that clocks registers of its bank, and is later
# delayed to that leaf's arrival, which is where the macro's clock stood when it hung on the leaf itself. Where
# that leaf is out of reach, because the bank's nearby registers all sit behind clock gates, the nearest
# ungated leaf serves.
foreach entry $macro_gates {
  lassign $entry gate pin
  set macro [$pin getInst]
  regexp {^gen_bank\\?\[(\d+)} [$macro getName] -> bank
  lassign [$gate getLocation] x y
  set best ""
  set leaves [dict get $bank_leaves all]
  if {[dict exists $bank_leaves $bank]} {
    set leaves [dict get $bank_leaves $bank]
  }
  foreach leaf $leaves {
    lassign $leaf buffer net
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $buffer]
    }
  }
  if {[lindex $best 0] > [expr {round($cts(macro_leaf_reach) * 1000)}]} {
    foreach leaf [dict get $bank_leaves all] {
      lassign $leaf buffer net
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$distance < [lindex $best 0]} {
        set best [list $distance $buffer]
      }
    }
  }
  set leaf [lindex $best 1]
  set feed [[$leaf findITerm A] getNet]
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }
  [$gate findITerm CLK] connect $feed
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  dict set macro_reference $gate [clock_sinks [[$leaf findITerm Y] getNet]]
  puts "clock: [$macro getName] gated by [$gate getName] on [$feed getName], two levels above [$leaf getName], [format %.1f [expr {[lindex $best 0] / 1000.0}]] um away"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::delay_buffers 0

# The builder drives the sinks of a small gated net straight from its branch buffers, up to tens of um
# apart, and some leaves reach their sinks over a long wire, so their clock edge is slow. The sinks of
# such a net are split into groups of nearby sinks, each driven by a buffer of its own.
proc sink_groups {sinks span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || $width + $height <= $span} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $span] [sink_groups [lrange $sorted $half end] $span]]
}

# A pin's slew property is not brought up to date by itself: in run r11 it still read the values from before
# the macros joined their leaves, so a leaf with two macros stayed whole at 75 ps after routing.
sta::find_delays
set slow_nets {}
foreach net [$block_db getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $pin $x $y $iterm]
  }
  if {$worst > $cts(leaf_slew)} {
    lappend slow_nets [list $net $sinks $worst]
  }
}
set split_buffers 0
foreach entry $slow_nets {
  lassign $entry net sinks worst
  set groups [sink_groups $sinks [expr {round($cts(leaf_span) * 1000)}]]
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2000.0}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2000.0}]
    set name clksplit_[incr split_buffers]
    insert_buffer -buffer_cell $cts(leaf_split_buffer) -load_pins [lmap sink $group {lindex $sink 0}] \
      -location [list $x $y] -buffer_name $name -net_name $name
    [[lindex $group 0 3] getNet] setSigType CLOCK
  }
  puts [format "clock: %s at %.1f ps split into %d groups" [$net getName] $worst [llength $groups]]
}
puts "clock: $split_buffers buffers on [llength $slow_nets] slow leaf nets"
estimate_parasitics -placement

# The builder leaves its leaves, gated and ungated, hundreds of ps apart. Every leaf net that arrives early
# is delayed at its driver's clock input to a common target, so that the leaves meet within about one buffer
# delay, and so is every macro's clock pin. Leaves later than the target stay as they are.
set leaves [dict create]
set leaf_clocks [dict create]
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [regexp {^ICG} [$master getName]]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend leaves $iterm [sta::find_pin "[$inst getName]/CLK"]
      dict lappend leaf_clocks $iterm $clock
    }
  }
}
# A driver whose net also feeds clock buffers, gates or macros would pass a delay at its input on to all of
# them: in run r11 two delay buffers ahead of one such driver, for the one register on its net, put a leaf of
# output registers 57 ps after the others. The delay of such a net's registers goes at each register's pin.
set branches {}
dict for {driver sinks} $leaves {
  set inst [$driver getInst]
  set loads 0
  foreach iterm [[$driver getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > [llength $sinks]} {
    foreach clock [dict get $leaf_clocks $driver] sink $sinks {
      lappend branches [list $clock [list $sink] leaf]
    }
    continue
  }
  set input [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]
  lappend branches [list [$inst findITerm $input] $sinks leaf]
}
foreach entry $macro_gates {
  lassign $entry gate pin
  lappend branches [list [$gate findITerm CLK] [list [sta::find_pin "[[$pin getInst] getName]/$cts(macro_clock_pin)"]] macro \
    [dict get $macro_reference $gate]]
}

set means [lsort -real [lmap branch $branches {mean_arrival [lindex $branch 1]}]]
set target [lindex $means [expr {int([llength $means] * $cts(balance_quantile))}]]
puts [format "clock: %d branches from %.1f to %.1f ps, target %.1f ps" [llength $branches] [lindex $means 0] [lindex $means end] $target]

# a macro's branch aims at its reference leaf where that leaf stands later than the common target
proc branch_target {branch target} {
  set reference [lindex $branch 3]
  if {[llength $reference]} {
    return [expr {max($target, [mean_arrival $reference])}]
  }
  return $target
}

# the first pass stops short and measures each branch's delay per buffer, the later ones use it
set steps {}
foreach pass {1 2 3} {
  set before {}
  foreach branch $branches {
    lassign $branch iterm sinks tag
    set mean [mean_arrival $sinks]
    set aim [branch_target $branch $target]
    set step [expr {[dict exists $steps $iterm] ? [dict get $steps $iterm] : $cts(delay_step)}]
    set count [expr {$pass == 1 ? int(0.7 * ($aim - $mean) / $step) : int(($aim - $mean) / $step + 0.5)}]
    if {$count > 0} {
      delay_pin $iterm $count $tag
      dict set before $iterm [list $mean $count]
    }
  }
  estimate_parasitics -placement
  foreach branch $branches {
    lassign $branch iterm sinks tag
    if {[dict exists $before $iterm]} {
      lassign [dict get $before $iterm] mean count
      dict set steps $iterm [expr {max(([mean_arrival $sinks] - $mean) / $count, 5.0)}]
    }
  }
}
set means [lsort -real [lmap branch $branches {mean_arrival [lindex $branch 1]}]]
puts [format "clock: %d delay buffers, branches now from %.1f to %.1f ps" $::delay_buffers [lindex $means 0] [lindex $means end]]

# A whole delay buffer is 20 to 34 ps at SS, so a macro can land that far from its aim. The gate and the
# delay buffers ahead of it then take the threshold-voltage flavours that land the macro nearest its aim.
proc flavour {cell vt} {
  return [regsub {_ASAP7_75t_\w+$} $cell _ASAP7_75t_$vt]
}

foreach branch $branches {
  lassign $branch iterm sinks tag
  if {$tag ne "macro"} continue
  set aim [branch_target $branch $target]
  set gate [$iterm getInst]
  set delays {}
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match macro_delay_* [$driver getName]]} break
    lappend delays $driver
    set net [[$driver findITerm A] getNet]
  }
  set best ""
  foreach gate_vt {L R SL} {
    foreach delay_vt [expr {[llength $delays] ? {L R SL} : {L}}] {
      replace_cell [$gate getName] [flavour $cts(macro_gate) $gate_vt]
      foreach delay $delays {
        replace_cell [$delay getName] [flavour $cts(delay_buffer) $delay_vt]
      }
      set miss [expr {abs([mean_arrival $sinks] - $aim)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $gate_vt $delay_vt]
      }
    }
  }
  lassign $best miss gate_vt delay_vt
  replace_cell [$gate getName] [flavour $cts(macro_gate) $gate_vt]
  foreach delay $delays {
    replace_cell [$delay getName] [flavour $cts(delay_buffer) $delay_vt]
  }
}
foreach branch $branches {
  lassign $branch iterm sinks tag
  if {$tag eq "macro"} {
    puts [format "clock: macro %s at %.1f ps, its reference leaf at %.1f ps" [get_full_name [lindex $sinks 0]] \
      [mean_arrival $sinks] [branch_target $branch $target]]
  }
}

# The trunk keeps the minimum width and leaves one free track on each side on M5 and M6. The width tables of
# both layers allow no width between the minimum and five tracks. Branch and leaf nets take the default rule,
# since the spaced rule drew two thirds of the router's M5 violations in run r08 on 9% of the M5 wire.
create_ndr -name clock_spaced -spacing {M5 0.072 M6 0.096}
foreach net [$block_db getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set trunk [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp $cts(trunk_buffers) [[$iterm getInst] getName]]} {
      set trunk 1
    }
  }
  if {$trunk} {
    assign_ndr -ndr clock_spaced -net [$net getName]
  }
}
