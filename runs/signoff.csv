name,figure,value
gauge_drt,bench_clean_queue_depth,20
gauge_drt,bench_cycles,17221
gauge_drt,bench_newbit_write_interval_cycles,2
gauge_drt,bench_overflows_absorbed,20
gauge_drt,bench_pred_latency_max_cycles,5
gauge_drt,bench_read_interval_cycles,1
gauge_drt,cell_area_um2,7094.53
gauge_drt,core_area_um2,42261
gauge_drt,die_area_um2,43156.7
gauge_drt,excepted_endpoints,324
gauge_drt,exceptions,14
gauge_drt,hold_slack_ns,0.01081
gauge_drt,max_delays_ns,11.111
gauge_drt,overflow_margin,0
gauge_drt,period_ns,1.111
gauge_drt,power_mw,107.885
gauge_drt,setup_slack_ns,0.000238
gauge_drt,synth_cells,34025
gauge_drt,timed_endpoints,33350
gauge_drt,wire_length_um,460907
