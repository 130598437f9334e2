# bank stage slack at SS on signed-off parasitics; fails where the farthest bank's T, O or U path misses
set ::env(STAGE_OUT) $::env(REPORTS)/6_final_signoff.odb
source $::env(FLOW_DIR)/lib/common.tcl

foreach {what file} [list database $::env(FINAL_DB) parasitics $::env(SPEF)] {
  if {![file exists $file]} {
    puts "farthest_bank: FAIL, no $what at $file"
    exit 1
  }
}

set header [list \
  "bank stages at SS on [file normalize $::env(FINAL_DB)] with parasitics [file normalize $::env(SPEF)] and constraints/llc_tag_func.sdc" \
  "timed as in sign-off, with the parasitics read before the constraints and again after them, propagated clocks, OCV derates and CRPR" \
  "the kit's sequential views are read as shipped, whereas sign-off drops the condition on the clock gates' CLK to GCLK fall arc" \
  "that arc carries only the falling clock edge, on which no register of the design captures" \
  ""]
puts [join $header \n]

read_db $::env(FINAL_DB)
read_kit_libs slow
set_kit_rc

# at_mean_arrival picks its reference register from the arrivals as they stand when the SDC is read, so the
# parasitics go in first. Without them it picked a register 7 ps later on run r16, which moved every clk_core
# port path by 7 ps against sign-off.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/llc_tag_func.sdc
set_propagated_clock [all_clocks]

# The timer keeps each net's reduced model from the SDC's first timing update, and a load set after it is
# timed only once the parasitics are read again.
read_spef $::env(SPEF)

source $::env(FLOW_DIR)/lib/report_paths.tcl

# the report again, with the header on top
set output [open $reports/[file rootname [file tail $stage_out]].paths.rpt w]
puts $output [join [concat $header $lines] \n]
close $output

set far_bank [bank_of $far_macro]
foreach bank [lsort -integer [dict keys $::stage_slack]] {
  set figures [lmap stage {T O U} {
    set slack [dict get $::stage_slack $bank $stage]
    if {$slack eq ""} {
      string cat $stage " none"
    } else {
      format "%s %+.1f" $stage $slack
    }
  }]
  puts "farthest_bank: bank $bank [join $figures {, }] ps[expr {$bank == $far_bank ? ", farthest" : ""}]"
}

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
