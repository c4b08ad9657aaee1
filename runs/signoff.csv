name,figure,value
tsc_rx,bench_cycles,101062
tsc_rx,bench_frame_cycles,16384
tsc_rx,bench_step_samples,64
tsc_rx,cell_area_um2,496360
tsc_rx,core_area_um2,1.22873e+06
tsc_rx,die_area_um2,1.2569e+06
tsc_rx,excepted_endpoints,1024
tsc_rx,exceptions,8
tsc_rx,hold_slack_ns,0.042553
tsc_rx,max_delays_ns,8.68
tsc_rx,period_ns,8.68
tsc_rx,power_mw,18.1131
tsc_rx,setup_slack_ns,0.707186
tsc_rx,synth_cells,22482
tsc_rx,timed_endpoints,26653
tsc_rx,wire_length_um,1.30792e+06
