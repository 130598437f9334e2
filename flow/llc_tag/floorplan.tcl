set block_db [ord::get_db_block]
set dbu [$block_db getDbUnitsPerMicron]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# macros by bank, from the instance path
set tags {}
set repls {}
foreach inst [$block_db getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $kit(macros)} continue
  set name [$inst getName]
  if {![regexp -nocase -indices {bank\D*?(\d+)} $name -> bank_at]} {
    error "no bank index in the path of $name"
  }
  set bank [string range $name {*}$bank_at]
  set index [lindex [regexp -all -inline {\d+} [string range $name [lindex $bank_at 1]+1 end]] end]
  if {$master eq "fakeram_256x64"} {
    dict lappend repls $bank $inst
  } else {
    dict lappend tags $bank [list [expr {$index eq "" ? -1 : $index}] $name $inst]
  }
}
foreach bank {0 1 2 3} {
  if {![dict exists $tags $bank] || [llength [dict get $tags $bank]] != 4} {
    error "bank $bank does not have four tag macros"
  }
  if {![dict exists $repls $bank] || [llength [dict get $repls $bank]] != 1} {
    error "bank $bank does not have one replacement macro"
  }
  dict set tags $bank [lmap entry [lsort -integer -index 0 [lsort -index 1 [dict get $tags $bank]]] {lindex $entry 2}]
}

# outline from the synthesized cells and the macros
set macro_area 0.0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $kit(site)]
  if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_area [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
set core_width [expr {round([dbu [expr {sqrt($core_area / $floorplan(aspect))}]] / double($site_width)) * $site_width}]
set core_height [expr {round($core_width * $floorplan(aspect) / $row_height) * $row_height}]

# The outline was fixed at RTL freeze. A netlist that would give another outline is reported, not followed.
lassign [lmap value $floorplan(frozen_core) {dbu $value}] frozen_width frozen_height
if {$frozen_width != $core_width || $frozen_height != $core_height} {
  puts [format "floorplan: the synthesized cells would give a core of %.3f x %.3f um, the frozen outline is kept" \
    [microns $core_width] [microns $core_height]]
}
set core_width $frozen_width
set core_height $frozen_height
set margin [expr {round([dbu $floorplan(margin)] / double($row_height)) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $kit(site) \
  -die_area [lmap value [list 0 0 $die_width $die_height] {microns $value}] \
  -core_area [lmap value [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] {microns $value}]
source $kit(dir)/openRoad/make_tracks.tcl

# The macro pins are 24 nm squares on M4. Unless a pin's centre lies on an M4 track the router finds no
# planar access to it, only vias to M5, and gives up on dense pin columns (DRT-0255). This returns the
# smallest shift in y, keeping the macro inside the core, that puts the pins on the tracks.
proc pin_track_shift {inst core} {
  global block_db
  set layer [[[ord::get_db] getTech] findLayer $::floorplan(macro_pin_layer)]
  set tracks [[$block_db findTrackGrid $layer] getGridY]
  set pin_y ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set up [expr {([lindex $tracks 0] - $pin_y) % $pitch}]
  set box [$inst getBBox]
  set shifts [lsort -command {apply {{a b} {expr {abs($a) - abs($b)}}}} [list $up [expr {$up - $pitch}]]]
  foreach shift $shifts {
    if {[$box yMin] + $shift >= [$core yMin] && [$box yMax] + $shift <= [$core yMax]} {
      return $shift
    }
  }
  error "no track-aligned position for [$inst getName]"
}

# tag rows
# Banks 0 and 1 stand on the south edge and banks 2 and 3 hang from the north edge. Each bank is two pairs of
# macros that face each other across a pin channel, and the pairs meet back to back. The width that the channels
# leave over goes between the two banks of a row.
set tag_master [[lindex [dict get $tags 0] 0] getMaster]
set macro_width [$tag_master getWidth]
set macro_height [$tag_master getHeight]
set channel [expr {int(($core_width - 8 * $macro_width) / 4.0 - [dbu $floorplan(channel_margin)]) / $site_width * $site_width}]
set bank_gap [expr {$core_width - 8 * $macro_width - 4 * $channel}]
set pair_pitch [expr {2 * $macro_width + $channel}]
set core_x $margin
set core_y $margin
set core_top [expr {$margin + $core_height}]
foreach bank {0 1 2 3} {
  set bank_x [expr {$core_x + ($bank % 2) * (2 * $pair_pitch + $bank_gap)}]
  set bank_left($bank) $bank_x
  if {$bank < 2} {
    set y $core_y
    set orients {MY R0}
  } else {
    set y [expr {$core_top - $macro_height - ($bank == 3 ? [dbu $floorplan(bank3_drop)] : 0)}]
    set orients {R180 MX}
  }
  foreach inst [dict get $tags $bank] position {0 1 2 3} {
    set x [expr {$bank_x + ($position / 2) * $pair_pitch + ($position % 2) * ($macro_width + $channel)}]
    $inst setOrient [lindex $orients [expr {$position % 2}]]
    $inst setLocation $x $y
  }
  set shift [pin_track_shift [lindex [dict get $tags $bank] 0] [$block_db getCoreArea]]
  set y [expr {$y + $shift}]
  foreach inst [dict get $tags $bank] {
    $inst setLocation [lindex [$inst getLocation] 0] $y
    $inst setPlacementStatus FIRM
  }
  set bank_y($bank) $y
}

# replacement macros
# Each stands beside its bank over the back-to-back joint in the middle of the bank. Bank 3's goes to the
# west end of its bank instead, because the lowered row leaves too little height above bank 1's.
# A replacement macro's first read-data pin lies 48 nm from its edge on the row side, and M4 keeps 72 nm
# from the tag macro's wide obstruction, so with the macros abutted in run r10 the router left one spacing
# violation at that pin in every bank. The two stand two M4 tracks apart.
set repl_master [[dict get $repls 0] getMaster]
set repl_width [$repl_master getWidth]
set repl_height [$repl_master getHeight]
foreach bank {0 1 2 3} orient {MY R0 R180 MX} {
  set x [expr {$bank_left($bank) + $pair_pitch - $repl_width / 2}]
  if {$bank == 3} {
    set x $bank_left($bank)
  }
  set gap [dbu $floorplan(repl_gap)]
  set y [expr {$bank < 2 ? $bank_y($bank) + $macro_height + $gap : $bank_y($bank) - $repl_height - $gap}]
  set inst [dict get $repls $bank]
  $inst setOrient $orient
  $inst setLocation $x $y
  set shift [pin_track_shift $inst [$block_db getCoreArea]]
  if {$shift != 0} {
    error "[$inst getName] pins are off the M4 tracks by $shift dbu"
  }
  $inst setPlacementStatus FIRM
}

# corner keep-out
set die_box [$block_db getDieArea]
set keepout [list [expr {[$die_box xMax] - [dbu $floorplan(keepout)]}] [expr {[$die_box yMax] - [dbu $floorplan(keepout)]}] \
  [$die_box xMax] [$die_box yMax]]
create_blockage -region [lmap value $keepout {microns $value}]
foreach layer $floorplan(keepout_layers) {
  create_obstruction -region [lmap value $keepout {microns $value}] -layer $layer
}

# Rows that run into the keep-out are shortened here, because tapcell cuts rows only at macros.
set halo [dbu $floorplan(halo)]
foreach row [$block_db getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout 1] || [$box xMax] <= [lindex $keepout 0] - $halo} continue
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {([lindex $keepout 0] - $halo - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block_db $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}

# pins
suppress_message PPL 70
proc edge_terms {groups} {
  global block_db
  set names {}
  foreach group $groups {
    if {[$block_db findBTerm $group] ne "NULL"} {
      lappend names $group
      continue
    }
    set bits {}
    foreach term [$block_db getBTerms] {
      if {[regexp {^(.*)\[(\d+)\]$} [$term getName] -> base bit] && $base eq $group} {
        lappend bits [list $bit [$term getName]]
      }
    }
    if {![llength $bits]} {
      error "no port $group"
    }
    lappend names {*}[lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
  }
  return $names
}

proc place_edge {side center} {
  global floorplan block_db
  set names [edge_terms $floorplan(pins,$side)]
  set layers [dict get $floorplan(pin_layers) $side]
  set pitch [dbu $floorplan(pin_pitch)]
  set start [expr {$center - ([llength $names] - 1) * $pitch / 2}]
  set die [$block_db getDieArea]
  set tech [[ord::get_db] getTech]
  foreach name $names index [lsearch -all $names *] {
    set layer [lindex $layers [expr {$index % 2}]]
    set width [microns [[$tech findLayer $layer] getWidth]]
    set along [expr {$start + $index * $pitch}]
    switch $side {
      south { set location [list $along [$die yMin]] }
      north { set location [list $along [$die yMax]] }
      west { set location [list [$die xMin] $along] }
      east { set location [list [$die xMax] $along] }
    }
    set size [expr {$side in {south north} ? [list $width $floorplan(pin_length)] : [list $floorplan(pin_length) $width]}]
    place_pin -pin_name $name -layer $layer -location [lmap value $location {microns $value}] -pin_size $size \
      -force_to_die_boundary
  }
}

set south_top [expr {$core_y + $macro_height}]
place_edge south [expr {$bank_left(1) - $bank_gap / 2}]
place_edge north [expr {$bank_left(3) - $bank_gap / 2}]
place_edge west [expr {($south_top + $bank_y(2)) / 2}]
place_edge east [expr {($south_top + $bank_y(3)) / 2}]

set unplaced [lmap term [$block_db getBTerms] {expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]}}]
if {[llength $unplaced]} {
  error "ports on no edge: $unplaced"
}

# figures for the floorplan check
foreach {name value} [list cell_area $cell_area macro_area $macro_area channel [microns $channel] bank_gap [microns $bank_gap]] {
  odb::dbDoubleProperty_create $block_db floorplan_$name $value
}
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, channels %.3f um, bank gap %.3f um" \
  [microns $core_width] [microns $core_height] [microns $die_width] [microns $die_height] [microns $channel] [microns $bank_gap]]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, utilization %.2f%%" $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ([microns $core_width] * [microns $core_height])}]]
