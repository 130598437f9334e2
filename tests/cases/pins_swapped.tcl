read_db $::env(CASE_IN)
set block [ord::get_db_block]

# req_data[40] and req_data[41] exchange their shapes, layers included
set shapes {}
foreach name {req_data[40] req_data[41]} {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBPin_destroy $pin
}
foreach name {req_data[41] req_data[40]} shape $shapes {
  set pin [odb::dbBPin_create [$block findBTerm $name]]
  odb::dbBox_create $pin {*}$shape
  $pin setPlacementStatus FIRM
}
puts "swapped the pins of req_data\[40\] and req_data\[41\]"

write_db $::env(CASE_OUT)
