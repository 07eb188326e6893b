name,figure,value
dill_det,bench_pass_cycles,624
dill_det,bench_throughput_mbps,40.52
dill_det,cell_area_um2,1.55556e+06
dill_det,core_area_um2,5.74076e+06
dill_det,die_area_um2,5.84821e+06
dill_det,excepted_endpoints,136
dill_det,exceptions,14
dill_det,hold_slack_ns,0.03219
dill_det,max_delays_ns,21.695
dill_det,period_ns,8.695
dill_det,power_mw,105.05
dill_det,setup_slack_ns,0.242531
dill_det,synth_cells,76976
dill_det,timed_endpoints,48331
dill_det,wire_length_um,5.7756e+06
