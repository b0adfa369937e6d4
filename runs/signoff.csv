name,figure,value
epe_channel,bench_cycles,4014
epe_channel,bench_latency_cycles,10
epe_channel,bench_samples_per_clock,16
epe_channel,cell_area_um2,166001
epe_channel,core_area_um2,520805
epe_channel,die_area_um2,801239
epe_channel,excepted_endpoints,0
epe_channel,exceptions,1
epe_channel,hold_slack_ns,0.128714
epe_channel,period_ns,7.142
epe_channel,power_mw,15.0677
epe_channel,setup_slack_ns,0.660198
epe_channel,synth_cells,7423
epe_channel,timed_endpoints,6337
epe_channel,wire_length_um,540968
epe_channel-eco,bench_cycles,4014
epe_channel-eco,bench_latency_cycles,10
epe_channel-eco,bench_samples_per_clock,16
epe_channel-eco,cell_area_um2,166001
epe_channel-eco,core_area_um2,520805
epe_channel-eco,die_area_um2,801239
epe_channel-eco,excepted_endpoints,0
epe_channel-eco,exceptions,1
epe_channel-eco,hold_slack_ns,0.128714
epe_channel-eco,period_ns,7.142
epe_channel-eco,power_mw,15.1099
epe_channel-eco,setup_slack_ns,0.660054
epe_channel-eco,synth_cells,7454
epe_channel-eco,timed_endpoints,6352
epe_channel-eco,wire_length_um,543376
epe_channel-g160,bench_cycles,4014
epe_channel-g160,bench_latency_cycles,10
epe_channel-g160,bench_samples_per_clock,16
epe_channel-g160,cell_area_um2,164187
epe_channel-g160,core_area_um2,520805
epe_channel-g160,die_area_um2,801239
epe_channel-g160,excepted_endpoints,0
epe_channel-g160,exceptions,1
epe_channel-g160,hold_slack_ns,0.101611
epe_channel-g160,period_ns,6.25
epe_channel-g160,power_mw,17.0017
epe_channel-g160,setup_slack_ns,0.208804
epe_channel-g160,synth_cells,7404
epe_channel-g160,timed_endpoints,6337
epe_channel-g160,wire_length_um,530088
epe_channel-g160-eco,bench_cycles,4014
epe_channel-g160-eco,bench_latency_cycles,10
epe_channel-g160-eco,bench_samples_per_clock,16
epe_channel-g160-eco,cell_area_um2,164187
epe_channel-g160-eco,core_area_um2,520805
epe_channel-g160-eco,die_area_um2,801239
epe_channel-g160-eco,excepted_endpoints,0
epe_channel-g160-eco,exceptions,1
epe_channel-g160-eco,hold_slack_ns,0.101611
epe_channel-g160-eco,period_ns,6.25
epe_channel-g160-eco,power_mw,17.0485
epe_channel-g160-eco,setup_slack_ns,0.20708
epe_channel-g160-eco,synth_cells,7423
epe_channel-g160-eco,timed_endpoints,6352
epe_channel-g160-eco,wire_length_um,532271
epe_top,bench_cycles,4014
epe_top,bench_latency_cycles,10
epe_top,bench_samples_per_clock,16
epe_top,cell_area_um2,234705
epe_top,core_area_um2,1.05337e+06
epe_top,die_area_um2,4.46821e+06
epe_top,excepted_endpoints,0
epe_top,exceptions,1
epe_top,hold_slack_ns,0.131012
epe_top,period_ns,7.142
epe_top,power_mw,103.768
epe_top,setup_slack_ns,2.35277
epe_top,synth_cells,4380
epe_top,timed_endpoints,15905
epe_top,wire_length_um,2.21846e+06
epe_top-eco,bench_cycles,4014
epe_top-eco,bench_latency_cycles,10
epe_top-eco,bench_samples_per_clock,16
epe_top-eco,cell_area_um2,234705
epe_top-eco,core_area_um2,1.05337e+06
epe_top-eco,die_area_um2,4.46821e+06
epe_top-eco,excepted_endpoints,0
epe_top-eco,exceptions,1
epe_top-eco,hold_slack_ns,0.131012
epe_top-eco,period_ns,7.142
epe_top-eco,power_mw,103.937
epe_top-eco,setup_slack_ns,2.35277
epe_top-eco,synth_cells,4380
epe_top-eco,timed_endpoints,15905
epe_top-eco,wire_length_um,2.21846e+06
epe_top-g160,bench_cycles,4014
epe_top-g160,bench_latency_cycles,10
epe_top-g160,bench_samples_per_clock,16
epe_top-g160,cell_area_um2,238869
epe_top-g160,core_area_um2,1.05337e+06
epe_top-g160,die_area_um2,4.46821e+06
epe_top-g160,excepted_endpoints,0
epe_top-g160,exceptions,1
epe_top-g160,hold_slack_ns,0.056636
epe_top-g160,period_ns,6.25
epe_top-g160,power_mw,118.578
epe_top-g160,setup_slack_ns,1.53814
epe_top-g160,synth_cells,4385
epe_top-g160,timed_endpoints,15905
epe_top-g160,wire_length_um,2.21036e+06
epe_top-g160-eco,bench_cycles,4014
epe_top-g160-eco,bench_latency_cycles,10
epe_top-g160-eco,bench_samples_per_clock,16
epe_top-g160-eco,cell_area_um2,238869
epe_top-g160-eco,core_area_um2,1.05337e+06
epe_top-g160-eco,die_area_um2,4.46821e+06
epe_top-g160-eco,excepted_endpoints,0
epe_top-g160-eco,exceptions,1
epe_top-g160-eco,hold_slack_ns,0.056636
epe_top-g160-eco,period_ns,6.25
epe_top-g160-eco,power_mw,118.766
epe_top-g160-eco,setup_slack_ns,1.53814
epe_top-g160-eco,synth_cells,4385
epe_top-g160-eco,timed_endpoints,15905
epe_top-g160-eco,wire_length_um,2.21036e+06
