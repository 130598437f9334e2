# bank stage slack at SS on signed-off parasitics; fails where the farthest bank's T, O or U path misses
set ::env(STAGE_OUT) $::env(REPORTS)/6_final_signoff.odb
source $::env(FLOW_DIR)/lib/common.tcl

if {![file exists $::env(SPEF)]} {
  puts "farthest_bank: FAIL, no parasitics at $::env(SPEF)"
  exit 1
}
read_db $::env(FINAL_DB)
read_kit_libs slow
set_kit_rc
set ::clock_tree_built 1
read_sdc constraints/llc_tag_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

source $::env(FLOW_DIR)/lib/report_paths.tcl

set far_bank [bank_of $far_macro]
set faults 0
foreach stage {T O U} {
  set slack [dict get $::stage_slack $far_bank $stage]
  if {$slack eq "" || $slack < 0} {
    puts "farthest_bank: stage $stage of bank $far_bank has slack '$slack'"
    incr faults
  }
}
if {$faults} {
  puts "farthest_bank: FAIL"
  exit 1
}
puts "farthest_bank: PASS, bank $far_bank"
