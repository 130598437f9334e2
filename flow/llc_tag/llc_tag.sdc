source constraints/llc_tag_func.sdc

# scan_en is left free here, so that placement and the tree's repair see the shift paths and mend their hold.
unset_case_analysis [get_ports scan_en]

# scan ports, at their shift budget
set core [at_mean_arrival clk_core]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 3000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 3000 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
# Scan ports change once a 10 ns shift cycle, eight clk_core periods, so their setup is checked over that cycle.
set_multicycle_path 8 -setup -end -from $scan_inputs -to [get_clocks clk_core]
# The hold check stays on the launching edge.
set_multicycle_path 7 -hold -end -from $scan_inputs -to [get_clocks clk_core]
# Scan ports change once a 10 ns shift cycle, four clk_cfg periods, so their setup is checked over that cycle.
set_multicycle_path 4 -setup -end -from $scan_inputs -to [get_clocks clk_cfg]
# The hold check stays on the launching edge.
set_multicycle_path 3 -hold -end -from $scan_inputs -to [get_clocks clk_cfg]
# Scan outputs are sampled once a 10 ns shift cycle, eight clk_core periods.
set_multicycle_path 8 -setup -end -to $scan_outputs
# The hold check stays on the launching edge.
set_multicycle_path 7 -hold -end -to $scan_outputs
