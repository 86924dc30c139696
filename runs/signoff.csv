name,figure,value
radiometer_slice,bench_cycles,22688
radiometer_slice,bench_stream_msps,230.02
radiometer_slice,bench_window_end_ns,49602
radiometer_slice,bench_window_start_ns,45150
radiometer_slice,cell_area_um2,281889
radiometer_slice,core_area_um2,1.3826e+06
radiometer_slice,die_area_um2,1.40445e+06
radiometer_slice,excepted_endpoints,0
radiometer_slice,exceptions,6
radiometer_slice,hold_slack_ns,0.062091
radiometer_slice,period_ns,8.695
radiometer_slice,power_mw,45.5247
radiometer_slice,setup_slack_ns,1.54392
radiometer_slice,synth_cells,12746
radiometer_slice,timed_endpoints,15531
radiometer_slice,wire_length_um,1.33236e+06
