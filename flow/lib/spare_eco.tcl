source $::env(FLOW_DIR)/lib/common.tcl
source $::env(FLOW_DIR)/lib/base_digest.tcl

# A pin is INSTANCE/PIN, with the instance named as the database names it. A driver may also be given as
# net:NAME, for a net that the list made.
proc find_pin {pin} {
  set slash [string last / $pin]
  set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco: no instance for $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin"
  }
  return $iterm
}

proc pin_net {pin} {
  if {[string match net:* $pin]} {
    set net [$::block findNet [string range $pin 4 end]]
    if {$net eq "NULL"} {
      error "eco: no net [string range $pin 4 end]"
    }
    return $net
  }
  set net [[find_pin $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $pin is on no net"
  }
  return $net
}

proc location_um {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $::dbu}]]
}

# A spare is free while its output is open and every input but a clock sits on its group's tie net.
proc spare_free {inst} {
  if {![string match $::spare(prefix)_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm isClocked]} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match $::spare(prefix)_*_low [$net getName]]} {
      return 0
    }
  }
  return 1
}

# the free spare of a kind nearest to a point, for a list that does not name its spare yet
proc nearest_spare {kind x y} {
  set best ""
  set reach 0
  foreach inst [$::block getInsts] {
    if {![regexp "^$::spare(prefix)_.*_${kind}(_\\d+)?\$" [$inst getName]] || ![spare_free $inst]} continue
    lassign [location_um $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $reach} {
      set best $inst
      set reach $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free $kind spare"
  }
  return $best
}

set changed_nets {}
set used_spares {}

proc note_changed {net} {
  if {[lsearch -exact $::changed_nets [$net getName]] < 0} {
    lappend ::changed_nets [$net getName]
  }
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    note_changed $old
    $iterm disconnect
  }
  $iterm connect $net
  note_changed $net
}

# A spare gate takes its inputs from the nets of the named driver pins, drives a new net, and the loads
# move onto that net. Inputs that the list leaves out stay on the group's tie.
proc spare_gate {spare net_name inputs loads} {
  set points [lmap load $loads {location_um [[find_pin $load] getInst]}]
  if {![llength $points]} {
    foreach {pin driver} $inputs {
      if {![string match net:* $driver]} {
        lappend points [location_um [[find_pin $driver] getInst]]
      }
    }
  }
  if {[string match auto:* $spare]} {
    set x [tcl::mathop::/ [tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 0}]] [llength $points]]
    set y [tcl::mathop::/ [tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 1}]] [llength $points]]
    set inst [nearest_spare [string range $spare 5 end] $x $y]
  } else {
    set inst [$::block findInst $spare]
    if {$inst eq "NULL"} {
      error "eco: no spare $spare"
    }
  }
  if {![spare_free $inst]} {
    error "eco: [$inst getName] is not a free spare"
  }
  set tie ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      set tie [$iterm getNet]
      break
    }
  }
  $tie setDoNotTouch 0
  $inst setDoNotTouch 0
  foreach {pin driver} $inputs {
    reconnect [$inst findITerm $pin] [pin_net $driver]
  }
  $tie setDoNotTouch 1

  set net [odb::dbNet_create $::block $net_name]
  $net setSigType SIGNAL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  note_changed $net
  foreach load $loads {
    reconnect [find_pin $load] $net
  }
  lassign [location_um $inst] x y
  puts [format "eco: %s (%s) at %.1f %.1f drives %s, %d loads" [$inst getName] [[$inst getMaster] getName] $x $y \
    $net_name [llength $loads]]
  lappend ::used_spares [$inst getName]
}

# loads that move onto the net of a driver pin
proc move_loads {loads driver} {
  set net [pin_net $driver]
  foreach load $loads {
    reconnect [find_pin $load] $net
  }
  puts "eco: [llength $loads] loads moved to [$net getName]"
}

# Held neighbours that the change's new wires must be routed with, so that the router sees the spacing
# rules between them, lose their wires too.
proc reroute_nets {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name to reroute"
    }
    note_changed $net
  }
  puts "eco: [llength $names] held neighbours routed again"
}

# start: the release's final database, whose base layers must match the digest before anything changes
read_db $stage_in
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
read_kit_libs {slow fast}
set_kit_rc
check_base_digest $::env(BASE_DIGEST) $reports/eco_base_layers.txt
set cells_before [llength [$block getInsts]]

source $::env(ECO_LIST)

# Each changed net loses its wire. The list of changed nets goes with the database to the route stage.
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {[llength [$block getInsts]] != $cells_before} {
  error "eco: the cell count changed"
}
set out [open $::env(CHANGED_NETS) w]
puts $out [join $changed_nets \n]
close $out
puts "eco: [llength $used_spares] spares used, [llength $changed_nets] nets changed"
write_stage
