name,figure,value
epe_channel,bench_cycles,4014
epe_channel,bench_latency_cycles,10
epe_channel,bench_samples_per_clock,16
epe_channel,cell_area_um2,157633
epe_channel,core_area_um2,520805
epe_channel,die_area_um2,801239
epe_channel,excepted_endpoints,0
epe_channel,exceptions,2
epe_channel,hold_slack_ns,0.117821
epe_channel,period_ns,7.142
epe_channel,power_mw,14.9211
epe_channel,setup_slack_ns,0.654999
epe_channel,synth_cells,7423
epe_channel,timed_endpoints,5200
epe_channel,wire_length_um,535139
epe_top,bench_cycles,4014
epe_top,bench_latency_cycles,10
epe_top,bench_samples_per_clock,16
epe_top,cell_area_um2,232782
epe_top,core_area_um2,1.05337e+06
epe_top,die_area_um2,4.46821e+06
epe_top,excepted_endpoints,0
epe_top,exceptions,2
epe_top,hold_slack_ns,0.04079
epe_top,period_ns,7.142
epe_top,power_mw,102.303
epe_top,setup_slack_ns,2.2202
epe_top,synth_cells,4380
epe_top,timed_endpoints,13400
epe_top,wire_length_um,2.22127e+06
