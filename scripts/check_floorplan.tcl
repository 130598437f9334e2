source [file dirname [info script]]/../flow/lib/kit.tcl
source [file dirname [info script]]/../flow/llc_tag/setup.tcl

read_db $::env(CHECK_DB)
set block_db [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block_db getDbUnitsPerMicron]
set tolerance [expr {round(0.1 * $dbu)}]
set failed {}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc result {name faults detail} {
  global failed
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] {
      puts "  $name: $fault"
    }
    if {[llength $faults] > 20} {
      puts "  $name: and [expr {[llength $faults] - 20}] more"
    }
    puts "FAIL: $name, $detail"
    lappend failed $name
  } else {
    puts "PASS: $name, $detail"
  }
}

proc bank_of {name} {
  if {[regexp -nocase {bank\D*?(\d+)} $name -> bank]} {
    return $bank
  }
  return ""
}

proc overlaps {box region} {
  lassign $region x1 y1 x2 y2
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# the routed segments of a net, as {layer x1 y1 x2 y2}, vias on both of their layers
proc wire_segments {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set layer ""
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      set from [expr {[llength $last] ? $last : $point}]
      lappend segments [list [$layer getName] \
        [tcl::mathfunc::min [lindex $from 0] [lindex $point 0]] [tcl::mathfunc::min [lindex $from 1] [lindex $point 1]] \
        [tcl::mathfunc::max [lindex $from 0] [lindex $point 0]] [tcl::mathfunc::max [lindex $from 1] [lindex $point 1]]]
      set last $point
    } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [$via getBottomLayer]
      set top [$via getTopLayer]
      foreach end [list $bottom $top] {
        lappend segments [list [$end getName] {*}$last {*}$last]
      }
      set layer [expr {[$layer getName] eq [$bottom getName] ? $top : $bottom}]
    }
  }
  return $segments
}

set core [$block_db getCoreArea]
set die [$block_db getDieArea]
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
set core_height [microns [expr {[$core yMax] - [$core yMin]}]]
set macros [lmap inst [$block_db getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

# utilization at the floorplan
set faults {}
set figures {}
foreach name {cell_area macro_area} {
  set property [odb::dbDoubleProperty_find $block_db floorplan_$name]
  if {$property eq "NULL"} {
    lappend faults "the database has no floorplan_$name"
  } else {
    dict set figures $name [$property getValue]
  }
}
set utilization 0.0
if {![llength $faults]} {
  set utilization [expr {([dict get $figures cell_area] + [dict get $figures macro_area]) / ($core_width * $core_height)}]
  if {abs($utilization - $floorplan(utilization)) > 0.005} {
    lappend faults [format "%.2f%% against %.2f%%" [expr {100 * $utilization}] [expr {100 * $floorplan(utilization)}]]
  }
}
set placed_area 0.0
foreach inst [$block_db getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_WELLTAP BLOCK} || [$master isBlock]} {
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
result utilization $faults [format "%.2f%% at the floorplan, %.2f%% placed, core %.3f x %.3f um" [expr {100 * $utilization}] \
  [expr {100 * $placed_area / ($core_width * $core_height)}] $core_width $core_height]

# aspect
set aspect [expr {$core_height / $core_width}]
set faults {}
if {abs($aspect - $floorplan(aspect)) > 0.01 * $floorplan(aspect)} {
  lappend faults [format "%.4f against %.2f" $aspect $floorplan(aspect)]
}
result aspect $faults [format "height over width %.4f" $aspect]

# corner keep-out
set size [expr {round($floorplan(keepout) * $dbu)}]
set keepout [list [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]]
set faults {}
foreach inst [$block_db getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $keepout]} {
    lappend faults "instance [$inst getName]"
  }
}
foreach term [$block_db getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[overlaps $box $keepout] && [[$box getTechLayer] getName] in $floorplan(keepout_layers)} {
        lappend faults "pin [$term getName]"
      }
    }
  }
}
foreach net [$block_db getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlaps $box $keepout]} continue
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer in $floorplan(keepout_layers)} {
        lappend faults "[$net getName] strap on $layer"
      }
    }
  }
  # the wire's bounding box comes back as an optional that Tcl cannot read, so every wire is decoded
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach segment [wire_segments $wire] {
      lassign $segment layer x1 y1 x2 y2
      if {$layer in $floorplan(keepout_layers) && $x1 <= [lindex $keepout 2] && $x2 >= [lindex $keepout 0] && $y1 <= [lindex $keepout 3] && $y2 >= [lindex $keepout 1]} {
        lappend faults "[$net getName] wire on $layer"
        break
      }
    }
  }
}
set covered 0
foreach blockage [$block_db getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
    set covered 1
  }
}
if {!$covered} {
  lappend faults "no placement blockage covers it"
}
set blocked {}
foreach obstruction [$block_db getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1] && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
foreach layer $floorplan(keepout_layers) {
  if {$layer ni $blocked} {
    lappend faults "no routing blockage on $layer"
  }
}
result keepout $faults [format "%.0f x %.0f um at the northeast corner, blocked on %s" $floorplan(keepout) $floorplan(keepout) \
  [join $floorplan(keepout_layers) ,]]

# pin sides, layers and order
set faults {}
set sides {}
foreach side {south north west east} {
  foreach group $floorplan(pins,$side) {
    dict set sides $group $side
  }
}
set placed {}
foreach term [$block_db getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  if {![regexp {^(.*)\[(\d+)\]$} $name -> group bit]} {
    set group $name
    set bit 0
  }
  if {![dict exists $sides $group]} {
    lappend faults "$name belongs to no edge"
    continue
  }
  set side [dict get $sides $group]
  set pins [$term getBPins]
  if {[llength $pins] != 1} {
    lappend faults "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni [dict get $floorplan(pin_layers) $side]} {
    lappend faults "$name is on $layer"
  }
  switch $side {
    south { set on [expr {[$box yMin] == [$die yMin]}]; set position [expr {([$box xMin] + [$box xMax]) / 2}] }
    north { set on [expr {[$box yMax] == [$die yMax]}]; set position [expr {([$box xMin] + [$box xMax]) / 2}] }
    west { set on [expr {[$box xMin] == [$die xMin]}]; set position [expr {([$box yMin] + [$box yMax]) / 2}] }
    east { set on [expr {[$box xMax] == [$die xMax]}]; set position [expr {([$box yMin] + [$box yMax]) / 2}] }
  }
  if {!$on} {
    lappend faults "$name is off the $side edge"
  }
  dict lappend placed $side [list [lsearch -exact $floorplan(pins,$side) $group] $bit $name $position]
}
dict for {side pins} $placed {
  set previous {}
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $pins]]
  foreach pin $ordered {
    lassign $pin rank bit name position
    if {[llength $previous] && $position <= [lindex $previous 1]} {
      lappend faults "$name is out of order after [lindex $previous 0]"
    }
    set previous [list $name $position]
  }
}
# the data-array pins centre on the gap between banks 2 and 3
set north [lmap pin [dict get $placed north] {lindex $pin 3}]
set centre [expr {([tcl::mathfunc::min {*}$north] + [tcl::mathfunc::max {*}$north]) / 2}]
set bank2 [tcl::mathfunc::max {*}[lmap inst $macros {expr {[bank_of [$inst getName]] eq "2" ? [[$inst getBBox] xMax] : [continue]}}]]
set bank3 [tcl::mathfunc::min {*}[lmap inst $macros {expr {[bank_of [$inst getName]] eq "3" ? [[$inst getBBox] xMin] : [continue]}}]]
if {abs($centre - ($bank2 + $bank3) / 2) > $dbu} {
  lappend faults [format "the north pins centre at %.3f um, the banks 2 and 3 meet at %.3f um" [microns $centre] [microns [expr {($bank2 + $bank3) / 2}]]]
}
result pins $faults "[llength [concat {*}[dict values $placed]]] signal pins on their edges and layers, in order"

# macros by bank, rows and orientations
set faults {}
set banks {}
foreach inst $macros {
  set bank [bank_of [$inst getName]]
  if {$bank eq ""} {
    lappend faults "[$inst getName] has no bank index"
    continue
  }
  dict lappend banks $bank $inst
}
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} break
    set edge [$other getBBox]
    if {[overlaps $box [list [$edge xMin] [$edge yMin] [$edge xMax] [$edge yMax]]]} {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
}
set row_x {}
dict for {bank insts} $banks {
  set tags [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst $insts {expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? $inst : [continue]}}]]
  set repls [lmap inst $insts {expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? $inst : [continue]}}]
  if {[llength $tags] != 4 || [llength $repls] != 1} {
    lappend faults "bank $bank has [llength $tags] tag and [llength $repls] replacement macros"
    continue
  }
  set orients [expr {$bank < 2 ? {MY R0 MY R0} : {R180 MX R180 MX}}]
  foreach inst $tags orient $orients {
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      lappend faults "[$inst getName] is [$inst getOrient], not $orient"
    }
    if {$bank < 2} {
      set edge [$core yMin]
      set y [$box yMin]
    } else {
      set edge [expr {[$core yMax] - ($bank == 3 ? round($floorplan(bank3_drop) * $dbu) : 0)}]
      set y [$box yMax]
    }
    if {abs($y - $edge) > $tolerance} {
      lappend faults [format "%s row edge at %.3f um, not %.3f" [$inst getName] [microns $y] [microns $edge]]
    }
    dict lappend row_x [expr {$bank < 2 ? "south" : "north"}] [$box xMin] [$box xMax]
  }
  set repl [lindex $repls 0]
  set box [$repl getBBox]
  set row_top [[lindex $tags 0] getBBox]
  set gap [expr {$bank < 2 ? [$box yMin] - [$row_top yMax] : [$row_top yMin] - [$box yMax]}]
  if {abs($gap - round($floorplan(repl_gap) * $dbu)) > $tolerance / 10 || [$box xMax] <= [[[lindex $tags 0] getBBox] xMin] || [$box xMin] >= [[[lindex $tags 3] getBBox] xMax]} {
    lappend faults "[$repl getName] is not [format %.3f $floorplan(repl_gap)] um from its bank's row"
  }
  set orient [lindex {MY R0 R180 MX} $bank]
  if {[$repl getOrient] ne $orient} {
    lappend faults "[$repl getName] is [$repl getOrient], not $orient"
  }
}
dict for {row edges} $row_x {
  set edges [lsort -integer $edges]
  if {abs([lindex $edges 0] - [$core xMin]) > $tolerance || abs([lindex $edges end] - [$core xMax]) > $tolerance} {
    lappend faults "the $row row does not reach both core edges"
  }
}
result macros $faults "[llength $macros] macros, rows flush, pins of each pair facing, bank 3 lowered by $floorplan(bank3_drop) um"

# routing layers
set faults {}
set top [$tech findLayer $route(max_layer)]
set clock_top [$tech findLayer $route(max_clock_layer)]
if {$route(max_layer) ne "M7" || [$clock_top getRoutingLevel] > [$top getRoutingLevel]} {
  lappend faults "the flow routes up to $route(max_layer) and clocks to $route(max_clock_layer)"
}
foreach term [$block_db getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$term getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne $pdn(pin_layer)} {
          lappend faults "supply pin [$term getName] on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > [$top getRoutingLevel]} {
        lappend faults "pin [$term getName] on [$layer getName]"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {![llength [[$block_db findBTerm $net] getBPins]]} {
    lappend faults "$net has no pins"
  }
}
foreach net [$block_db getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach segment [wire_segments $wire] {
    if {[[$tech findLayer [lindex $segment 0]] getRoutingLevel] > [$top getRoutingLevel]} {
      lappend faults "[$net getName] routed on [lindex $segment 0]"
      break
    }
  }
}
result layers $faults "signals up to $route(max_layer), supply pins on $pdn(pin_layer)"

# scan flops
set faults {}
set plain 0
set scan_flops 0
set unstitched 0
set spare_flops 0
foreach inst [$block_db getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $spare(prefix)_* [$inst getName]]} {
    incr spare_flops [regexp {^(SDF|DFF)} $master]
  } elseif {[regexp {^SDF} $master]} {
    incr scan_flops
    if {[[$inst findITerm SE] getNet] eq "NULL"} {
      lappend faults "[$inst getName] has no scan enable"
    }
    set si [[$inst findITerm SI] getNet]
    if {$si eq "NULL" || $si eq [[$inst findITerm D] getNet]} {
      incr unstitched
    }
  } elseif {[regexp {^DFF} $master]} {
    incr plain
  }
}
if {$unstitched} {
  lappend faults "$unstitched scan flops are not on a chain"
}

# each scan output is driven from the last flop of its chain, through buffers only
proc scan_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^SDF} $master]} {
      return $driver
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set chains 0
for {set chain 0} {$chain < $scan(ports)} {incr chain} {
  set port [$block_db findBTerm "$scan(out)\[$chain\]"]
  if {$port eq "NULL" || [scan_source [$port getNet]] eq ""} {
    lappend faults "$scan(out)\[$chain\] is not driven by a chain"
  } else {
    incr chains
  }
}
if {$plain != 2 * [llength $scan(reset_ports)]} {
  lappend faults "$plain flops without scan, where only the [expr {2 * [llength $scan(reset_ports)]}] synchronizer flops may be"
}
result scan $faults "$scan_flops scan flops on $chains chains, $plain synchronizer flops, $spare_flops spare flops outside them"

if {[llength $failed]} {
  puts "FAIL: check_floorplan, [llength $failed] failed: [join $failed {, }]"
  exit 1
}
puts "PASS: check_floorplan"
