# Hold misses that repair_timing leaves (RSZ-0064) end on a pin whose driving gate also carries a path with
# little setup slack, such as a macro write-data pin behind its merge multiplexer. repair_timing buffers only
# the endpoint's net, which setup forbids. Here delay buffers go further back on the short path, at the last
# pin whose setup slack covers them.
proc hold_fix_pin {path setup_cost margin} {
  set points [lreverse [get_property $path points]]
  foreach point [lrange $points 0 end-1] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input"} continue
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup > $setup_cost + $margin} {
      return $pin
    }
  }
  return ""
}

# A path from an input port takes its delay cell on the port's own net, as near the port as setup allows,
# so that one cell serves every register that the bit fans out to.
proc hold_fix_port_pin {path setup_cost margin} {
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input"} continue
    set setup [get_property $pin slack_max]
    if {$setup ne "" && $setup > $setup_cost + $margin} {
      return $pin
    }
  }
  return ""
}

proc hold_fix_from_port {path} {
  return [llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]
}

# ports and asynchronous pins keep their own budgets
proc hold_fix_endpoint {end} {
  set name [get_full_name $end]
  if {[llength [get_ports -quiet $name]]} {
    return 0
  }
  return [expr {![regexp {/(SETN|RESETN|SN|RN|CLK)$} $name]}]
}

# One delay cell per short path and round, since the cell's delay depends on the pin that it drives.
# setup_cost is the most that one cell adds at the slow corner, with a weak input slew and a macro pin
# as its load. Paths from input ports are held to port_margin.
proc fix_hold_paths {buffer setup_cost margin rounds {port_margin ""}} {
  if {$port_margin eq ""} {
    set port_margin $margin
  }
  set inserted 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {max($margin, $port_margin)}]] {
      set end [get_property $path endpoint]
      set limit [expr {[hold_fix_from_port $path] ? $port_margin : $margin}]
      if {[get_property $path slack] < $limit && [hold_fix_endpoint $end]} {
        lappend ends $end
      }
    }
    if {![llength $ends]} break
    set left 0
    foreach end $ends {
      set path [lindex [find_timing_paths -path_delay min -to $end -endpoint_path_count 1] 0]
      if {[hold_fix_from_port $path]} {
        if {[get_property $path slack] >= $port_margin} continue
        set pin [hold_fix_port_pin $path $setup_cost $margin]
      } else {
        if {[get_property $path slack] >= $margin} continue
        set pin [hold_fix_pin $path $setup_cost $margin]
      }
      if {$pin eq ""} {
        incr left
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set name hold_fix_[incr ::hold_fix_buffers]
      insert_buffer -buffer_cell $buffer -load_pins [list $pin] -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name $name -net_name $name
      incr inserted
    }
    puts "hold_fix: round $round, [llength $ends] endpoints under [format %.1f $margin] ps ([format %.1f $port_margin] ps from ports), $left with no pin to spare"
  }
  puts "hold_fix: $inserted delay buffers"
  return $inserted
}
set ::hold_fix_buffers 0
