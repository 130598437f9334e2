# the buffer that drives an output port
proc port_driver {term} {
  foreach iterm [[$term getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "output port [$term getName] has no driving cell"
}

proc output_terms {} {
  set terms {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getIoType] eq "OUTPUT" && [$term getSigType] eq "SIGNAL"} {
      lappend terms $term
    }
  }
  return $terms
}

proc driver_distance {term} {
  lassign [$term getFirstPinLocation] found x y
  set box [[port_driver $term] getBBox]
  set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
  set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
  return [expr {($dx + $dy) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Each output port's buffer goes to the row site nearest its pin, and the port net is held, so that no
# repair buffers it again. The timing models hold a port net's wire as pin capacitance, so a driver away
# from its pin puts the chip's load at the wrong point of the driver's delay table.
proc place_port_buffers {} {
  set block [ord::get_db_block]
  set rows [lmap row [$block getRows] {$row getBBox}]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set terms [output_terms]
  foreach term $terms {
    set inst [port_driver $term]
    set master [$inst getMaster]
    if {![regexp {^BUF} [$master getName]]} {
      error "output port [$term getName] is driven by [$inst getName] ([$master getName]), not a buffer"
    }
    lassign [$term getFirstPinLocation] found pin_x pin_y
    set width [$master getWidth]
    set height [$master getHeight]
    set best ""
    foreach box $rows {
      if {[$box xMax] - [$box xMin] < $width} continue
      set x [expr {min(max($pin_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
      set x [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}]
      set y [$box yMin]
      set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y + $height / 2 - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
    $inst setLocation {*}[lrange $best 1 2]
    $inst setPlacementStatus PLACED
    [$term getNet] setDoNotTouch 1
  }
  puts "port_buffers: [llength $terms] output port buffers placed at their pins"
}

# every output port driven from within reach of its pin (um)
proc check_port_buffers {reach} {
  set worst 0.0
  set worst_port none
  set far {}
  foreach term [output_terms] {
    set distance [driver_distance $term]
    if {$distance > $worst} {
      set worst $distance
      set worst_port [$term getName]
    }
    if {$distance > $reach} {
      lappend far [format "%s %.1f um" [$term getName] $distance]
    }
  }
  puts [format "port_buffers: farthest output port driver %.1f um from its pin (%s)" $worst $worst_port]
  if {[llength $far]} {
    error "[llength $far] output ports driven from farther than $reach um: [join $far {, }]"
  }
}
