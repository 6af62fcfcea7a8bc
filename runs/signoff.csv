name,figure,value
fpi_slice,bench_hit_latency_cycles,9
fpi_slice,bench_requests_per_cycle,1.976
fpi_slice,cell_area_um2,2514.79
fpi_slice,core_area_um2,9898.54
fpi_slice,die_area_um2,10339
fpi_slice,excepted_endpoints,0
fpi_slice,exceptions,3
fpi_slice,hold_slack_ns,0.00263
fpi_slice,period_ns,1.111
fpi_slice,power_mw,26.2974
fpi_slice,setup_slack_ns,0.009584
fpi_slice,synth_cells,12532
fpi_slice,timed_endpoints,17889
fpi_slice,wire_length_um,194799
