set block_db [ord::get_db_block]
set dbu [expr {double([$block_db getDbUnitsPerMicron])}]

proc box_um {rect} {
  return [lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {expr {$value / $::dbu}}]
}

proc grow {box by} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]]
}

# cell area: the core less the macros, each bank's tag row with its pin channels, and the keep-out
set core [grow [box_um [$block_db getCoreArea]] -$spare(clearance)]
set blocked {}
set rows {}
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [box_um [$inst getBBox]]
  lappend blocked [grow $box $spare(clearance)]
  if {[$master getName] eq "fakeram_256x128" && [regexp {bank\D*?(\d+)} [$inst getName] -> bank]} {
    dict lappend rows $bank $box
  }
}
set mouths {}
dict for {bank boxes} $rows {
  set boxes [lsort -real -index 0 $boxes]
  set x0 [lindex $boxes 0 0]
  set x1 [lindex $boxes end 2]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  lappend blocked [grow [list $x0 $y0 $x1 $y1] $spare(clearance)]

  # the band lies above the south row and below the north rows
  set band_edge [expr {$y0 < [lindex $core 1] + 1.0 ? $y1 : $y0}]
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    if {[lindex $right 0] - [lindex $left 2] > 1.0} {
      lappend mouths bank${bank}_channel [list [expr {([lindex $left 2] + [lindex $right 0]) / 2}] $band_edge]
    }
  }
}
set die [box_um [$block_db getDieArea]]
lassign $die - - die_x1 die_y1
lappend blocked [grow [list [expr {$die_x1 - $floorplan(keepout)}] [expr {$die_y1 - $floorplan(keepout)}] $die_x1 $die_y1] \
  $spare(clearance)]

# Groups stay apart, so that a fix finds a full group near any point.
set centres {}
set spacing [expr {$spare(pitch) / 3}]

proc free {x y} {
  global core blocked centres spacing
  lassign $core x0 y0 x1 y1
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    return 0
  }
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  foreach centre $centres {
    if {hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) < $spacing} {
      return 0
    }
  }
  return 1
}

proc nearest_free {x y} {
  for {set reach 0} {$reach <= 60} {incr reach} {
    set best {}
    for {set step -$reach} {$step <= $reach} {incr step} {
      foreach {dx dy} [list $step -$reach $step $reach -$reach $step $reach $step] {
        set px [expr {$x + $dx}]
        set py [expr {$y + $dy}]
        if {[free $px $py] && ($best eq "" || hypot($dx, $dy) < [lindex $best 2])} {
          set best [list $px $py [expr {hypot($dx, $dy)}]]
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 0 1]
    }
  }
  error "no free place for a spare group near $x $y"
}

# sites: the control logic first, then the channel mouths, then the grid
set sites {}
foreach {region pattern count} $spare(regions) {
  set xs {}
  set ys {}
  foreach inst [$block_db getInsts] {
    if {![[$inst getMaster] isSequential] || ![regexp $pattern [$inst getName]]} continue
    set box [box_um [$inst getBBox]]
    lappend xs [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    lappend ys [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
  }
  if {[llength $xs] < 2} {
    error "spare region $region: no registers match $pattern"
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set last [expr {[llength $xs] - 1}]
  lassign [list [lindex $xs [expr {$last / 5}]] [lindex $xs [expr {4 * $last / 5}]]] x0 x1
  lassign [list [lindex $ys [expr {$last / 5}]] [lindex $ys [expr {4 * $last / 5}]]] y0 y1
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {($index + 0.5) / $count}]
    if {$x1 - $x0 >= $y1 - $y0} {
      set point [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {($y0 + $y1) / 2}]]
    } else {
      set point [list [expr {($x0 + $x1) / 2}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    }
    set point [nearest_free {*}$point]
    lappend centres $point
    lappend sites $region $point
  }
}
foreach {region point} $mouths {
  set point [nearest_free {*}$point]
  lappend centres $point
  lappend sites $region $point
}
lassign $core x0 y0 x1 y1
for {set y [expr {$y0 + $spare(pitch) / 2}]} {$y < $y1} {set y [expr {$y + $spare(pitch)}]} {
  for {set x [expr {$x0 + $spare(pitch) / 2}]} {$x < $x1} {set x [expr {$x + $spare(pitch)}]} {
    if {[free $x $y]} {
      lappend centres [list $x $y]
      lappend sites grid [list $x $y]
    }
  }
}

# Each group has its own tie cell, which holds every input low, and every output is left open. The flop's
# clock pin joins the core clock, so that the tree gives it a leaf and the timer sees a clocked register.
# Detailed placement puts the cells on legal sites around the group's centre.
set db [ord::get_db]
set clock_net [[$block_db findBTerm $spare(clock)] getNet]
set tie_master [$db findMaster $spare(tie)]
set row_height [expr {[[[lindex [$block_db getRows] 0] getSite] getHeight] / $dbu}]
set numbers {}
set count 0
set held {}
foreach {region point} $sites {
  dict incr numbers $region
  set number [dict get $numbers $region]
  set group $spare(prefix)_${region}_$number
  lassign $point x y
  set net [odb::dbNet_create $block_db ${group}_low]
  $net setSigType SIGNAL
  set tie [odb::dbInst_create $block_db $tie_master ${group}_tie]
  [$tie findITerm L] connect $net
  set members [list $tie]
  foreach {kind cell copies} $spare(cells) {
    set master [$db findMaster $cell]
    for {set copy 1} {$copy <= $copies} {incr copy} {
      set inst [odb::dbInst_create $block_db $master ${group}_$kind[expr {$copies > 1 ? "_$copy" : ""}]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isClocked]} {
          $iterm connect $clock_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      lappend members $inst
    }
  }
  set slot 0
  foreach inst $members {
    set column [expr {$slot % 5 - 2}]
    set line [expr {$slot / 5 - 1}]
    $inst setLocation [expr {round(($x + 1.3 * $column) * $dbu)}] [expr {round(($y + $row_height * $line) * $dbu)}]
    $inst setPlacementStatus PLACED
    incr slot
  }
  lappend held $net {*}$members
  incr count [llength $members]
}

# Supplies are joined first, because a cell that is not to be touched takes no new connection. The tree
# builder stops at such a flip-flop, so only the gates, ties and tie nets are held.
global_connect
foreach object $held {
  if {[string match *dbInst* $object] && [[$object getMaster] isSequential]} continue
  $object setDoNotTouch 1
}
puts "place: spares [expr {[llength $sites] / 2}] groups, $count cells: [join [lmap {region number} $numbers {string cat $region " " $number}] {, }]"
