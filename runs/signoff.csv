name,figure,value
forktail,bench_bytes_per_cycle,128
forktail,cell_area_um2,10222.8
forktail,core_area_um2,53806.5
forktail,die_area_um2,55104
forktail,excepted_endpoints,164
forktail,exceptions,13
forktail,hold_slack_ns,0.009229
forktail,max_delays_ns,0.8
forktail,period_ns,1
forktail,power_mw,148.144
forktail,setup_slack_ns,0.013165
forktail,synth_cells,44998
forktail,timed_endpoints,71256
forktail,wire_length_um,961592
forktail_eco,bench_bytes_per_cycle,128
forktail_eco,cell_area_um2,10288.8
forktail_eco,core_area_um2,53806.5
forktail_eco,die_area_um2,55104
forktail_eco,excepted_endpoints,164
forktail_eco,exceptions,13
forktail_eco,hold_slack_ns,0.008649
forktail_eco,max_delays_ns,0.8
forktail_eco,period_ns,1
forktail_eco,power_mw,148.542
forktail_eco,setup_slack_ns,0.010672
forktail_eco,synth_cells,45175
forktail_eco,timed_endpoints,71384
forktail_eco,wire_length_um,984728
forktail_fix,bench_bytes_per_cycle,128
forktail_fix,cell_area_um2,10105.7
forktail_fix,core_area_um2,53806.5
forktail_fix,die_area_um2,55104
forktail_fix,excepted_endpoints,164
forktail_fix,exceptions,13
forktail_fix,hold_slack_ns,0.008688
forktail_fix,max_delays_ns,0.8
forktail_fix,period_ns,1
forktail_fix,power_mw,148.021
forktail_fix,setup_slack_ns,0.011529
forktail_fix,synth_cells,45123
forktail_fix,timed_endpoints,71384
forktail_fix,wire_length_um,982557
forktail_recovery,bench_bytes_per_cycle,128
forktail_recovery,cell_area_um2,10104.6
forktail_recovery,core_area_um2,53806.5
forktail_recovery,die_area_um2,55104
forktail_recovery,excepted_endpoints,164
forktail_recovery,exceptions,13
forktail_recovery,hold_slack_ns,0.00867
forktail_recovery,max_delays_ns,0.8
forktail_recovery,period_ns,1
forktail_recovery,power_mw,147.826
forktail_recovery,setup_slack_ns,0.011526
forktail_recovery,synth_cells,45175
forktail_recovery,timed_endpoints,71384
forktail_recovery,wire_length_um,982119
read_channel,bench_bytes_per_cycle,128
read_channel,cell_area_um2,3076.1
read_channel,core_area_um2,4618.94
read_channel,die_area_um2,4936.2
read_channel,excepted_endpoints,1566
read_channel,exceptions,23
read_channel,hold_slack_ns,0.012506
read_channel,max_delays_ns,1.2
read_channel,period_ns,1
read_channel,power_mw,7.42655
read_channel,setup_slack_ns,0.027905
read_channel,synth_cells,11199
read_channel,timed_endpoints,20779
read_channel,wire_length_um,77401.9
read_channel_fix,bench_bytes_per_cycle,128
read_channel_fix,cell_area_um2,3106.63
read_channel_fix,core_area_um2,4618.94
read_channel_fix,die_area_um2,4936.2
read_channel_fix,excepted_endpoints,1566
read_channel_fix,exceptions,23
read_channel_fix,hold_slack_ns,0.012352
read_channel_fix,max_delays_ns,1.2
read_channel_fix,period_ns,1
read_channel_fix,power_mw,7.47471
read_channel_fix,setup_slack_ns,0.025317
read_channel_fix,synth_cells,11088
read_channel_fix,timed_endpoints,20779
read_channel_fix,wire_length_um,80002.5
