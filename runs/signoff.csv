name,figure,value
congo_fpe,bench_ais_cycles,9
congo_fpe,bench_peak_from_ns,21175
congo_fpe,bench_peak_to_ns,73060
congo_fpe,bench_walk_cycles,3086
congo_fpe,cell_area_um2,718822
congo_fpe,core_area_um2,4.14631e+06
congo_fpe,die_area_um2,4.23769e+06
congo_fpe,excepted_endpoints,27554
congo_fpe,exceptions,21
congo_fpe,hold_slack_ns,0.082865
congo_fpe,max_delays_ns,18.695
congo_fpe,period_ns,8.695
congo_fpe,power_mw,99.3574
congo_fpe,setup_slack_ns,0.55617
congo_fpe,synth_cells,31195
congo_fpe,timed_endpoints,87083
congo_fpe,wire_length_um,3.0112e+06
