source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(BLOCK_SETUP)

read_db $::env(CHECK_DB)
set block_db [ord::get_db_block]
set dbu [expr {double([$block_db getDbUnitsPerMicron])}]
set faults {}

proc fault {message} {
  lappend ::faults $message
}

proc box_um {rect} {
  return [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {expr {$value / $::dbu}}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# no spare in the keep-out, nor in a tag row with its pin channels
set die [box_um [$block_db getDieArea]]
lassign $die - - die_x1 die_y1
set keepout [list [expr {$die_x1 - $floorplan(keepout)}] [expr {$die_y1 - $floorplan(keepout)}] $die_x1 $die_y1]
set rows {}
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {bank\D*?(\d+)} [$inst getName] -> bank]} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[dict exists $rows $bank]} {
      lassign [dict get $rows $bank] rx0 ry0 rx1 ry1
      set x0 [expr {min($x0, $rx0)}]
      set y0 [expr {min($y0, $ry0)}]
      set x1 [expr {max($x1, $rx1)}]
      set y1 [expr {max($y1, $ry1)}]
    }
    dict set rows $bank [list $x0 $y0 $x1 $y1]
  }
}
if {[dict size $rows] != 4} {
  fault "found [dict size $rows] tag rows, not 4"
}

# Spares that a change uses, from its list: each one's output net, inputs and loads. Every other spare must
# still be free.
set used [dict create]
if {[info exists ::env(ECO_LIST)]} {
  proc spare_gate {spare net inputs loads} {
    dict set ::used $spare [list $net $inputs $loads]
  }
  proc move_loads {loads driver} {}
  proc reroute_nets {names} {}
  source $::env(ECO_LIST)
}

proc pin_net_name {pin} {
  if {[string match net:* $pin]} {
    return [string range $pin 4 end]
  }
  set slash [string last / $pin]
  set inst [$::block_db findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return ""
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [[$iterm getNet] getName]
}

proc check_used {inst} {
  set name [$inst getName]
  lassign [dict get $::used $name] net_name inputs loads
  set listed [dict create {*}$inputs]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm isClocked]} continue
    set on [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[$iterm isOutputSignal]} {
      if {$on ne $net_name} {
        fault "$name/$pin drives '$on', not $net_name as listed"
      }
    } elseif {[dict exists $listed $pin]} {
      set want [pin_net_name [dict get $listed $pin]]
      if {$want eq "" || $on ne $want} {
        fault "$name/$pin is on '$on', not on the net of [dict get $listed $pin] as listed"
      }
    } elseif {![string match $::spare(prefix)_*_low $on]} {
      fault "$name/$pin is on '$on', not on its tie as the list leaves it"
    }
  }
  foreach load $loads {
    if {[pin_net_name $load] ne $net_name} {
      fault "$load is not on $net_name as listed"
    }
  }
}

# spares by group, from the instance name spare_REGION_NUMBER_KIND
set expected {}
foreach {kind cell copies} $spare(cells) {
  dict set expected $kind [list $cell $copies]
}
set groups {}
set kinds {}
set free {}
set used_by_region {}
foreach inst [$block_db getInsts] {
  set name [$inst getName]
  if {![string match $spare(prefix)_* $name]} continue
  if {![regexp "^$spare(prefix)_(\[a-z0-9_\]+?)_(\\d+)_(\[a-z0-9\]+)(?:_\\d+)?\$" $name -> region number kind]} {
    fault "$name does not parse as $spare(prefix)_REGION_NUMBER_KIND"
    continue
  }
  set master [[$inst getMaster] getName]
  dict lappend groups ${region}_$number [list $kind $inst]
  dict incr kinds [list $region $kind]

  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    fault "$name is not placed"
  }
  set box [box_um [$inst getBBox]]
  if {[overlaps $box $keepout]} {
    fault "$name lies in the keep-out"
  }
  dict for {bank row} $rows {
    if {[overlaps $box $row]} {
      fault "$name lies in bank $bank's tag row"
    }
  }
  if {$kind eq "tie"} {
    dict incr free [list $region $kind]
    if {$master ne $spare(tie)} {
      fault "$name is a $master, not a $spare(tie)"
    }
    continue
  }
  if {![dict exists $expected $kind]} {
    fault "$name is of no spare kind"
    continue
  }
  if {$master ne [lindex [dict get $expected $kind] 0]} {
    fault "$name is a $master, not a [lindex [dict get $expected $kind] 0]"
  }

  # a used spare as listed; any other with its output open, data inputs on the group's tie and the flop's
  # clock on the core clock
  if {[dict exists $used $name]} {
    check_used $inst
    dict lappend used_by_region $region "$name $kind"
    continue
  }
  dict incr free [list $region $kind]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} {
      if {$net eq "NULL"} {
        fault "$name/$pin has no supply"
      }
    } elseif {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        fault "$name/$pin drives [$net getName]"
      }
    } elseif {$net eq "NULL"} {
      fault "$name/$pin is open"
    } elseif {[$iterm isClocked]} {
      if {[string match $spare(prefix)_* [$net getName]] || ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        fault "$name/$pin is not on a clock net"
      }
    } else {
      set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}]
      if {[llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] getName] ne $spare(tie)} {
        fault "$name/$pin is not held by a tie cell"
      }
    }
  }
}
if {![dict size $groups]} {
  fault "the layout has no spare cells"
}
foreach name [dict keys $used] {
  if {[$block_db findInst $name] eq "NULL"} {
    fault "$name is listed as used but is not in the layout"
  }
}

# every group complete
dict for {group members} $groups {
  set found {}
  foreach member $members {
    dict incr found [lindex $member 0]
  }
  dict for {kind entry} $expected {
    set copies [lindex $entry 1]
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$have != $copies} {
      fault "group $group has $have of $copies $kind"
    }
  }
  if {![dict exists $found tie]} {
    fault "group $group has no tie cell"
  }
}

# spares used, then those left free, by region and kind
dict for {region members} $used_by_region {
  foreach member $members {
    puts "used: $region [lindex $member 1] [lindex $member 0]"
  }
}
set regions [lsort -unique [lmap key [dict keys $kinds] {lindex $key 0}]]
set columns [concat tie [dict keys $expected]]
puts [format "%-14s %6s %s" region groups [join [lmap kind $columns {format %6s $kind}] ""]]
set total 0
foreach region $regions {
  set count [llength [lsearch -all -regexp [dict keys $groups] "^${region}_\\d+\$"]]
  set line [format "%-14s %6d " $region $count]
  foreach kind $columns {
    set cells [expr {[dict exists $free [list $region $kind]] ? [dict get $free [list $region $kind]] : 0}]
    append line [format %6d $cells]
    incr total $cells
  }
  puts $line
}
set placed 0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *DECAP* [$master getName]]} continue
  incr placed
}
set used_count [llength [concat {*}[dict values $used_by_region]]]
puts [format "spares: %d groups, %d cells, %.2f%% of %d placed cells; %d used, %d left free" [dict size $groups] \
  [expr {$total + $used_count}] [expr {100.0 * ($total + $used_count) / max($placed, 1)}] $placed $used_count $total]

foreach message $faults {
  puts "spares: $message"
}
if {[llength $faults]} {
  puts "spares: FAIL, [llength $faults] faults"
  exit 1
}
puts "spares: PASS"
