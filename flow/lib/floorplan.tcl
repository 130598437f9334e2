source $::env(FLOW_DIR)/lib/common.tcl

read_kit_lefs
read_kit_libs slow
read_verilog $stage_in
link_design $block
set_kit_rc
read_sdc_strict $::env(FLOW_SDC)

# synthesized cell area, before scan
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
}

source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(BLOCK_DIR)/floorplan.tcl
check_macros

# taps
set tap TAPCELL_ASAP7_75t_[kit_vt_tag [lindex $synth(vts) 0]]
tapcell -distance $floorplan(tap_distance) -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)

# ties next to their loads
set tie_flavour [kit_vt_tag [lindex $synth(vts) 0]]
foreach tie {TIEHIx1 TIELOx1} pin {H L} {
  set lib_cell [lindex [get_lib_cells ${tie}_ASAP7_75t_$tie_flavour] 0]
  repair_tie_fanout -separation 1.0 [get_name [get_property $lib_cell library]]/${tie}_ASAP7_75t_$tie_flavour/$pin
}

report_design_area
write_stage
