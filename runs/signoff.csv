name,figure,value
acq_corr,bench_hypothesis_cycles,5563
acq_corr,bench_window_change_cycles,7068
acq_corr,cell_area_um2,7093.77
acq_corr,core_area_um2,23813.2
acq_corr,die_area_um2,24499.1
acq_corr,excepted_endpoints,0
acq_corr,exceptions,3
acq_corr,hold_slack_ns,0.007015
acq_corr,period_ns,0.941
acq_corr,power_mw,54.3327
acq_corr,setup_slack_ns,0.016769
acq_corr,synth_cells,52322
acq_corr,timed_endpoints,21232
acq_corr,wire_length_um,309055
acq_top,bench_hypothesis_cycles,5563
acq_top,bench_window_change_cycles,7068
acq_top,cell_area_um2,2588.96
acq_top,core_area_um2,162605
acq_top,die_area_um2,164385
acq_top,excepted_endpoints,1198
acq_top,exceptions,21
acq_top,hold_slack_ns,0.008518
acq_top,max_delays_ns,49.941
acq_top,period_ns,40
acq_top,power_mw,265.365
acq_top,setup_slack_ns,0.01105
acq_top,synth_cells,15883
acq_top,timed_endpoints,13782
acq_top,wire_length_um,257983
