# threshold voltage mix of the placed standard cells
set slvt_limit 35.0

if {![info exists ::env(VT_DB)] || ![file exists $::env(VT_DB)]} {
  puts "vt_share: FAIL, no database in VT_DB"
  exit 1
}
read_db $::env(VT_DB)
set block [ord::get_db_block]

# taps, fillers and decaps are physical only and not counted
set count(L) 0
set count(R) 0
set count(SL) 0
set physical 0
set skipped 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  if {![$inst isPlaced]} {
    incr skipped
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    incr count($flavour)
  } else {
    lappend unknown $name
  }
}

set total [expr {$count(L) + $count(R) + $count(SL)}]
if {[llength $unknown] || $total == 0} {
  puts "vt_share: FAIL, $total cells counted, masters of no known flavour: [lsort -unique $unknown]"
  exit 1
}

foreach flavour {L R SL} label {LVT RVT SLVT} {
  set share($flavour) [expr {100.0 * $count($flavour) / $total}]
  puts [format "vt_share: %-4s %6d cells %5.1f%%" $label $count($flavour) $share($flavour)]
}
puts "vt_share: $physical tap, filler and decap cells not counted"
if {$skipped} {
  puts "vt_share: $skipped unplaced cells not counted"
}

if {$share(SL) > $slvt_limit} {
  puts [format "vt_share: FAIL, SLVT %.1f%% of %d cells, limit %.0f%%" $share(SL) $total $slvt_limit]
  exit 1
}
puts [format "vt_share: PASS, SLVT %.1f%% of %d cells, limit %.0f%%" $share(SL) $total $slvt_limit]
