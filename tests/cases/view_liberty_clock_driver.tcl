# the hand-off model with the SDC's driving cell put back on the clock pins, as the 1.0 views had it
rename write_timing_model write_ideal_timing_model
proc write_timing_model {args} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk_core clk_cfg}]
  write_ideal_timing_model {*}$args
}
source $::env(FLOW_DIR)/lib/handoff.tcl
