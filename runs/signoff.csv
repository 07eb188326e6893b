name,figure,value
dill_det,bench_pass_cycles,624
dill_det,bench_throughput_mbps,40.52
dill_det,cell_area_um2,1.56469e+06
dill_det,core_area_um2,5.74076e+06
dill_det,die_area_um2,5.84821e+06
dill_det,excepted_endpoints,134
dill_det,exceptions,14
dill_det,hold_slack_ns,0.031569
dill_det,max_delays_ns,21.695
dill_det,period_ns,8.695
dill_det,power_mw,104.928
dill_det,setup_slack_ns,0.190774
dill_det,synth_cells,76992
dill_det,timed_endpoints,48307
dill_det,wire_length_um,5.79617e+06
dill_det_compact,bench_pass_cycles,624
dill_det_compact,bench_throughput_mbps,40.52
dill_det_compact,cell_area_um2,1.57015e+06
dill_det_compact,core_area_um2,4.86085e+06
dill_det_compact,die_area_um2,4.95976e+06
dill_det_compact,excepted_endpoints,134
dill_det_compact,exceptions,14
dill_det_compact,hold_slack_ns,0.043116
dill_det_compact,max_delays_ns,21.695
dill_det_compact,period_ns,8.695
dill_det_compact,power_mw,105.412
dill_det_compact,setup_slack_ns,0.705656
dill_det_compact,synth_cells,76992
dill_det_compact,timed_endpoints,48307
dill_det_compact,wire_length_um,5.69175e+06
dill_det_eco,bench_pass_cycles,624
dill_det_eco,bench_throughput_mbps,40.52
dill_det_eco,cell_area_um2,1.56613e+06
dill_det_eco,core_area_um2,5.74076e+06
dill_det_eco,die_area_um2,5.84821e+06
dill_det_eco,excepted_endpoints,134
dill_det_eco,exceptions,14
dill_det_eco,hold_slack_ns,0.011659
dill_det_eco,max_delays_ns,21.695
dill_det_eco,period_ns,8.695
dill_det_eco,power_mw,104.943
dill_det_eco,setup_slack_ns,0.229621
dill_det_eco,synth_cells,76992
dill_det_eco,timed_endpoints,48307
dill_det_eco,wire_length_um,5.7935e+06
dill_det_fast,bench_pass_cycles,624
dill_det_fast,bench_throughput_mbps,40.52
dill_det_fast,cell_area_um2,1.57977e+06
dill_det_fast,core_area_um2,5.74076e+06
dill_det_fast,die_area_um2,5.84821e+06
dill_det_fast,excepted_endpoints,134
dill_det_fast,exceptions,14
dill_det_fast,hold_slack_ns,0.041121
dill_det_fast,max_delays_ns,19.692
dill_det_fast,period_ns,7.692
dill_det_fast,power_mw,110.834
dill_det_fast,setup_slack_ns,0.21341
dill_det_fast,synth_cells,77002
dill_det_fast,timed_endpoints,48327
dill_det_fast,wire_length_um,5.79965e+06
