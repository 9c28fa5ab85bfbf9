name,figure,value
willet_ingest,bench_max_latency_cycles,46
willet_ingest,bench_mismatches,0
willet_ingest,bench_sl_cycles_per_segment,2.993
willet_ingest,bench_sl_hits_per_cycle,2
willet_ingest,bench_uniform_hits_per_cycle,1.62
willet_ingest,bench_window_end_ns,2394.1
willet_ingest,bench_window_start_ns,1060.8
willet_ingest,cell_area_um2,5460.92
willet_ingest,core_area_um2,10437.9
willet_ingest,die_area_um2,10992.2
willet_ingest,excepted_endpoints,0
willet_ingest,exceptions,2
willet_ingest,hold_slack_ns,0.011861
willet_ingest,period_ns,0.8333
willet_ingest,power_mw,13.0976
willet_ingest,setup_slack_ns,0.003549
willet_ingest,synth_cells,28144
willet_ingest,timed_endpoints,28628
willet_ingest,wire_length_um,256931
willet_sl-base,bench_max_latency_cycles,46
willet_sl-base,bench_mismatches,0
willet_sl-base,bench_sl_cycles_per_segment,2.993
willet_sl-base,bench_sl_hits_per_cycle,2
willet_sl-base,bench_uniform_hits_per_cycle,1.62
willet_sl-base,bench_window_end_ns,2394.1
willet_sl-base,bench_window_start_ns,1060.8
willet_sl-base,cell_area_um2,8827.52
willet_sl-base,core_area_um2,22296.5
willet_sl-base,die_area_um2,22704.7
willet_sl-base,excepted_endpoints,322
willet_sl-base,exceptions,3
willet_sl-base,hold_slack_ns,0.007059
willet_sl-base,max_delays_ns,0.7033
willet_sl-base,period_ns,0.8333
willet_sl-base,power_mw,38.9183
willet_sl-base,setup_slack_ns,0.009171
willet_sl-base,synth_cells,47642
willet_sl-base,timed_endpoints,49576
willet_sl-base,wire_length_um,289060
willet_sl-eco,bench_max_latency_cycles,46
willet_sl-eco,bench_mismatches,0
willet_sl-eco,bench_sl_cycles_per_segment,2.993
willet_sl-eco,bench_sl_hits_per_cycle,2
willet_sl-eco,bench_uniform_hits_per_cycle,1.62
willet_sl-eco,bench_window_end_ns,2394.1
willet_sl-eco,bench_window_start_ns,1060.8
willet_sl-eco,cell_area_um2,8827.52
willet_sl-eco,core_area_um2,22296.5
willet_sl-eco,die_area_um2,22704.7
willet_sl-eco,excepted_endpoints,0
willet_sl-eco,exceptions,2
willet_sl-eco,hold_slack_ns,0.007059
willet_sl-eco,period_ns,0.8333
willet_sl-eco,power_mw,38.9604
willet_sl-eco,setup_slack_ns,0.00736
willet_sl-eco,synth_cells,48328
willet_sl-eco,timed_endpoints,49576
willet_sl-eco,wire_length_um,290351
willet_xt-base,bench_max_latency_cycles,46
willet_xt-base,bench_mismatches,0
willet_xt-base,bench_sl_cycles_per_segment,2.993
willet_xt-base,bench_sl_hits_per_cycle,2
willet_xt-base,bench_uniform_hits_per_cycle,1.62
willet_xt-base,bench_window_end_ns,2394.1
willet_xt-base,bench_window_start_ns,1060.8
willet_xt-base,cell_area_um2,1695.41
willet_xt-base,core_area_um2,129727
willet_xt-base,die_area_um2,131366
willet_xt-base,excepted_endpoints,16
willet_xt-base,exceptions,6
willet_xt-base,hold_slack_ns,0.006994
willet_xt-base,max_delays_ns,0.8333
willet_xt-base,period_ns,0.8333
willet_xt-base,power_mw,175.838
willet_xt-base,setup_slack_ns,-0.005596
willet_xt-base,synth_cells,6756
willet_xt-base,timed_endpoints,10822
willet_xt-base,wire_length_um,311720
willet_xt-eco,bench_max_latency_cycles,46
willet_xt-eco,bench_mismatches,0
willet_xt-eco,bench_sl_cycles_per_segment,2.993
willet_xt-eco,bench_sl_hits_per_cycle,2
willet_xt-eco,bench_uniform_hits_per_cycle,1.62
willet_xt-eco,bench_window_end_ns,2394.1
willet_xt-eco,bench_window_start_ns,1060.8
willet_xt-eco,cell_area_um2,1796.69
willet_xt-eco,core_area_um2,129727
willet_xt-eco,die_area_um2,131366
willet_xt-eco,excepted_endpoints,16
willet_xt-eco,exceptions,6
willet_xt-eco,hold_slack_ns,0.004787
willet_xt-eco,max_delays_ns,0.8333
willet_xt-eco,period_ns,0.8333
willet_xt-eco,power_mw,173.172
willet_xt-eco,setup_slack_ns,0.005544
willet_xt-eco,synth_cells,6756
willet_xt-eco,timed_endpoints,10822
willet_xt-eco,wire_length_um,312465
