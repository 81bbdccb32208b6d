name,figure,value
clct_slice,bench_cycles_per_frame,2
clct_slice,bench_latency_cycles,17
clct_slice,cell_area_um2,295377
clct_slice,core_area_um2,494674
clct_slice,die_area_um2,509213
clct_slice,excepted_endpoints,0
clct_slice,exceptions,3
clct_slice,hold_slack_ns,0.0696
clct_slice,period_ns,12.475
clct_slice,power_mw,32.0626
clct_slice,setup_slack_ns,0.137469
clct_slice,synth_cells,35172
clct_slice,timed_endpoints,19207
clct_slice,wire_length_um,1.81387e+06
lipari_clct,bench_cycles_per_frame,2
lipari_clct,bench_latency_cycles,17
lipari_clct,cell_area_um2,448688
lipari_clct,core_area_um2,7.35403e+06
lipari_clct,die_area_um2,7.48031e+06
lipari_clct,excepted_endpoints,1472
lipari_clct,exceptions,7
lipari_clct,hold_slack_ns,0.037582
lipari_clct,max_delays_ns,31
lipari_clct,period_ns,12.475
lipari_clct,power_mw,239.132
lipari_clct,setup_slack_ns,0.056801
lipari_clct,synth_cells,41599
lipari_clct,timed_endpoints,37451
lipari_clct,wire_length_um,3.77228e+06
