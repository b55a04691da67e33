name,figure,value
xcdr,bench_fc128_adapt_ppm,0
xcdr,bench_fc128_latency_cycles,24
xcdr,bench_fc128_mblocks_per_s,424.989
xcdr,bench_lane_skew_ns,155.9
xcdr,cell_area_um2,7516.57
xcdr,core_area_um2,29118
xcdr,die_area_um2,29487.8
xcdr,excepted_endpoints,7252
xcdr,exceptions,22
xcdr,hold_slack_ns,0.002494
xcdr,max_delays_ns,1.19
xcdr,period_ns,0.9412
xcdr,power_mw,57.9864
xcdr,setup_slack_ns,0.005081
xcdr,synth_cells,48563
xcdr,timed_endpoints,41643
xcdr,wire_length_um,419933
