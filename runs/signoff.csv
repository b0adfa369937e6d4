name,figure,value
epe_channel,bench_cycles,4014
epe_channel,bench_latency_cycles,10
epe_channel,bench_samples_per_clock,16
epe_channel,cell_area_um2,158845
epe_channel,core_area_um2,520805
epe_channel,die_area_um2,801239
epe_channel,excepted_endpoints,0
epe_channel,exceptions,1
epe_channel,hold_slack_ns,0.11527
epe_channel,period_ns,7.142
epe_channel,power_mw,15.0567
epe_channel,setup_slack_ns,0.669498
epe_channel,synth_cells,7423
epe_channel,timed_endpoints,6337
epe_channel,wire_length_um,537471
epe_top,bench_cycles,4014
epe_top,bench_latency_cycles,10
epe_top,bench_samples_per_clock,16
epe_top,cell_area_um2,229115
epe_top,core_area_um2,1.05337e+06
epe_top,die_area_um2,4.46821e+06
epe_top,excepted_endpoints,0
epe_top,exceptions,1
epe_top,hold_slack_ns,0.136537
epe_top,period_ns,7.142
epe_top,power_mw,103.386
epe_top,setup_slack_ns,2.22526
epe_top,synth_cells,4380
epe_top,timed_endpoints,15905
epe_top,wire_length_um,2.21137e+06
