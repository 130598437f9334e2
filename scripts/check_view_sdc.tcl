source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(BLOCK_SETUP)

set netlist $::env(CHECK_NETLIST)
set sdc $::env(CHECK_SDC)
foreach file [list $netlist $sdc] {
  if {![file exists $file]} {
    puts "sdc: FAIL, no file $file"
    exit 1
  }
}

# the kit's own Liberty warning, which the flow silences as well
suppress_msg 1212
foreach lib [kit_libs $synth(vts) slow] {
  read_liberty $lib
}

# The fillers, decaps and taps of the netlist are physical only and have no timing model, so they are
# given empty modules here, as the chip's own timing run must do.
set physical [list {*}$finish(fillers) TAPCELL_ASAP7_75t_[kit_vt_tag [lindex $synth(vts) 0]]]
file mkdir $::env(CHECK_WORK)
set stubs $::env(CHECK_WORK)/physical.v
set stream [open $stubs w]
foreach master $physical {
  puts $stream "module $master ();\nendmodule"
}
close $stream

# Any warning from the netlist, the link or the constraints fails, as a name that matches nothing is one.
sta::redirect_string_begin
set status [catch {
  read_verilog $stubs
  read_verilog $netlist
  link_design $block
  read_sdc $sdc
} message]
set text [sta::redirect_string_end]
puts -nonewline $text
set warnings [regexp -all -line -inline {^(?:Warning|Error|\[WARNING|\[ERROR).*$} $text]
if {$status} {
  lappend warnings $message
}
if {[llength $warnings]} {
  puts "sdc: FAIL, [llength $warnings] warnings or errors reading [file tail $sdc] on [file tail $netlist]"
  exit 1
}

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
  puts "sdc: FAIL, [file tail $sdc] defines no clock"
  exit 1
}
puts "sdc: PASS, [file tail $sdc] reads without warning on [file tail $netlist] with [llength $physical] physical-only masters stubbed, clocks $clocks"
