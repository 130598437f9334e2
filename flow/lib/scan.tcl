# flops reached from a net through buffers and inverters only
proc flops_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flops_behind [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc flop_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives nothing"
}

set block_db [ord::get_db_block]

# reset synchronizers stay out of the chains
set synchronizers {}
foreach port $scan(reset_ports) {
  set first [flops_behind [[$block_db findBTerm $port] getNet]]
  if {[llength $first] != 1} {
    error "$port reaches [llength $first] flops through buffers, not one synchronizer stage"
  }
  set second [flops_behind [flop_output [lindex $first 0]]]
  if {[llength $second] != 1} {
    error "the first synchronizer stage of $port reaches [llength $second] flops, not one"
  }
  lappend synchronizers {*}$first {*}$second
  puts "scan: $port synchronized by [[lindex $first 0] getName] and [[lindex $second 0] getName]"
}

# Until the chains are stitched each SI takes its own D, so that no pin floats.
set enable [[$block_db findBTerm $scan(enable)] getNet]
set swapped 0
foreach inst [$block_db getInsts] {
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> base flavour]} continue
  if {![dict exists $scan(twins) $base] || $inst in $synchronizers} continue

  set twin [[ord::get_db] findMaster [dict get $scan(twins) $base]_ASAP7_75t_$flavour]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block_db $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable
  [$inst findITerm SI] connect [[$inst findITerm D] getNet]
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops, [llength $synchronizers] synchronizer flops kept"
