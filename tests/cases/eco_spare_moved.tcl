read_db $::env(CASE_IN)
set block [ord::get_db_block]

# one spare that the change uses, moved right by one placement site
set site [[lindex [$block getRows] 0] getSite]
set inst [$block findInst spare_grid_2_nand2_2]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + [$site getWidth]}] $y
puts "moved [$inst getName] by [$site getWidth] dbu"

write_db $::env(CASE_OUT)
