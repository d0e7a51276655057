name,figure,value
acq_corr,bench_hypothesis_cycles,5563.0
acq_corr,bench_window_change_cycles,7068.0
acq_corr,cell_area_um2,7093.76778
acq_corr,core_area_um2,23813.2224
acq_corr,die_area_um2,24499.0656
acq_corr,excepted_endpoints,0
acq_corr,exceptions,3
acq_corr,hold_slack_ns,0.007015
acq_corr,period_ns,0.941
acq_corr,power_mw,54.3327413747851
acq_corr,setup_slack_ns,0.016769
acq_corr,synth_cells,52322
acq_corr,timed_endpoints,21232
acq_corr,wire_length_um,309054.867
acq_top,bench_hypothesis_cycles,5563.0
acq_top,bench_window_change_cycles,7068.0
acq_top,cell_area_um2,2638.04688
acq_top,core_area_um2,162604.7622
acq_top,die_area_um2,164384.712
acq_top,excepted_endpoints,1198
acq_top,exceptions,21
acq_top,hold_slack_ns,0.007617
acq_top,max_delays_ns,49.941
acq_top,period_ns,40.0
acq_top,power_mw,265.7990988763581
acq_top,setup_slack_ns,0.010499
acq_top,synth_cells,15957
acq_top,timed_endpoints,13726
acq_top,wire_length_um,268947.504
