yosys -import

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(BLOCK_SETUP)

set out $::env(STAGE_OUT)
set reports $::env(REPORTS)
set libs [kit_libs $synth(vts) slow]

set dont_use {}
foreach pattern $synth(dont_use) {
  lappend dont_use -dont_use $pattern
}

# cells and macros as black boxes
foreach lib $libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# design
foreach file $::env(RTL_FILES) {
  read_verilog -defer -sv $file
}
chparam -set REQ_QUEUE_DEPTH $::env(REQ_QUEUE_DEPTH) $block
hierarchy -check -top $block

synth -top $block -flatten -noabc -run :fine
select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$_DLATCH_* t:\$_DLATCHSR_*
synth -top $block -flatten -noabc -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# flops from the first flavour, with a scan twin each
set seq_lib [lsearch -inline -glob $libs *SEQ_[lindex $synth(vts) 0]_*]
dfflibmap -liberty $seq_lib {*}$dont_use
opt
setundef -zero

# logic mapped for delay at the slow corner
set constr $::env(WORK)/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell $synth(driver)"
puts $handle "set_load $synth(load)"
close $handle
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use \
  -constr $constr -D $synth(period)

splitnets
opt_clean -purge
set tag [kit_vt_tag [lindex $synth(vts) 0]]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y

# checks and reports
check -assert -mapped
select -assert-none t:\$_DLATCH_* t:DHL* t:DLL*
tee -o $reports/1_synth_stat.txt stat {*}$liberty_args

proc count_cells {pattern} {
  set found [string trim [tee -q -s result.string select -list t:$pattern]]
  return [expr {$found eq "" ? 0 : [llength [split $found \n]]}]
}

set handle [open $reports/1_synth_stat.txt]
regexp {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} [read $handle] -> area
close $handle
set macros 0
foreach macro $kit(macros) {
  set handle [open [lsearch -inline -glob $libs */$macro.lib]]
  regexp {\marea\s*:\s*([0-9.]+)} [read $handle] -> macro_area
  close $handle
  set count [count_cells $macro]
  incr macros $count
  set area [expr {$area - $count * $macro_area}]
}
set cells [expr {[count_cells *] - $macros}]

set summary [open $reports/1_synth.rpt w]
puts $summary "depth $::env(REQ_QUEUE_DEPTH)"
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary "macros $macros"
foreach vt $synth(vts) {
  set count [count_cells *_ASAP7_75t_[kit_vt_tag $vt]]
  puts $summary [format "%s %d %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
if {[count_cells *_ASAP7_75t_SL] > $synth(slvt_max) * $cells} {
  puts $summary [format "SLVT over its share of %.0f%%" [expr {100 * $synth(slvt_max)}]]
}
foreach kind {DFF* SDF* ICG*} {
  puts $summary "$kind [count_cells $kind]"
}
close $summary
puts [exec cat $reports/1_synth.rpt]

write_verilog -noexpr -noattr -nohex -nodec $out
