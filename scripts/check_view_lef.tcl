source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(BLOCK_SETUP)

set lef $::env(CHECK_LEF)
set failed {}

proc result {name faults detail} {
  global failed
  foreach fault [lrange $faults 0 19] {
    puts "  $name: $fault"
  }
  if {[llength $faults] > 20} {
    puts "  $name: and [expr {[llength $faults] - 20}] more"
  }
  if {[llength $faults]} {
    puts "lef: FAIL $name, $detail"
    lappend failed $name
  } else {
    puts "lef: PASS $name, $detail"
  }
}

# read back on the kit's technology alone; any warning fails
read_lef $kit(tech_lef)
if {![file exists $lef]} {
  puts "lef: FAIL read, no file $lef"
  exit 1
}
if {[catch {tee -quiet -variable text [list read_lef $lef]} message]} {
  puts "lef: FAIL read, $message"
  exit 1
}
set warnings [regexp -all -line -inline {^\[(?:WARNING|ERROR) .*$} $text]
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $block]
  if {$found ne "NULL" && $found ne ""} {
    set master $found
  }
}
if {$master eq ""} {
  lappend warnings "no macro $block"
}
result read $warnings "$lef as macro $block"
if {$master eq ""} {
  exit 1
}

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# outline: the frozen core and its margin on every side
lassign $floorplan(frozen_core) core_width core_height
set width [expr {round(($core_width + 2 * $floorplan(margin)) * $dbu)}]
set height [expr {round(($core_height + 2 * $floorplan(margin)) * $dbu)}]
set faults {}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  lappend faults "size [microns [$master getWidth]] x [microns [$master getHeight]] um"
}
if {[$master getType] ne "BLOCK"} {
  lappend faults "class [$master getType]"
}
result size $faults "[microns $width] x [microns $height] um expected"

# signal pins on their edge and its layers
set edge_of {}
foreach edge {south north west east} {
  foreach base $floorplan(pins,$edge) {
    dict set edge_of $base $edge
  }
}
set seen {}
set faults {}
set count 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  incr count
  regsub {\[\d+\]$} $name {} base
  if {![dict exists $edge_of $base]} {
    lappend faults "$name is no documented port"
    continue
  }
  set edge [dict get $edge_of $base]
  dict set seen $base 1
  set layers [dict get $floorplan(pin_layers) $edge]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      switch $edge {
        south { set touches [expr {[$box yMin] == 0}] }
        north { set touches [expr {[$box yMax] == $height}] }
        west { set touches [expr {[$box xMin] == 0}] }
        east { set touches [expr {[$box xMax] == $width}] }
      }
      if {$layer ni $layers} {
        lappend faults "$name on $layer, not on [join $layers { or }]"
      }
      if {!$touches} {
        lappend faults "$name at ([microns [$box xMin]], [microns [$box yMin]]) is off the $edge edge"
      }
    }
  }
  if {!$shapes} {
    lappend faults "$name has no shape"
  }
}
foreach base [dict keys $edge_of] {
  if {![dict exists $seen $base]} {
    lappend faults "$base has no pin"
  }
}
result pins $faults "$count signal pins on their documented edges and layers"

# supply pins
set faults {}
foreach net {VDD VSS} type {POWER GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL" || $mterm eq ""} {
    lappend faults "no pin $net"
    continue
  }
  if {[$mterm getSigType] ne $type} {
    lappend faults "$net is [$mterm getSigType], not $type"
  }
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [[$box getTechLayer] getName]
      if {$layer ne $pdn(pin_layer)} {
        lappend faults "$net has a shape on $layer"
      }
    }
  }
  if {!$shapes} {
    lappend faults "$net has no shape"
  }
}
result supply $faults "VDD and VSS on $pdn(pin_layer) only"

# The keep-out corner holds the chip's own devices, so no pin or obstruction of the block may reach into
# it on the keep-out layers.
set side [expr {round($floorplan(keepout) * $dbu)}]
set region [list [expr {$width - $side}] [expr {$height - $side}] $width $height]
proc inside {box region} {
  lassign $region x1 y1 x2 y2
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}
set faults {}
set obstructions {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr obstructions $layer
  if {$layer in $floorplan(keepout_layers) && [inside $box $region]} {
    lappend faults "obstruction on $layer at ([microns [$box xMin]], [microns [$box yMin]]) to ([microns [$box xMax]], [microns [$box yMax]])"
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$layer in $floorplan(keepout_layers) && [inside $box $region]} {
        lappend faults "pin [$mterm getName] on $layer at ([microns [$box xMin]], [microns [$box yMin]])"
      }
    }
  }
}
set routing [lmap layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  expr {[dict exists $obstructions $layer] ? "$layer [dict get $obstructions $layer]" : "$layer 0"}
}]
result keepout $faults "northeast $floorplan(keepout) um corner free on [lindex $floorplan(keepout_layers) 0] to [lindex $floorplan(keepout_layers) end]; obstructions by layer: [join $routing {, }]"

if {[llength $failed]} {
  puts "lef: FAIL, [join $failed {, }]"
  exit 1
}
puts "lef: PASS, $lef"
