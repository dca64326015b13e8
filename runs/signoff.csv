name,figure,value
tcr_chip,acq_correlator_cycles,4.19536e+06
tcr_chip,bench_acq_bin_cycles,131105
tcr_chip,bench_acq_correlators,32
tcr_chip,cell_area_um2,136.08
tcr_chip,core_area_um2,3.46455e+06
tcr_chip,die_area_um2,7.11646e+06
tcr_chip,excepted_endpoints,50
tcr_chip,exceptions,16
tcr_chip,hold_slack_ns,2.40546
tcr_chip,max_delays_ns,44
tcr_chip,multicycles,9
tcr_chip,period_ns,8.695
tcr_chip,power_mw,35.7249
tcr_chip,setup_slack_ns,5.72886
tcr_chip,synth_cells,48
tcr_chip,timed_endpoints,64
tcr_chip,wire_length_um,40117.1
tcr_chip_140,acq_correlator_cycles,4.19536e+06
tcr_chip_140,bench_acq_bin_cycles,131105
tcr_chip_140,bench_acq_correlators,32
tcr_chip_140,cell_area_um2,136.08
tcr_chip_140,core_area_um2,3.46455e+06
tcr_chip_140,die_area_um2,7.11646e+06
tcr_chip_140,excepted_endpoints,50
tcr_chip_140,exceptions,16
tcr_chip_140,hold_slack_ns,2.45718
tcr_chip_140,max_delays_ns,41.184
tcr_chip_140,multicycles,10
tcr_chip_140,period_ns,7.142
tcr_chip_140,power_mw,32.2882
tcr_chip_140,setup_slack_ns,3.49042
tcr_chip_140,synth_cells,48
tcr_chip_140,timed_endpoints,64
tcr_chip_140,wire_length_um,39592.3
tcr_chip_31,acq_correlator_cycles,4.1953e+06
tcr_chip_31,bench_acq_bin_cycles,131103
tcr_chip_31,bench_acq_correlators,32
tcr_chip_31,cell_area_um2,136.08
tcr_chip_31,core_area_um2,3.46455e+06
tcr_chip_31,die_area_um2,7.11646e+06
tcr_chip_31,excepted_endpoints,50
tcr_chip_31,exceptions,16
tcr_chip_31,hold_slack_ns,2.45146
tcr_chip_31,max_delays_ns,41.184
tcr_chip_31,multicycles,10
tcr_chip_31,period_ns,7.142
tcr_chip_31,power_mw,32.7398
tcr_chip_31,setup_slack_ns,3.29202
tcr_chip_31,synth_cells,48
tcr_chip_31,timed_endpoints,64
tcr_chip_31,wire_length_um,39920.1
tcr_chip_32,acq_correlator_cycles,4.1953e+06
tcr_chip_32,bench_acq_bin_cycles,131103
tcr_chip_32,bench_acq_correlators,32
tcr_chip_32,cell_area_um2,136.08
tcr_chip_32,core_area_um2,3.46455e+06
tcr_chip_32,die_area_um2,7.11646e+06
tcr_chip_32,excepted_endpoints,50
tcr_chip_32,exceptions,16
tcr_chip_32,hold_slack_ns,2.45146
tcr_chip_32,max_delays_ns,41.184
tcr_chip_32,multicycles,10
tcr_chip_32,period_ns,7.142
tcr_chip_32,power_mw,32.7398
tcr_chip_32,setup_slack_ns,3.29202
tcr_chip_32,synth_cells,48
tcr_chip_32,timed_endpoints,64
tcr_chip_32,wire_length_um,39920.1
tcr_chip_eco,acq_correlator_cycles,4.19536e+06
tcr_chip_eco,bench_acq_bin_cycles,131105
tcr_chip_eco,bench_acq_correlators,32
tcr_chip_eco,cell_area_um2,136.08
tcr_chip_eco,core_area_um2,3.46455e+06
tcr_chip_eco,die_area_um2,7.11646e+06
tcr_chip_eco,excepted_endpoints,50
tcr_chip_eco,exceptions,16
tcr_chip_eco,hold_slack_ns,2.40544
tcr_chip_eco,max_delays_ns,44
tcr_chip_eco,multicycles,9
tcr_chip_eco,period_ns,8.695
tcr_chip_eco,power_mw,35.6858
tcr_chip_eco,setup_slack_ns,5.71767
tcr_chip_eco,synth_cells,48
tcr_chip_eco,timed_endpoints,64
tcr_chip_eco,wire_length_um,40117.1
tcr_chip_lp,acq_correlator_cycles,4.19536e+06
tcr_chip_lp,bench_acq_bin_cycles,131105
tcr_chip_lp,bench_acq_correlators,32
tcr_chip_lp,cell_area_um2,136.08
tcr_chip_lp,core_area_um2,3.46455e+06
tcr_chip_lp,die_area_um2,7.11646e+06
tcr_chip_lp,excepted_endpoints,50
tcr_chip_lp,exceptions,16
tcr_chip_lp,hold_slack_ns,2.41906
tcr_chip_lp,max_delays_ns,44
tcr_chip_lp,multicycles,9
tcr_chip_lp,period_ns,8.695
tcr_chip_lp,power_mw,27.3076
tcr_chip_lp,setup_slack_ns,5.65062
tcr_chip_lp,synth_cells,48
tcr_chip_lp,timed_endpoints,64
tcr_chip_lp,wire_length_um,40343.9
tcr_core,bench_acq_bin_cycles,131105
tcr_core,bench_acq_correlators,32
tcr_core,cell_area_um2,1.14871e+06
tcr_core,core_area_um2,3.21569e+06
tcr_core,die_area_um2,3.24728e+06
tcr_core,excepted_endpoints,23904
tcr_core,exceptions,27
tcr_core,hold_slack_ns,0.014227
tcr_core,max_delays_ns,33
tcr_core,multicycles,9
tcr_core,period_ns,8.695
tcr_core,power_mw,31.1099
tcr_core,setup_slack_ns,0.289392
tcr_core,synth_cells,46154
tcr_core,timed_endpoints,68580
tcr_core,wire_length_um,3.00955e+06
tcr_core_140,bench_acq_bin_cycles,131105
tcr_core_140,bench_acq_correlators,32
tcr_core_140,cell_area_um2,1.16838e+06
tcr_core_140,core_area_um2,3.21569e+06
tcr_core_140,die_area_um2,3.24728e+06
tcr_core_140,excepted_endpoints,23388
tcr_core_140,exceptions,27
tcr_core_140,hold_slack_ns,0.093587
tcr_core_140,max_delays_ns,30.284
tcr_core_140,multicycles,10
tcr_core_140,period_ns,7.142
tcr_core_140,power_mw,26.6687
tcr_core_140,setup_slack_ns,0.445228
tcr_core_140,synth_cells,43291
tcr_core_140,timed_endpoints,70668
tcr_core_140,wire_length_um,3.0043e+06
tcr_core_31,bench_acq_bin_cycles,131103
tcr_core_31,bench_acq_correlators,32
tcr_core_31,cell_area_um2,1.17374e+06
tcr_core_31,core_area_um2,3.21569e+06
tcr_core_31,die_area_um2,3.24728e+06
tcr_core_31,excepted_endpoints,23388
tcr_core_31,exceptions,27
tcr_core_31,hold_slack_ns,0.112742
tcr_core_31,max_delays_ns,30.284
tcr_core_31,multicycles,10
tcr_core_31,period_ns,7.142
tcr_core_31,power_mw,27.1162
tcr_core_31,setup_slack_ns,0.088667
tcr_core_31,synth_cells,43290
tcr_core_31,timed_endpoints,70668
tcr_core_31,wire_length_um,2.94274e+06
tcr_core_eco,bench_acq_bin_cycles,131105
tcr_core_eco,bench_acq_correlators,32
tcr_core_eco,cell_area_um2,1.14887e+06
tcr_core_eco,core_area_um2,3.21569e+06
tcr_core_eco,die_area_um2,3.24728e+06
tcr_core_eco,excepted_endpoints,23904
tcr_core_eco,exceptions,27
tcr_core_eco,hold_slack_ns,0.01423
tcr_core_eco,max_delays_ns,33
tcr_core_eco,multicycles,9
tcr_core_eco,period_ns,8.695
tcr_core_eco,power_mw,31.0683
tcr_core_eco,setup_slack_ns,0.289523
tcr_core_eco,synth_cells,46000
tcr_core_eco,timed_endpoints,68580
tcr_core_eco,wire_length_um,3.01444e+06
tcr_core_lp,bench_acq_bin_cycles,131105
tcr_core_lp,bench_acq_correlators,32
tcr_core_lp,cell_area_um2,1.14601e+06
tcr_core_lp,core_area_um2,3.21569e+06
tcr_core_lp,die_area_um2,3.24728e+06
tcr_core_lp,excepted_endpoints,22984
tcr_core_lp,exceptions,27
tcr_core_lp,hold_slack_ns,0.078185
tcr_core_lp,max_delays_ns,33
tcr_core_lp,multicycles,9
tcr_core_lp,period_ns,8.695
tcr_core_lp,power_mw,22.6825
tcr_core_lp,setup_slack_ns,0.077495
tcr_core_lp,synth_cells,42987
tcr_core_lp,timed_endpoints,69430
tcr_core_lp,wire_length_um,2.99427e+06
