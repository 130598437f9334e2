read_db $::env(CASE_IN)
set block [ord::get_db_block]

# every spare cell and its tie net taken out
set nets [lmap net [$block getNets] {expr {[string match spare_* [$net getName]] ? $net : [continue]}}]
foreach net $nets {
  $net setDoNotTouch 0
}
set removed 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  incr removed
}
foreach net $nets {
  odb::dbNet_destroy $net
}
puts "removed $removed spare cells"

write_db $::env(CASE_OUT)
