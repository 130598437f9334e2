# Setup repair on a routed database by threshold-voltage swaps only. The kit's flavours of a cell share
# its size and pin shapes, so a swap leaves every wire in place and needs no routing.
proc faster_flavour {master} {
  foreach {slower faster} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$slower $master]} {
      return [string range $master 0 end-[string length $slower]]$faster
    }
  }
  return ""
}

# SLVT budget, counted again at the start of each repair
proc count_flavours {slvt_max} {
  global slvt_budget
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $master] || [string match TAPCELL* $master]} continue
    incr total
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
  array set slvt_budget [list cells $total slvt $slvt max $slvt_max]
}

# whether a cell may take this master, which is counted when it is one more SLVT cell
proc slvt_fits {master} {
  global slvt_budget
  if {![string match *_SL $master]} {
    return 1
  }
  if {$slvt_budget(slvt) + 1 > $slvt_budget(max) * $slvt_budget(cells)} {
    return 0
  }
  incr slvt_budget(slvt)
  return 1
}

# cells on every failing path move one flavour faster per round, sequential cells excepted
proc swap_setup_paths {rounds slvt_max} {
  global slvt_budget
  count_flavours $slvt_max
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    set names {}
    set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {[get_property $pin direction] eq "output" && [llength $cell]} {
          lappend names [get_full_name $cell]
        }
      }
    }
    set ends [llength $paths]
    set round_swaps 0
    foreach name [lsort -unique $names] {
      set cell [get_cells $name]
      set faster [gate_flavour $cell faster]
      if {$faster eq "" || ![slvt_fits $faster]} continue
      replace_cell $cell $faster
      incr round_swaps
    }
    incr swapped $round_swaps
    puts "eco: round $round, $ends setup endpoints below 0, $round_swaps cells one flavour faster"
    if {!$round_swaps} break
  }
  puts [format "eco: %d threshold-voltage swaps, SLVT %.1f%% of %d cells" $swapped \
    [expr {100.0 * $slvt_budget(slvt) / $slvt_budget(cells)}] $slvt_budget(cells)]
}

# Drivers of nets over the slew limit at the slow corner, one flavour faster. A delay cell on a hold path
# goes faster only where every path through it keeps twice the hold margin, since its delay is what holds.
proc swap_slew_drivers {slvt_max hold_margin} {
  count_flavours $slvt_max
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set swapped 0
  set pins 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name slack]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    incr pins
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set master [get_property [get_property $cell liberty_cell] name]
      set faster [faster_flavour $master]
      if {$faster eq "" || [regexp {^ICG} $master]} continue
      if {[regexp {^HB} $master]} {
        set hold [get_property $driver slack_min]
        if {$hold eq "" || $hold <= 2 * $hold_margin} continue
      }
      if {![slvt_fits $faster]} continue
      replace_cell $cell $faster
      incr swapped
    }
  }
  puts "eco: $pins pins over the slew limit, $swapped drivers one flavour faster"
}

proc slower_flavour {master} {
  foreach {faster slower} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$faster $master]} {
      return [string range $master 0 end-[string length $faster]]$slower
    }
  }
  return ""
}

# a gate's next flavour, faster or slower; sequential cells and delay cells keep theirs
proc gate_flavour {cell direction} {
  set master [get_property [get_property $cell liberty_cell] name]
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|HB)} $master]} {
    return ""
  }
  return [${direction}_flavour $master]
}

# In run r14 the last hold misses at FF were macro write-data pins behind gates that were already of the
# slowest flavour, so the launching flip-flop takes the swap instead. A slower flip-flop also needs more
# setup and hold at its own inputs, so each of them must keep setup_cost of setup and twice the margin of hold.
proc flop_slower_flavour {cell setup_cost margin} {
  set master [get_property [get_property $cell liberty_cell] name]
  if {![regexp {^(DFFH|DFFL|SDF)} $master]} {
    return ""
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[regexp {/CLK$} [get_full_name $pin]]} continue
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {($setup ne "" && $setup <= $setup_cost) || ($hold ne "" && $hold <= 2 * $margin)} {
      return ""
    }
  }
  return [slower_flavour $master]
}

# Hold by threshold-voltage swaps: gates and launching flip-flops on every short path move one flavour
# slower per round, where the setup slack of every path through them covers setup_cost. Like the setup swaps,
# they move no wire.
proc swap_hold_paths {rounds margin setup_cost} {
  set swapped 0
  set originals [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    # The paths' pins are all taken before any slack is asked for, since a slack query may update the
    # timing and free the paths (OpenROAD crashed on the next path's points).
    set pins {}
    set paths [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $margin]
    foreach path $paths {
      foreach point [get_property $path points] {
        lappend pins [get_property $point pin]
      }
    }
    set ends [llength $paths]
    set names {}
    foreach pin $pins {
      set cell [get_cells -quiet -of_objects $pin]
      if {[get_property $pin direction] ne "output" || ![llength $cell]} continue
      set setup [get_property $pin slack_max]
      if {$setup ne "" && $setup > $setup_cost} {
        lappend names [get_full_name $cell]
      }
    }
    set round_swaps 0
    foreach name [lsort -unique $names] {
      set cell [get_cells $name]
      set slower [gate_flavour $cell slower]
      if {$slower eq ""} {
        set slower [flop_slower_flavour $cell $setup_cost $margin]
      }
      if {$slower eq ""} continue
      if {![dict exists $originals $name]} {
        dict set originals $name [get_property [get_property $cell liberty_cell] name]
      }
      replace_cell $cell $slower
      incr round_swaps
    }
    incr swapped $round_swaps
    puts "eco: round $round, $ends hold endpoints below [format %.1f $margin] ps, $round_swaps cells one flavour slower"
    if {!$round_swaps} break
  }
  puts "eco: $swapped threshold-voltage swaps for hold"

  # A slower gate drives its net with a slower edge, so a swap that puts a load pin over the slew limit is undone.
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set undone 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set name [get_full_name [get_cells -of_objects $driver]]
      if {[dict exists $originals $name]} {
        replace_cell [get_cells $name] [dict get $originals $name]
        dict unset originals $name
        incr undone
      }
    }
  }
  puts "eco: $undone hold swaps undone for slew"
}

# Registers, macros and clock gates below a clock buffer. The walk goes on through each gate from its
# GCLK output, so that the registers and macros that it clocks are checked as well as its own enable pin.
proc clock_sinks_below {cell} {
  set sinks {}
  foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set below [get_cells -of_objects $load]
      set master [get_property [get_property $below liberty_cell] name]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend sinks {*}[clock_sinks_below $below]
      } elseif {[regexp {^ICG} $master]} {
        lappend sinks $below {*}[clock_sinks_below $below]
      } else {
        lappend sinks $below
      }
    }
  }
  return $sinks
}

# Registers, gates and macros that capture from an input port or launch to an output port. Sign-off holds
# their clock pins near the mean arrival, so no clock buffer above them is swapped. scan_en is left out
# because it is held low in functional operation, and the resets because each meets only its synchronizer.
proc port_registers {} {
  global scan
  set quiet [concat $scan(enable) $scan(reset_ports)]
  set inputs [lmap port [all_inputs -no_clocks] {expr {[get_full_name $port] in $quiet ? [continue] : $port}}]
  set registers [dict create]
  foreach cell [get_fanout -from $inputs -flat -endpoints_only -only_cells] {
    dict set registers [get_full_name $cell] $cell
  }
  foreach cell [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells] {
    dict set registers [get_full_name $cell] $cell
  }
  return $registers
}

# A hold miss that no data-path swap can take, such as a macro pin behind gates of the slowest flavour whose
# launching flop is already slowed, is taken by the clocks: the last two buffers ahead of the capturing clock
# pin go one flavour faster, and those ahead of the launching one slower. Every register and macro below a
# buffer moves with it, so each must keep setup_cost of setup and twice the margin of hold on the paths that
# the move shortens, and none may be a port register.
proc swap_clock_buffer {buffer direction margin setup_cost port_registers} {
  set master [get_property [get_property $buffer liberty_cell] name]
  set swap [${direction}_flavour $master]
  if {$swap eq ""} {
    return ""
  }
  set sinks [lsort -unique [clock_sinks_below $buffer]]
  foreach below $sinks {
    if {[dict exists $port_registers [get_full_name $below]]} {
      return ""
    }
  }
  foreach below $sinks {
    foreach pin [get_pins -quiet -of_objects $below] {
      if {[get_property $pin is_clock]} continue
      set input [expr {[get_property $pin direction] eq "input"}]
      if {$input == ($direction eq "faster")} {
        set slack [get_property $pin slack_max]
        set limit $setup_cost
      } else {
        set slack [get_property $pin slack_min]
        set limit [expr {2 * $margin}]
      }
      if {$slack ne "" && $slack <= $limit} {
        return ""
      }
    }
  }
  return $swap
}

proc swap_hold_clocks {margin setup_cost slvt_max} {
  count_flavours $slvt_max
  set port_registers [port_registers]
  set swapped 0
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [list [get_cells -of_objects [get_property $path endpoint]] faster]
    set start [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {[llength $start]} {
      lappend ends [list $start slower]
    }
  }
  foreach end [lsort -unique $ends] {
    lassign $end sink direction
    set clock [get_pins -quiet -of_objects $sink -filter "is_clock == 1"]
    if {[llength $clock] != 1} continue
    for {set level 0} {$level < 2} {incr level} {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock] -filter "direction == output"]
      if {[llength $driver] != 1} break
      set buffer [get_cells -of_objects $driver]
      set master [get_property [get_property $buffer liberty_cell] name]
      # a macro's clock gate is passed, so that the buffers ahead of it can move the macro's clock
      if {[regexp {^ICG} $master]} {
        set clock [get_pins -of_objects $buffer -filter "lib_pin_name == CLK"]
        incr level -1
        continue
      }
      if {![regexp {^BUF} $master]} break
      set clock [get_pins -of_objects $buffer -filter "direction == input"]
      set swap [swap_clock_buffer $buffer $direction $margin $setup_cost $port_registers]
      if {$swap eq "" || ![slvt_fits $swap]} continue
      replace_cell $buffer $swap
      incr swapped
    }
  }
  puts "eco: $swapped clock buffers swapped for hold, none above the [dict size $port_registers] port registers"
}

# clock port above a register's clock pin, and the buffers and gates on the way
proc clock_path {clock_pin} {
  set buffers {}
  set pin $clock_pin
  for {set level 0} {$level < 40} {incr level} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      return [list [get_full_name [get_ports -quiet -of_objects $net]] $buffers]
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property [get_property $cell liberty_cell] name]
    if {[regexp {^BUF} $master]} {
      lappend buffers $cell
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    } elseif {[regexp {^ICG} $master]} {
      lappend buffers $cell
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    } else {
      return [list "" $buffers]
    }
  }
  return [list "" $buffers]
}

# Sign-off holds the port registers of each clock within a limit of their mean arrival. Registers behind
# clock gates can come out a subtree's depth after the rest, and the tree's balance only delays. A clock
# buffer or gate above the latest port registers goes one flavour faster, one a round, where no port register
# below it comes within step of the aim's early side and every sink below keeps setup_cost of setup and
# twice the hold margin.
proc repair_port_skew {aims step margin setup_cost slvt_max rounds} {
  count_flavours $slvt_max
  set registers {}
  dict for {name cell} [port_registers] {
    set library_cell [get_property $cell liberty_cell]
    if {$library_cell in {"" NULL} || [regexp {^ICG} [get_property $library_cell name]]} continue
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
    if {[llength $clock_pin] == 1} {
      lappend registers $clock_pin
    }
  }
  set paths [dict create]
  foreach clock_pin $registers {
    lassign [clock_path $clock_pin] clock buffers
    if {[dict exists $aims $clock]} {
      dict set paths $clock_pin [list $clock $buffers]
    }
  }
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    set arrivals [dict create]
    dict for {clock_pin path} $paths {
      dict lappend arrivals [lindex $path 0] [get_property $clock_pin arrival_max_rise]
    }
    set means [dict create]
    dict for {clock values} $arrivals {
      dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set late [dict create]
    set lowest [dict create]
    set buffer_cells [dict create]
    set worst 0.0
    dict for {clock_pin path} $paths {
      lassign $path clock buffers
      set skew [expr {[get_property $clock_pin arrival_max_rise] - [dict get $means $clock]}]
      set aim [dict get $aims $clock]
      set worst [expr {max($worst, $skew - $aim)}]
      foreach buffer $buffers {
        set name [get_full_name $buffer]
        dict set buffer_cells $name $buffer
        if {$skew > $aim} {
          dict incr late $name
        }
        if {![dict exists $lowest $name] || [dict get $lowest $name] > $skew + $aim} {
          dict set lowest $name [expr {$skew + $aim}]
        }
      }
    }
    if {![dict size $late]} break
    set candidates {}
    dict for {name count} $late {
      if {[dict get $lowest $name] > $step} {
        lappend candidates [list $name $count]
      }
    }
    set done 0
    foreach candidate [lsort -integer -decreasing -index 1 $candidates] {
      set buffer [dict get $buffer_cells [lindex $candidate 0]]
      set swap [swap_clock_buffer $buffer faster $margin $setup_cost {}]
      if {$swap eq "" || ![slvt_fits $swap]} continue
      replace_cell $buffer $swap
      incr swapped
      set done 1
      break
    }
    if {!$done} break
  }
  puts [format "eco: %d clock buffers one flavour faster for port skew, %.1f ps over the aim after %d rounds" $swapped $worst $round]
}
