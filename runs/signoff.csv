name,figure,value
dds_channel,bench_dispatch_per_kclk,1000
dds_channel,bench_event_latency_clk,12
dds_channel,cell_area_um2,280869
dds_channel,core_area_um2,741117
dds_channel,die_area_um2,763500
dds_channel,excepted_endpoints,0
dds_channel,exceptions,4
dds_channel,hold_slack_ns,0.089502
dds_channel,period_ns,7.407
dds_channel,power_mw,19.0137
dds_channel,setup_slack_ns,0.36039
dds_channel,synth_cells,14577
dds_channel,timed_endpoints,13230
dds_channel,wire_length_um,853530
dds_top,bench_dispatch_per_kclk,1000
dds_top,bench_event_latency_clk,12
dds_top,cell_area_um2,397878
dds_top,core_area_um2,4.01736e+06
dds_top,die_area_um2,4.15951e+06
dds_top,excepted_endpoints,11222
dds_top,exceptions,16
dds_top,hold_slack_ns,0.067656
dds_top,max_delays_ns,17.407
dds_top,period_ns,7.407
dds_top,power_mw,102.973
dds_top,setup_slack_ns,0.534905
dds_top,synth_cells,16473
dds_top,timed_endpoints,22957
dds_top,wire_length_um,1.52259e+06
dds_top_eco,bench_dispatch_per_kclk,1000
dds_top_eco,bench_event_latency_clk,12
dds_top_eco,cell_area_um2,398936
dds_top_eco,core_area_um2,4.01736e+06
dds_top_eco,die_area_um2,4.15951e+06
dds_top_eco,excepted_endpoints,11222
dds_top_eco,exceptions,16
dds_top_eco,hold_slack_ns,0.083366
dds_top_eco,max_delays_ns,17.407
dds_top_eco,period_ns,7.407
dds_top_eco,power_mw,102.789
dds_top_eco,setup_slack_ns,0.594245
dds_top_eco,synth_cells,16476
dds_top_eco,timed_endpoints,22953
dds_top_eco,wire_length_um,1.55562e+06
