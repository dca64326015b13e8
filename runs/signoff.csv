name,figure,value
tcr_chip,power_mw,35.3834
tcr_core,bench_acq_bin_cycles,131105
tcr_core,bench_acq_correlators,32
tcr_core,cell_area_um2,1.13918e+06
tcr_core,core_area_um2,3.21569e+06
tcr_core,die_area_um2,3.24728e+06
tcr_core,excepted_endpoints,23914
tcr_core,exceptions,31
tcr_core,hold_slack_ns,0.077315
tcr_core,max_delays_ns,69.4
tcr_core,multicycles,9
tcr_core,period_ns,8.695
tcr_core,power_mw,30.7534
tcr_core,setup_slack_ns,0.259488
tcr_core,synth_cells,45945
tcr_core,timed_endpoints,68583
tcr_core,wire_length_um,3.11553e+06
