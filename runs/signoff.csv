name,figure,value
epe_channel,bench_cycles,4014
epe_channel,bench_latency_cycles,10
epe_channel,bench_samples_per_clock,16
epe_channel,cell_area_um2,125174
epe_channel,core_area_um2,468725
epe_channel,die_area_um2,749159
epe_channel,excepted_endpoints,0
epe_channel,exceptions,1
epe_channel,hold_slack_ns,0.119586
epe_channel,period_ns,7.142
epe_channel,power_mw,11.2853
epe_channel,setup_slack_ns,0.853786
epe_channel,synth_cells,5550
epe_channel,timed_endpoints,4554
epe_channel,wire_length_um,443123
epe_channel-g160,bench_cycles,4014
epe_channel-g160,bench_latency_cycles,10
epe_channel-g160,bench_samples_per_clock,16
epe_channel-g160,cell_area_um2,125010
epe_channel-g160,core_area_um2,468725
epe_channel-g160,die_area_um2,749159
epe_channel-g160,excepted_endpoints,0
epe_channel-g160,exceptions,1
epe_channel-g160,hold_slack_ns,0.123236
epe_channel-g160,period_ns,6.25
epe_channel-g160,power_mw,13.0485
epe_channel-g160,setup_slack_ns,0.192603
epe_channel-g160,synth_cells,5663
epe_channel-g160,timed_endpoints,4554
epe_channel-g160,wire_length_um,441608
epe_top,bench_cycles,4014
epe_top,bench_latency_cycles,10
epe_top,bench_samples_per_clock,16
epe_top,cell_area_um2,231871
epe_top,core_area_um2,986569
epe_top,die_area_um2,4.18715e+06
epe_top,excepted_endpoints,0
epe_top,exceptions,1
epe_top,hold_slack_ns,0.142016
epe_top,period_ns,7.142
epe_top,power_mw,87.2352
epe_top,setup_slack_ns,2.29065
epe_top,synth_cells,4380
epe_top,timed_endpoints,15905
epe_top,wire_length_um,2.10511e+06
epe_top-g160,bench_cycles,4014
epe_top-g160,bench_latency_cycles,10
epe_top-g160,bench_samples_per_clock,16
epe_top-g160,cell_area_um2,233595
epe_top-g160,core_area_um2,986569
epe_top-g160,die_area_um2,4.18715e+06
epe_top-g160,excepted_endpoints,0
epe_top-g160,exceptions,1
epe_top-g160,hold_slack_ns,0.14374
epe_top-g160,period_ns,6.25
epe_top-g160,power_mw,101.828
epe_top-g160,setup_slack_ns,1.42979
epe_top-g160,synth_cells,4385
epe_top-g160,timed_endpoints,15905
epe_top-g160,wire_length_um,2.10111e+06
