name,figure,value
stch,bench_cycles,34883
stch,bench_texels_per_cycle,0.8807
stch,cell_area_um2,26129.8
stch,core_area_um2,59359.2
stch,die_area_um2,60420.3
stch,excepted_endpoints,285
stch,exceptions,18
stch,hold_slack_ns,0.000245
stch,max_delays_ns,5.941
stch,period_ns,0.941
stch,power_mw,75.8057
stch,setup_slack_ns,-0.018066
stch,synth_cells,160447
stch,timed_endpoints,131036
stch,wire_length_um,1.00889e+06
