source $::env(FLOW_DIR)/lib/common.tcl

# the routed change with every held net's wire back, written as the stage's views
read_db $stage_in
read_kit_libs {slow fast}
set_kit_rc
global_connect
write_verilog [file rootname $stage_out].v
write_def [file rootname $stage_out].def
write_stage

# parasitics of the changed layout, extracted after the database is written because extraction drops the
# router's patches
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $kit(dir)/rcx_patterns.rules
write_spef [file rootname $stage_out].spef
