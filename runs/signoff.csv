name,figure,value
clct_slice,bench_cycles_per_frame,2
clct_slice,bench_latency_cycles,17
clct_slice,cell_area_um2,273027
clct_slice,core_area_um2,494674
clct_slice,die_area_um2,509213
clct_slice,excepted_endpoints,0
clct_slice,exceptions,4
clct_slice,hold_slack_ns,0.069029
clct_slice,period_ns,12.475
clct_slice,power_mw,31.5531
clct_slice,setup_slack_ns,0.113886
clct_slice,synth_cells,35172
clct_slice,timed_endpoints,15382
clct_slice,wire_length_um,1.67646e+06
