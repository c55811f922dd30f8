name,figure,value
dds_channel,bench_dispatch_per_kclk,1000
dds_channel,bench_event_latency_clk,12
dds_channel,cell_area_um2,285862
dds_channel,core_area_um2,741117
dds_channel,die_area_um2,763500
dds_channel,excepted_endpoints,0
dds_channel,exceptions,4
dds_channel,hold_slack_ns,0.085467
dds_channel,period_ns,7.407
dds_channel,power_mw,14.951
dds_channel,setup_slack_ns,1.0516
dds_channel,synth_cells,14278
dds_channel,timed_endpoints,13008
dds_channel,wire_length_um,801191
dds_channel_150,bench_dispatch_per_kclk,1000
dds_channel_150,bench_event_latency_clk,12
dds_channel_150,cell_area_um2,285862
dds_channel_150,core_area_um2,741117
dds_channel_150,die_area_um2,763500
dds_channel_150,excepted_endpoints,0
dds_channel_150,exceptions,4
dds_channel_150,hold_slack_ns,0.085467
dds_channel_150,period_ns,6.667
dds_channel_150,power_mw,16.5522
dds_channel_150,setup_slack_ns,0.615136
dds_channel_150,synth_cells,14278
dds_channel_150,timed_endpoints,13008
dds_channel_150,wire_length_um,801191
dds_top,bench_dispatch_per_kclk,1000
dds_top,bench_event_latency_clk,12
dds_top,cell_area_um2,377074
dds_top,core_area_um2,4.01736e+06
dds_top,die_area_um2,4.15951e+06
dds_top,excepted_endpoints,10256
dds_top,exceptions,16
dds_top,hold_slack_ns,0.05563
dds_top,max_delays_ns,17.407
dds_top,period_ns,7.407
dds_top,power_mw,81.2498
dds_top,setup_slack_ns,0.848027
dds_top,synth_cells,12032
dds_top,timed_endpoints,22655
dds_top,wire_length_um,1.51818e+06
dds_top_150,bench_dispatch_per_kclk,1000
dds_top_150,bench_event_latency_clk,12
dds_top_150,cell_area_um2,377074
dds_top_150,core_area_um2,4.01736e+06
dds_top_150,die_area_um2,4.15951e+06
dds_top_150,excepted_endpoints,10256
dds_top_150,exceptions,16
dds_top_150,hold_slack_ns,0.05563
dds_top_150,max_delays_ns,16.667
dds_top_150,period_ns,6.667
dds_top_150,power_mw,89.1235
dds_top_150,setup_slack_ns,0.440719
dds_top_150,synth_cells,12032
dds_top_150,timed_endpoints,22655
dds_top_150,wire_length_um,1.51818e+06
