name,figure,value
llc_tag,bench_axi_collisions,7
llc_tag,bench_axi_write_accept_cycles,2
llc_tag,bench_bypasses,199
llc_tag,bench_cfg_reset_first_access_cycles,6
llc_tag,bench_clean_victims_bypassed,45
llc_tag,bench_commands,1938
llc_tag,bench_cycles,4667
llc_tag,bench_dirty_draws,14
llc_tag,bench_dirty_evictions,179
llc_tag,bench_dirty_victims_evict_filled_on_drawn_bypass,21
llc_tag,bench_dirty_victims_filled_on_drawn_bypass,18
llc_tag,bench_latency_cycles,6
llc_tag,bench_lookups_per_cycle,1
llc_tag,bench_one_bank_ops_per_cycle,0.5
llc_tag,bench_ops,4533
llc_tag,bench_parity_errors,76
llc_tag,bench_same_set_back_to_back,153
llc_tag,bench_sameset_pairs,220
llc_tag,bench_victim_grants_before_request,4
llc_tag,bench_victim_queue_at_request,15
llc_tag,bench_workload_end_ns,5966
llc_tag,bench_workload_start_ns,966
llc_tag,cell_area_um2,9646.52
llc_tag,core_area_um2,62006.9
llc_tag,die_area_um2,63094
llc_tag,excepted_endpoints,8
llc_tag,exceptions,9
llc_tag,hold_slack_ns,0.005078
llc_tag,max_delays_ns,3.75
llc_tag,period_ns,1.25
llc_tag,power_mw,91.2202
llc_tag,setup_slack_ns,0.008012
llc_tag,synth_cells,48517
llc_tag,timed_endpoints,64666
llc_tag,wire_length_um,776266
