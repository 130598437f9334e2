read_db $::env(CASE_IN)
set block [ord::get_db_block]

# bank 3's true branch back on the ungated permission, as if its AND gate had been left out
set permission [[[$block findInst place9701] findITerm Y] getNet]
foreach pin {place9700/A _48337_/A _48283_/A _48163_/A _47920_/A1 _47744_/A1} {
  lassign [split $pin /] name term
  set iterm [[$block findInst $name] findITerm $term]
  $iterm disconnect
  $iterm connect $permission
}
puts "reconnected bank 3's true branch to [$permission getName]"

write_db $::env(CASE_OUT)
