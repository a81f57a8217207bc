name,figure,value
stch,bench_cycles,34887
stch,bench_texels_per_cycle,0.8806
stch,cell_area_um2,20857.3
stch,core_area_um2,50925.6
stch,die_area_um2,51907.5
stch,excepted_endpoints,285
stch,exceptions,18
stch,hold_slack_ns,0.00394
stch,max_delays_ns,5.941
stch,period_ns,0.941
stch,power_mw,77.6313
stch,setup_slack_ns,0.016607
stch,synth_cells,133214
stch,timed_endpoints,109588
stch,wire_length_um,887774
