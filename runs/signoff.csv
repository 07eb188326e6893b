name,figure,value
dill_det,bench_pass_cycles,624
dill_det,bench_throughput_mbps,40.52
dill_det,cell_area_um2,1.53593e+06
dill_det,core_area_um2,5.74076e+06
dill_det,die_area_um2,5.84821e+06
dill_det,excepted_endpoints,138
dill_det,exceptions,14
dill_det,hold_slack_ns,-0.22005
dill_det,max_delays_ns,21.695
dill_det,period_ns,8.695
dill_det,power_mw,104.408
dill_det,setup_slack_ns,-0.068791
dill_det,synth_cells,77178
dill_det,timed_endpoints,48332
dill_det,wire_length_um,5.76486e+06
