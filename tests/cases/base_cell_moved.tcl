read_db $::env(CASE_IN)
set block [ord::get_db_block]

# one standard cell moved right by one placement site
set site [[lindex [$block getRows] 0] getSite]
foreach inst [$block getInsts] {
  if {[$inst getName] eq "u_bypass.bypass_ok_q\$_DFF_P_"} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [$site getWidth]}] $y
    puts "moved [$inst getName] by [$site getWidth] dbu"
  }
}

write_db $::env(CASE_OUT)
