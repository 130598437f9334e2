source $::env(FLOW_DIR)/lib/common.tcl

# Extraction drops the router's patches from the database in memory, so it runs in a session of its own
# that writes only the SPEF, and the database is read afresh where it is changed and written.
read_db $stage_in
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $kit(dir)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
