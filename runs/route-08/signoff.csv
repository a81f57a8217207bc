name,figure,value
stch,bench_cycles,34888
stch,bench_texels_per_cycle,0.8805
stch,cell_area_um2,20667.5
stch,core_area_um2,50925.6
stch,die_area_um2,51907.5
stch,excepted_endpoints,285
stch,exceptions,18
stch,hold_slack_ns,0.000581
stch,max_delays_ns,5.941
stch,period_ns,0.941
stch,power_mw,77.2199
stch,setup_slack_ns,0.01519
stch,synth_cells,131806
stch,timed_endpoints,108930
stch,wire_length_um,890712
