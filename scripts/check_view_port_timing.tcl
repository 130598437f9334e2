source $::env(FLOW_DIR)/lib/common.tcl

# a few ports of each edge, inputs and outputs
set ports {
  req_valid req_data[0] req_data[95] rsp_ready req_ready rsp_valid rsp_data[0]
  dac_ready dac_valid dac_data[0] dac_data[23]
  vic_valid vic_data[0] vic_data[63] vic_ready
  cfg_awvalid cfg_awaddr[0] cfg_wdata[31] cfg_rready cfg_awready cfg_bvalid cfg_rdata[0]
}

set corner $::env(CHECK_CORNER)
set table $::env(CHECK_TABLE)
set stage_out $table
read_db $::env(CHECK_DB)
read_kit_libs $corner
set_kit_rc
set ::clock_tree_built 1
read_sdc_strict $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# every input ideal, as the models are written
foreach port [all_inputs] {
  sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}
set_input_transition 0 [all_inputs]

read_spef $::env(CHECK_SPEF)
foreach port $ports {
  if {![llength [get_ports -quiet $port]]} {
    error "no port $port"
  }
}

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# Every figure is relative to the clock edge at the block's clock pin and to the data at the port, so the
# SDC's port budgets drop out. Setup is the data delay from the port, less the capture clock's insertion
# delay, plus the register's setup time. Hold is the insertion delay plus the hold time, less the early
# data delay. Clock uncertainty is left out.
proc input_timing {port} {
  set found {}
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach side {max min} check {setup hold} {
    foreach edge {rise fall} {
      set worst {}
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {![$end is_check]} continue
        set at_port [[sta::vertex_worst_arrival_path_rf $vertex $edge $side] arrival]
        set delay [expr {[$end data_arrival_time] - $at_port}]
        set clock [get_name [$end target_clk]]
        if {$check eq "setup"} {
          set value [expr {$delay - [$end target_clk_delay] + [$end margin]}]
        } else {
          set value [expr {[$end target_clk_delay] + [$end margin] - $delay}]
        }
        if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
          dict set worst $clock $value
        }
      }
      dict for {clock value} $worst {
        lappend found [list [get_full_name $port] $check $edge $clock] [ps $value]
      }
    }
  }
  return $found
}

# clock to output at the SDC's load, from the launch edge at time 0
proc output_timing {port} {
  set found {}
  foreach side {max min} {
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1] {
        set clock [get_name [$end target_clk]]
        lappend found [list [get_full_name $port] delay_$side $edge $clock] [ps [[$end path] arrival]]
        break
      }
    }
  }
  return $found
}

proc port_timing {ports} {
  set found {}
  foreach port [get_ports $ports] {
    if {[get_property $port direction] eq "input"} {
      set found [dict merge $found [input_timing $port]]
    } else {
      set found [dict merge $found [output_timing $port]]
    }
  }
  return $found
}

# The Liberty model is written without the SDC's timing derates, so the bare figures are the ones to
# compare. The derated figures are those of sign-off.
set derated [port_timing $ports]
unset_timing_derate
set bare [port_timing $ports]

set out [open $table.tmp w]
puts $out "corner\t$corner"
foreach clock [all_clocks] {
  puts $out "clock\t[get_name $clock]\t[get_property $clock period]"
}
dict for {key value} $bare {
  if {![dict exists $derated $key]} {
    error "[join $key] has no derated figure"
  }
  puts $out "[join $key \t]\t$value\t[dict get $derated $key]"
}
close $out
file rename -force $table.tmp $table
puts "port_timing: [dict size $bare] figures at $corner written to $table"
