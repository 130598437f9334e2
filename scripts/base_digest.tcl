# writes or checks the base-layer digest of CHECK_DB
source $::env(FLOW_DIR)/lib/base_digest.tcl

read_db $::env(CHECK_DB)
set listing $::env(LISTING)
if {[info exists ::env(WRITE_DIGEST)]} {
  lassign [base_layer_digest $listing] hash count
  set out [open $::env(WRITE_DIGEST) w]
  puts $out "sha256 $hash instances $count"
  close $out
  puts "base layers: wrote $::env(WRITE_DIGEST), $count instances"
  exit 0
}
if {[catch {check_base_digest $::env(DIGEST) $listing} message]} {
  puts $message
  exit 1
}
