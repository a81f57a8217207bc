name,figure,value
stch,bench_cycles,34883
stch,bench_texels_per_cycle,0.8807
stch,cell_area_um2,24610.4
stch,core_area_um2,56945.4
stch,die_area_um2,57984.7
stch,excepted_endpoints,285
stch,exceptions,18
stch,hold_slack_ns,0.003793
stch,max_delays_ns,5.941
stch,period_ns,0.941
stch,power_mw,74.7689
stch,setup_slack_ns,0.012886
stch,synth_cells,152453
stch,timed_endpoints,130792
stch,wire_length_um,966499
