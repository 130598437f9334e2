read_db $::env(CASE_IN)
set block [ord::get_db_block]
set die [$block getDieArea]

# bank 3's east end macro pushed up into the corner keep-out
set east_end ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128" || ![regexp -nocase {bank\D*?(\d+)} [$inst getName] -> bank] || $bank != 3} continue
  if {$east_end eq "" || [[$inst getBBox] xMax] > [[$east_end getBBox] xMax]} {
    set east_end $inst
  }
}
$east_end setPlacementStatus PLACED
$east_end setLocation [[$east_end getBBox] xMin] [expr {[[$block getCoreArea] yMax] - [[$east_end getMaster] getHeight]}]
$east_end setPlacementStatus FIRM
puts "moved [$east_end getName] into the keep-out"

write_db $::env(CASE_OUT)
