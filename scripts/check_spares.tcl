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

# spares by group, from the instance name spare_REGION_NUMBER_KIND
set expected {}
foreach {kind cell copies} $spare(cells) {
  dict set expected $kind [list $cell $copies]
}
set groups {}
set kinds {}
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

  # outputs open, data inputs on the group's tie, the flop's clock on the core clock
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

# table by region and kind
set regions [lsort -unique [lmap key [dict keys $kinds] {lindex $key 0}]]
set columns [concat tie [dict keys $expected]]
puts [format "%-14s %6s %s" region groups [join [lmap kind $columns {format %6s $kind}] ""]]
set total 0
foreach region $regions {
  set count [llength [lsearch -all -regexp [dict keys $groups] "^${region}_\\d+\$"]]
  set line [format "%-14s %6d " $region $count]
  foreach kind $columns {
    set cells [expr {[dict exists $kinds [list $region $kind]] ? [dict get $kinds [list $region $kind]] : 0}]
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
puts [format "spares: %d groups, %d cells, %.2f%% of %d placed cells" [dict size $groups] $total \
  [expr {100.0 * $total / max($placed, 1)}] $placed]

foreach message $faults {
  puts "spares: $message"
}
if {[llength $faults]} {
  puts "spares: FAIL, [llength $faults] faults"
  exit 1
}
puts "spares: PASS"
