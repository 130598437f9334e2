# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer $cts(wire_layer)

clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -sink_clustering_enable -dont_use_dummy_load

# tree nets at double width and spacing on M5 and M6
create_ndr -name clock_double -width {M5 0.048 M6 0.064} -spacing {M5 0.048 M6 0.064}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    assign_ndr -ndr clock_double -net [$net getName]
  }
}
