# The base layers of a placed design are its instances: each one's master, place and orientation, fill
# included. Two databases whose digests match can share every mask below the first metal.
proc base_layer_digest {file} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    lappend lines "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
  }
  set out [open $file w]
  puts $out [join [lsort $lines] \n]
  close $out
  return [list [lindex [exec sha256sum $file] 0] [llength $lines]]
}

# the digest file holds one line: sha256 HASH instances COUNT
proc check_base_digest {digest_file listing} {
  if {![file exists $digest_file]} {
    error "base layers: no digest $digest_file"
  }
  set handle [open $digest_file]
  set text [string trim [read $handle]]
  close $handle
  if {![regexp {^sha256 ([0-9a-f]{64}) instances (\d+)$} $text -> hash count]} {
    error "base layers: $digest_file does not parse"
  }
  lassign [base_layer_digest $listing] found found_count
  if {$found ne $hash || $found_count != $count} {
    puts "base layers: FAIL, $found_count instances with digest $found, release has $count with $hash"
    error "base layers differ from the release"
  }
  puts "base layers: match, $count instances, sha256 $hash"
}
