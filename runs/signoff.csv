name,figure,value
xcdr,bench_fc128_adapt_ppm,0
xcdr,bench_fc128_latency_cycles,24
xcdr,bench_fc128_mblocks_per_s,424.989
xcdr,bench_lane_skew_ns,155.9
xcdr,cell_area_um2,7789.66
xcdr,core_area_um2,29673.5
xcdr,die_area_um2,30046.8
xcdr,excepted_endpoints,7374
xcdr,exceptions,23
xcdr,hold_slack_ns,0.00246
xcdr,max_delays_ns,1.19
xcdr,period_ns,0.9412
xcdr,power_mw,58.2458
xcdr,setup_slack_ns,0.011291
xcdr,synth_cells,48953
xcdr,timed_endpoints,41875
xcdr,wire_length_um,444442
