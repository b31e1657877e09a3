name,figure,value
ofe,bench_cycles,62621
ofe,bench_lanes,2
ofe,bench_pass_cycles,128
ofe,bench_strip_cycles,2324
ofe,cell_area_um2,32542.4
ofe,core_area_um2,63508.1
ofe,die_area_um2,65840.9
ofe,die_aspect_ratio,2
ofe,excepted_endpoints,1706
ofe,exceptions,14
ofe,frame_cycles_per_4_lanes,1.11559e+07
ofe,hold_slack_ns,0.001511
ofe,max_delays_ns,5.6734
ofe,period_ns,0.6734
ofe,power_mw,192.402
ofe,setup_slack_ns,0.011823
ofe,synth_cells,126835
ofe,timed_endpoints,249708
ofe,wire_length_um,1.09512e+06
