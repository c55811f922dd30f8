name,figure,value
dds_channel,bench_dispatch_per_kclk,1000
dds_channel,bench_event_latency_clk,12
dds_channel,cell_area_um2,284451
dds_channel,core_area_um2,741117
dds_channel,die_area_um2,763500
dds_channel,excepted_endpoints,0
dds_channel,exceptions,4
dds_channel,hold_slack_ns,0.075525
dds_channel,period_ns,7.407
dds_channel,power_mw,14.5174
dds_channel,setup_slack_ns,1.16491
dds_channel,synth_cells,14247
dds_channel,timed_endpoints,13254
dds_channel,wire_length_um,765259
dds_channel_150,bench_dispatch_per_kclk,1000
dds_channel_150,bench_event_latency_clk,12
dds_channel_150,cell_area_um2,284451
dds_channel_150,core_area_um2,741117
dds_channel_150,die_area_um2,763500
dds_channel_150,excepted_endpoints,0
dds_channel_150,exceptions,4
dds_channel_150,hold_slack_ns,0.075525
dds_channel_150,period_ns,6.667
dds_channel_150,power_mw,16.1125
dds_channel_150,setup_slack_ns,0.766904
dds_channel_150,synth_cells,14247
dds_channel_150,timed_endpoints,13254
dds_channel_150,wire_length_um,765259
dds_top,bench_dispatch_per_kclk,1000
dds_top,bench_event_latency_clk,12
dds_top,cell_area_um2,374059
dds_top,core_area_um2,4.01736e+06
dds_top,die_area_um2,4.15951e+06
dds_top,excepted_endpoints,11222
dds_top,exceptions,16
dds_top,hold_slack_ns,0.072418
dds_top,max_delays_ns,17.407
dds_top,period_ns,7.407
dds_top,power_mw,79.0679
dds_top,setup_slack_ns,0.837873
dds_top,synth_cells,11979
dds_top,timed_endpoints,23039
dds_top,wire_length_um,1.50835e+06
dds_top_150,bench_dispatch_per_kclk,1000
dds_top_150,bench_event_latency_clk,12
dds_top_150,cell_area_um2,374059
dds_top_150,core_area_um2,4.01736e+06
dds_top_150,die_area_um2,4.15951e+06
dds_top_150,excepted_endpoints,11222
dds_top_150,exceptions,16
dds_top_150,hold_slack_ns,0.072418
dds_top_150,max_delays_ns,16.667
dds_top_150,period_ns,6.667
dds_top_150,power_mw,86.9082
dds_top_150,setup_slack_ns,0.489608
dds_top_150,synth_cells,11979
dds_top_150,timed_endpoints,23039
dds_top_150,wire_length_um,1.50835e+06
