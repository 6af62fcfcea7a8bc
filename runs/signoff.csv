name,figure,value
fpi_slice,bench_hit_latency_cycles,9
fpi_slice,bench_requests_per_cycle,1.984
fpi_slice,cell_area_um2,2620.29
fpi_slice,core_area_um2,9898.54
fpi_slice,die_area_um2,10339
fpi_slice,excepted_endpoints,0
fpi_slice,exceptions,3
fpi_slice,hold_slack_ns,0.00301
fpi_slice,period_ns,1.111
fpi_slice,power_mw,26.4861
fpi_slice,setup_slack_ns,0.004462
fpi_slice,synth_cells,12828
fpi_slice,timed_endpoints,17889
fpi_slice,wire_length_um,213353
fpi_top,bench_hit_latency_cycles,9
fpi_top,bench_requests_per_cycle,1.984
fpi_top,cell_area_um2,11308.3
fpi_top,core_area_um2,111393
fpi_top,die_area_um2,112846
fpi_top,excepted_endpoints,525
fpi_top,exceptions,17
fpi_top,hold_slack_ns,0.002816
fpi_top,max_delays_ns,11.111
fpi_top,period_ns,1.111
fpi_top,power_mw,229.76
fpi_top,setup_slack_ns,0.010417
fpi_top,synth_cells,56037
fpi_top,timed_endpoints,82478
fpi_top,wire_length_um,1.01258e+06
