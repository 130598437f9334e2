read_db $::env(CASE_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# every RVT cell moved to its SLVT twin, which has the same footprint
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL" || $twin eq "" || ![$inst swapMaster $twin]} {
    puts "no SLVT twin for [$inst getName] ($name)"
    exit 1
  }
  incr swapped
}
puts "swapped $swapped cells to SLVT"

write_db $::env(CASE_OUT)
