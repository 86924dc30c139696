name,figure,value
radiometer_backend,bench_cycles,176408
radiometer_backend,bench_stream_msps,230.02
radiometer_backend,bench_window_end_ns,652574
radiometer_backend,bench_window_start_ns,650566
radiometer_backend,cell_area_um2,265554
radiometer_backend,core_area_um2,9.2635e+06
radiometer_backend,die_area_um2,9.32347e+06
radiometer_backend,excepted_endpoints,954
radiometer_backend,exceptions,45
radiometer_backend,hold_slack_ns,0.089198
radiometer_backend,max_delays_ns,28
radiometer_backend,period_ns,8.695
radiometer_backend,power_mw,206.594
radiometer_backend,setup_slack_ns,0.645676
radiometer_backend,synth_cells,8998
radiometer_backend,timed_endpoints,32243
radiometer_backend,wire_length_um,1.95106e+06
radiometer_backend_125,bench_cycles,185343
radiometer_backend_125,bench_stream_msps,250
radiometer_backend_125,bench_window_end_ns,639869
radiometer_backend_125,bench_window_start_ns,638021
radiometer_backend_125,cell_area_um2,278848
radiometer_backend_125,core_area_um2,9.2635e+06
radiometer_backend_125,die_area_um2,9.32347e+06
radiometer_backend_125,excepted_endpoints,978
radiometer_backend_125,exceptions,45
radiometer_backend_125,hold_slack_ns,0.07417
radiometer_backend_125,max_delays_ns,28
radiometer_backend_125,period_ns,8
radiometer_backend_125,power_mw,224.091
radiometer_backend_125,setup_slack_ns,0.585267
radiometer_backend_125,synth_cells,9579
radiometer_backend_125,timed_endpoints,33372
radiometer_backend_125,wire_length_um,1.9837e+06
radiometer_backend_125_metal_eco,bench_cycles,185343
radiometer_backend_125_metal_eco,bench_stream_msps,250
radiometer_backend_125_metal_eco,bench_window_end_ns,639869
radiometer_backend_125_metal_eco,bench_window_start_ns,638021
radiometer_backend_125_metal_eco,cell_area_um2,288281
radiometer_backend_125_metal_eco,core_area_um2,9.2635e+06
radiometer_backend_125_metal_eco,die_area_um2,9.32347e+06
radiometer_backend_125_metal_eco,excepted_endpoints,986
radiometer_backend_125_metal_eco,exceptions,45
radiometer_backend_125_metal_eco,hold_slack_ns,0.072391
radiometer_backend_125_metal_eco,max_delays_ns,28
radiometer_backend_125_metal_eco,period_ns,8
radiometer_backend_125_metal_eco,power_mw,225.385
radiometer_backend_125_metal_eco,setup_slack_ns,0.525645
radiometer_backend_125_metal_eco,synth_cells,9651
radiometer_backend_125_metal_eco,timed_endpoints,33376
radiometer_backend_125_metal_eco,wire_length_um,1.98985e+06
radiometer_backend_125_spares,bench_cycles,185343
radiometer_backend_125_spares,bench_stream_msps,250
radiometer_backend_125_spares,bench_window_end_ns,639869
radiometer_backend_125_spares,bench_window_start_ns,638021
radiometer_backend_125_spares,cell_area_um2,288281
radiometer_backend_125_spares,core_area_um2,9.2635e+06
radiometer_backend_125_spares,die_area_um2,9.32347e+06
radiometer_backend_125_spares,excepted_endpoints,978
radiometer_backend_125_spares,exceptions,45
radiometer_backend_125_spares,hold_slack_ns,0.072386
radiometer_backend_125_spares,max_delays_ns,28
radiometer_backend_125_spares,period_ns,8
radiometer_backend_125_spares,power_mw,225.382
radiometer_backend_125_spares,setup_slack_ns,0.527616
radiometer_backend_125_spares,synth_cells,9579
radiometer_backend_125_spares,timed_endpoints,33372
radiometer_backend_125_spares,wire_length_um,1.98423e+06
radiometer_backend_512,bench_cycles,347987
radiometer_backend_512,bench_stream_msps,230.02
radiometer_backend_512,bench_window_end_ns,1.29988e+06
radiometer_backend_512,bench_window_start_ns,1.29565e+06
radiometer_backend_512,cell_area_um2,285732
radiometer_backend_512,core_area_um2,1.23597e+07
radiometer_backend_512,die_area_um2,1.24278e+07
radiometer_backend_512,excepted_endpoints,986
radiometer_backend_512,exceptions,45
radiometer_backend_512,hold_slack_ns,0.029243
radiometer_backend_512,max_delays_ns,36.695
radiometer_backend_512,period_ns,8.695
radiometer_backend_512,power_mw,237.047
radiometer_backend_512,setup_slack_ns,0.278486
radiometer_backend_512,synth_cells,9648
radiometer_backend_512,timed_endpoints,33711
radiometer_backend_512,wire_length_um,2.11204e+06
radiometer_backend_512_low_power,bench_cycles,347987
radiometer_backend_512_low_power,bench_stream_msps,230.02
radiometer_backend_512_low_power,bench_window_end_ns,1.29988e+06
radiometer_backend_512_low_power,bench_window_start_ns,1.29565e+06
radiometer_backend_512_low_power,cell_area_um2,289255
radiometer_backend_512_low_power,core_area_um2,1.23597e+07
radiometer_backend_512_low_power,die_area_um2,1.24278e+07
radiometer_backend_512_low_power,excepted_endpoints,986
radiometer_backend_512_low_power,exceptions,45
radiometer_backend_512_low_power,hold_slack_ns,0.080851
radiometer_backend_512_low_power,max_delays_ns,36.695
radiometer_backend_512_low_power,period_ns,8.695
radiometer_backend_512_low_power,power_mw,231.326
radiometer_backend_512_low_power,setup_slack_ns,0.304333
radiometer_backend_512_low_power,synth_cells,9707
radiometer_backend_512_low_power,timed_endpoints,33759
radiometer_backend_512_low_power,wire_length_um,2.06729e+06
radiometer_backend_eco,bench_cycles,176408
radiometer_backend_eco,bench_stream_msps,230.02
radiometer_backend_eco,bench_window_end_ns,652574
radiometer_backend_eco,bench_window_start_ns,650566
radiometer_backend_eco,cell_area_um2,274410
radiometer_backend_eco,core_area_um2,9.2635e+06
radiometer_backend_eco,die_area_um2,9.32347e+06
radiometer_backend_eco,excepted_endpoints,978
radiometer_backend_eco,exceptions,45
radiometer_backend_eco,hold_slack_ns,0.070397
radiometer_backend_eco,max_delays_ns,28
radiometer_backend_eco,period_ns,8.695
radiometer_backend_eco,power_mw,207.159
radiometer_backend_eco,setup_slack_ns,0.469405
radiometer_backend_eco,synth_cells,9572
radiometer_backend_eco,timed_endpoints,33361
radiometer_backend_eco,wire_length_um,2.08021e+06
radiometer_slice,bench_cycles,22688
radiometer_slice,bench_stream_msps,230.02
radiometer_slice,bench_window_end_ns,49602
radiometer_slice,bench_window_start_ns,45150
radiometer_slice,cell_area_um2,282014
radiometer_slice,core_area_um2,1.39252e+06
radiometer_slice,die_area_um2,1.41449e+06
radiometer_slice,excepted_endpoints,0
radiometer_slice,exceptions,6
radiometer_slice,hold_slack_ns,0.06579
radiometer_slice,period_ns,8.695
radiometer_slice,power_mw,45.6804
radiometer_slice,setup_slack_ns,1.14377
radiometer_slice,synth_cells,12746
radiometer_slice,timed_endpoints,15531
radiometer_slice,wire_length_um,1.34907e+06
radiometer_slice_125,bench_cycles,22688
radiometer_slice_125,bench_stream_msps,250
radiometer_slice_125,bench_window_end_ns,45637
radiometer_slice_125,bench_window_start_ns,41541
radiometer_slice_125,cell_area_um2,278088
radiometer_slice_125,core_area_um2,1.39252e+06
radiometer_slice_125,die_area_um2,1.41449e+06
radiometer_slice_125,excepted_endpoints,0
radiometer_slice_125,exceptions,6
radiometer_slice_125,hold_slack_ns,0.051767
radiometer_slice_125,period_ns,8
radiometer_slice_125,power_mw,49.4344
radiometer_slice_125,setup_slack_ns,0.851487
radiometer_slice_125,synth_cells,12746
radiometer_slice_125,timed_endpoints,15531
radiometer_slice_125,wire_length_um,1.2917e+06
radiometer_slice_125_spares,bench_cycles,22688
radiometer_slice_125_spares,bench_stream_msps,250
radiometer_slice_125_spares,bench_window_end_ns,45637
radiometer_slice_125_spares,bench_window_start_ns,41541
radiometer_slice_125_spares,cell_area_um2,282511
radiometer_slice_125_spares,core_area_um2,1.39252e+06
radiometer_slice_125_spares,die_area_um2,1.41449e+06
radiometer_slice_125_spares,excepted_endpoints,0
radiometer_slice_125_spares,exceptions,6
radiometer_slice_125_spares,hold_slack_ns,0.014447
radiometer_slice_125_spares,period_ns,8
radiometer_slice_125_spares,power_mw,49.5843
radiometer_slice_125_spares,setup_slack_ns,0.752571
radiometer_slice_125_spares,synth_cells,12746
radiometer_slice_125_spares,timed_endpoints,15531
radiometer_slice_125_spares,wire_length_um,1.29979e+06
radiometer_slice_512,bench_cycles,44704
radiometer_slice_512,bench_stream_msps,230.02
radiometer_slice_512,bench_window_end_ns,98572
radiometer_slice_512,bench_window_start_ns,89668
radiometer_slice_512,cell_area_um2,286546
radiometer_slice_512,core_area_um2,1.93551e+06
radiometer_slice_512,die_area_um2,1.96151e+06
radiometer_slice_512,excepted_endpoints,0
radiometer_slice_512,exceptions,6
radiometer_slice_512,hold_slack_ns,0.038201
radiometer_slice_512,period_ns,8.695
radiometer_slice_512,power_mw,52.3563
radiometer_slice_512,setup_slack_ns,0.635969
radiometer_slice_512,synth_cells,12808
radiometer_slice_512,timed_endpoints,15780
radiometer_slice_512,wire_length_um,1.37106e+06
radiometer_slice_512_low_power,bench_cycles,44704
radiometer_slice_512_low_power,bench_stream_msps,230.02
radiometer_slice_512_low_power,bench_window_end_ns,98572
radiometer_slice_512_low_power,bench_window_start_ns,89668
radiometer_slice_512_low_power,cell_area_um2,282718
radiometer_slice_512_low_power,core_area_um2,1.93551e+06
radiometer_slice_512_low_power,die_area_um2,1.96151e+06
radiometer_slice_512_low_power,excepted_endpoints,0
radiometer_slice_512_low_power,exceptions,6
radiometer_slice_512_low_power,hold_slack_ns,0.053272
radiometer_slice_512_low_power,period_ns,8.695
radiometer_slice_512_low_power,power_mw,51.4885
radiometer_slice_512_low_power,setup_slack_ns,0.533253
radiometer_slice_512_low_power,synth_cells,12820
radiometer_slice_512_low_power,timed_endpoints,15786
radiometer_slice_512_low_power,wire_length_um,1.39917e+06
