name,figure,value
tsc_rx,bench_cycles,101062
tsc_rx,bench_frame_cycles,16384
tsc_rx,bench_step_samples,64
tsc_rx,cell_area_um2,500381
tsc_rx,core_area_um2,1.22873e+06
tsc_rx,die_area_um2,1.2569e+06
tsc_rx,excepted_endpoints,1024
tsc_rx,exceptions,8
tsc_rx,hold_slack_ns,0.040327
tsc_rx,max_delays_ns,8.68
tsc_rx,period_ns,8.68
tsc_rx,power_mw,18.3624
tsc_rx,setup_slack_ns,0.219773
tsc_rx,synth_cells,22789
tsc_rx,timed_endpoints,26491
tsc_rx,wire_length_um,1.342e+06
tsc_top,bench_cycles,101062
tsc_top,bench_frame_cycles,16384
tsc_top,bench_step_samples,64
tsc_top,cell_area_um2,285639
tsc_top,core_area_um2,7.32392e+06
tsc_top,die_area_um2,7.40419e+06
tsc_top,excepted_endpoints,8064
tsc_top,exceptions,12
tsc_top,frame_cycles_per_step_sample,256
tsc_top,hold_slack_ns,0.049319
tsc_top,max_delays_ns,8.68
tsc_top,period_ns,8.68
tsc_top,power_mw,86.0095
tsc_top,setup_slack_ns,0.458287
tsc_top,synth_cells,9673
tsc_top,timed_endpoints,22657
tsc_top,wire_length_um,1.18678e+06
tsc_top_1_1,bench_cycles,101062
tsc_top_1_1,bench_frame_cycles,16384
tsc_top_1_1,bench_step_samples,64
tsc_top_1_1,cell_area_um2,289041
tsc_top_1_1,core_area_um2,7.32392e+06
tsc_top_1_1,die_area_um2,7.40419e+06
tsc_top_1_1,excepted_endpoints,7986
tsc_top_1_1,exceptions,12
tsc_top_1_1,frame_cycles_per_step_sample,256
tsc_top_1_1,hold_slack_ns,0.045556
tsc_top_1_1,max_delays_ns,8.68
tsc_top_1_1,period_ns,8.68
tsc_top_1_1,power_mw,86.0975
tsc_top_1_1,setup_slack_ns,0.531373
tsc_top_1_1,synth_cells,9629
tsc_top_1_1,timed_endpoints,22656
tsc_top_1_1,wire_length_um,1.19902e+06
