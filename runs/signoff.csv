name,figure,value
matapedia_frc,bench_latency_cycles,2840
matapedia_frc,bench_tile_cycles,1849
matapedia_frc,cell_area_um2,10186.7
matapedia_frc,core_area_um2,43176.2
matapedia_frc,die_area_um2,47642.5
matapedia_frc,excepted_endpoints,544
matapedia_frc,exceptions,34
matapedia_frc,hold_slack_ns,0.004258
matapedia_frc,max_delays_ns,1.84175
matapedia_frc,period_ns,1
matapedia_frc,power_mw,106.893
matapedia_frc,setup_slack_ns,0.0679
matapedia_frc,synth_cells,58367
matapedia_frc,timed_endpoints,77563
matapedia_frc,wire_length_um,418531
matapedia_frc_1350,bench_latency_cycles,2885
matapedia_frc_1350,bench_tile_cycles,1894
matapedia_frc_1350,cell_area_um2,10186.7
matapedia_frc_1350,core_area_um2,43176.2
matapedia_frc_1350,die_area_um2,47642.5
matapedia_frc_1350,excepted_endpoints,544
matapedia_frc_1350,exceptions,34
matapedia_frc_1350,hold_slack_ns,0.004258
matapedia_frc_1350,max_delays_ns,1.74074
matapedia_frc_1350,period_ns,1
matapedia_frc_1350,power_mw,119.234
matapedia_frc_1350,setup_slack_ns,0.018149
matapedia_frc_1350,synth_cells,58367
matapedia_frc_1350,timed_endpoints,77563
matapedia_frc_1350,wire_length_um,418531
matapedia_frc_peak_floor,bench_latency_cycles,2837
matapedia_frc_peak_floor,bench_tile_cycles,1847
matapedia_frc_peak_floor,cell_area_um2,10206.5
matapedia_frc_peak_floor,core_area_um2,43176.2
matapedia_frc_peak_floor,die_area_um2,47642.5
matapedia_frc_peak_floor,excepted_endpoints,594
matapedia_frc_peak_floor,exceptions,34
matapedia_frc_peak_floor,hold_slack_ns,0.009881
matapedia_frc_peak_floor,max_delays_ns,1.84175
matapedia_frc_peak_floor,period_ns,1
matapedia_frc_peak_floor,power_mw,173.935
matapedia_frc_peak_floor,setup_slack_ns,0.007762
matapedia_frc_peak_floor,synth_cells,60701
matapedia_frc_peak_floor,timed_endpoints,74477
matapedia_frc_peak_floor,wire_length_um,406310
