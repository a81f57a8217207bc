name,figure,value
stch,bench_cycles,34883
stch,bench_texels_per_cycle,0.8807
stch,cell_area_um2,24630.6
stch,core_area_um2,59359.2
stch,die_area_um2,60420.3
stch,excepted_endpoints,285
stch,exceptions,18
stch,hold_slack_ns,0.004073
stch,max_delays_ns,5.941
stch,period_ns,0.941
stch,setup_slack_ns,-0.058322
stch,synth_cells,152453
stch,timed_endpoints,130960
stch,wire_length_um,966931
