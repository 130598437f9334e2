source $::env(FLOW_DIR)/lib/common.tcl

read_db $stage_in

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains Core -pins $pdn(pin_layer)
foreach {layer width} $pdn(rails) {
  add_pdn_stripe -grid core -layer $layer -width $width -followpins
}
dict for {layer strap} $pdn(straps) {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
foreach pair $pdn(connects) {
  set lower [lindex $pair 0]
  set cut_pitch [expr {[dict exists $pdn(cut_pitch) $lower] ? [list -cut_pitch [dict get $pdn(cut_pitch) $lower]] : {}}]
  add_pdn_connect -grid core -layers $pair {*}$cut_pitch
}

# macros take the M5 straps on their M4 supply pins
define_pdn_grid -name macros -voltage_domains Core -macro -orient {R0 R180 MX MY} -halo [lrepeat 4 $pdn(macro_halo)] -cells $kit(macros)
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

checked {
  check_supplies 0
}
write_stage
