name,figure,value
stch,bench_cycles,34883
stch,bench_texels_per_cycle,0.8807
stch,cell_area_um2,26225
stch,core_area_um2,59359.2
stch,die_area_um2,60420.3
stch,excepted_endpoints,285
stch,exceptions,18
stch,hold_slack_ns,0.003386
stch,max_delays_ns,5.941
stch,period_ns,0.941
stch,power_mw,76.6616
stch,setup_slack_ns,-0.0139
stch,synth_cells,161184
stch,timed_endpoints,131622
stch,wire_length_um,1.0115e+06
