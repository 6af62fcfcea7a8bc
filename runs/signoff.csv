name,figure,value
fpi_slice,bench_hit_latency_cycles,9
fpi_slice,bench_requests_per_cycle,1.977
fpi_slice,cell_area_um2,2620.29
fpi_slice,core_area_um2,9898.54
fpi_slice,die_area_um2,10339
fpi_slice,excepted_endpoints,0
fpi_slice,exceptions,3
fpi_slice,hold_slack_ns,0.00301
fpi_slice,period_ns,1.111
fpi_slice,power_mw,26.437
fpi_slice,setup_slack_ns,0.004462
fpi_slice,synth_cells,12828
fpi_slice,timed_endpoints,17889
fpi_slice,wire_length_um,213353
fpi_top,bench_hit_latency_cycles,9
fpi_top,bench_requests_per_cycle,1.976
fpi_top,cell_area_um2,10877.1
fpi_top,core_area_um2,111393
fpi_top,die_area_um2,112846
fpi_top,excepted_endpoints,509
fpi_top,exceptions,17
fpi_top,hold_slack_ns,0.001623
fpi_top,max_delays_ns,11.111
fpi_top,period_ns,1.111
fpi_top,power_mw,225.832
fpi_top,setup_slack_ns,0.007986
fpi_top,synth_cells,54043
fpi_top,timed_endpoints,81978
fpi_top,wire_length_um,996551
