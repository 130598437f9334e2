name,figure,value
llc_tag,bench_axi_collisions,7
llc_tag,bench_axi_write_accept_cycles,2
llc_tag,bench_bypasses,182
llc_tag,bench_cfg_reset_first_access_cycles,6
llc_tag,bench_commands,1988
llc_tag,bench_cycles,4673
llc_tag,bench_dirty_bypasses,5
llc_tag,bench_dirty_evictions,161
llc_tag,bench_latency_cycles,6
llc_tag,bench_lookups_per_cycle,1
llc_tag,bench_one_bank_ops_per_cycle,0.5
llc_tag,bench_ops,4540
llc_tag,bench_parity_errors,76
llc_tag,bench_same_set_back_to_back,154
llc_tag,bench_sameset_pairs,220
llc_tag,bench_victim_grants_before_request,4
llc_tag,bench_victim_queue_at_request,15
llc_tag,bench_workload_end_ns,5966
llc_tag,bench_workload_start_ns,966
llc_tag,cell_area_um2,9839.47
llc_tag,core_area_um2,62006.9
llc_tag,die_area_um2,63094
llc_tag,excepted_endpoints,8
llc_tag,exceptions,9
llc_tag,hold_slack_ns,0.005194
llc_tag,max_delays_ns,3.75
llc_tag,period_ns,1.25
llc_tag,power_mw,116.907
llc_tag,setup_slack_ns,0.001716
llc_tag,synth_cells,49319
llc_tag,timed_endpoints,64606
llc_tag,wire_length_um,775947
llc_tag_eco,bench_axi_collisions,7
llc_tag_eco,bench_axi_write_accept_cycles,2
llc_tag_eco,bench_bypasses,207
llc_tag_eco,bench_cfg_reset_first_access_cycles,6
llc_tag_eco,bench_clean_victims_bypassed,41
llc_tag_eco,bench_commands,1988
llc_tag_eco,bench_cycles,4673
llc_tag_eco,bench_dirty_draws,21
llc_tag_eco,bench_dirty_evictions,185
llc_tag_eco,bench_dirty_victims_evict_filled_on_drawn_bypass,28
llc_tag_eco,bench_dirty_victims_filled_on_drawn_bypass,15
llc_tag_eco,bench_latency_cycles,6
llc_tag_eco,bench_lookups_per_cycle,1
llc_tag_eco,bench_one_bank_ops_per_cycle,0.5
llc_tag_eco,bench_ops,4540
llc_tag_eco,bench_parity_errors,76
llc_tag_eco,bench_same_set_back_to_back,143
llc_tag_eco,bench_sameset_pairs,220
llc_tag_eco,bench_victim_grants_before_request,4
llc_tag_eco,bench_victim_queue_at_request,15
llc_tag_eco,bench_workload_end_ns,5966
llc_tag_eco,bench_workload_start_ns,966
llc_tag_eco,cell_area_um2,9839.47
llc_tag_eco,core_area_um2,62006.9
llc_tag_eco,die_area_um2,63094
llc_tag_eco,excepted_endpoints,8
llc_tag_eco,exceptions,9
llc_tag_eco,hold_slack_ns,0.005196
llc_tag_eco,max_delays_ns,3.75
llc_tag_eco,period_ns,1.25
llc_tag_eco,power_mw,116.907
llc_tag_eco,setup_slack_ns,0.002031
llc_tag_eco,synth_cells,48777
llc_tag_eco,timed_endpoints,64606
llc_tag_eco,wire_length_um,776154
