# worst paths, and the bank stages T, O and U for each bank
proc flops_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc bank_of {inst} {
  regexp -nocase {bank\D*?(\d+)} [$inst getName] -> bank
  return $bank
}

proc sta_cells {insts} {
  return [lmap inst $insts {sta::find_instance [$inst getName]}]
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# slack, start, end and cells on a path
proc path_summary {end} {
  set cells {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[string first / $name] >= 0 && [get_property $pin direction] eq "output" && $name ni $cells} {
      lappend cells $name
    }
  }
  return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] [expr {max([llength $cells] - 1, 0)}]]
}

proc worst_path {args} {
  set ends [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} {
    return [list "" "" "" ""]
  }
  return [path_summary [lindex $ends 0]]
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set ::stage_slack {}
set issue [flops_matching $report(issue)]
set issue_at [centre $issue]
set ports [flops_matching $report(port)]
set lines {}
lappend lines [format "%-6s %-10s %10s %8s  %s" stage bank slack_ps depth "start -> end"]
set farthest {}
foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set pin [[$macro findITerm {addr_in[0]}] getBBox]
  set distance [expr {(abs(([$pin xMin] + [$pin xMax]) / 2 - [lindex $issue_at 0]) + abs(([$pin yMin] + [$pin yMax]) / 2 - [lindex $issue_at 1])) / double($dbu)}]
  if {![llength $farthest] || $distance > [lindex $farthest 1]} {
    set farthest [list $macro $distance]
  }
}
lassign $farthest far_macro far_distance

foreach bank {0 1 2 3} {
  set macros [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] isBlock] && [bank_of $inst] == $bank ? $inst : [continue]}}]
  set address_pins {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {[string match {addr_in*} [[$iterm getMTerm] getName]]} {
        lappend address_pins [sta::find_pin "[$macro getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set forward [lmap inst [flops_matching $report(forward)] {expr {[bank_of $inst] == $bank ? $inst : [continue]}}]
  set result [lmap inst [flops_matching $report(result)] {expr {[bank_of $inst] == $bank ? $inst : [continue]}}]
  set stages [list \
    T [worst_path -from [sta_cells $issue] -to $address_pins] \
    O [worst_path -from [sta_cells $result] -to [sta_cells $ports]] \
    U [worst_path -from [sta_cells $forward] -to [sta_cells $forward]]]
  foreach {stage path} $stages {
    lassign $path slack start end depth
    set mark [expr {$bank == [bank_of $far_macro] ? "$bank far" : $bank}]
    dict set ::stage_slack $bank $stage $slack
    lappend lines [format "%-6s %-10s %10s %8s  %s -> %s" $stage $mark \
      [expr {$slack eq "" ? "none" : [format %.1f $slack]}] $depth $start $end]
  }
}

lappend lines "" [format "farthest macro from the issue register: %s, %.1f um" [string map {\\ ""} [$far_macro getName]] $far_distance]
set flavours {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(\w+)$} $master -> flavour] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict incr flavours $flavour
    incr cells
  }
}
lappend lines "" "cells by threshold voltage"
dict for {flavour count} $flavours {
  lappend lines [format "%-4s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
if {[dict exists $flavours SL] && [dict get $flavours SL] > $synth(slvt_max) * $cells} {
  lappend lines [format "SLVT over its share of %.0f%%" [expr {100 * $synth(slvt_max)}]]
}

lappend lines "" "worst paths" [format "%10s %8s  %s" slack_ps depth "start -> end"]
foreach end [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  lassign [path_summary $end] slack start end depth
  lappend lines [format "%10.1f %8d  %s -> %s" $slack $depth $start $end]
}

set handle [open $reports/[file rootname [file tail $stage_out]].paths.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
