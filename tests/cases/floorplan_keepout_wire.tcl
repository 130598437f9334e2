source [file dirname [info script]]/../../flow/llc_tag/setup.tcl

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set size [expr {round($floorplan(keepout) * $dbu)}]
set centre_x [expr {[$die xMax] - $size / 2}]
set centre_y [expr {[$die yMax] - $size / 2}]

# the routed signal net whose pin is nearest the corner keep-out
set nearest ""
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    set distance [expr {abs([$box xCenter] - $centre_x) + abs([$box yCenter] - $centre_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
}

# a 10 um M5 path appended to its routed wire, through the middle of the keep-out
set layer [[[ord::get_db] getTech] findLayer M5]
set encoder [odb::dbWireEncoder]
$encoder append [$nearest getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $centre_x [expr {$centre_y - 5 * $dbu}]
$encoder addPoint $centre_x [expr {$centre_y + 5 * $dbu}]
$encoder end
puts "added an M5 wire on [$nearest getName] inside the keep-out"

write_db $::env(CASE_OUT)
