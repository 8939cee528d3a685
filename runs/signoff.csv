name,figure,value
congo_fpe,bench_ais_cycles,9
congo_fpe,bench_peak_from_ns,21175
congo_fpe,bench_peak_to_ns,73060
congo_fpe,bench_walk_cycles,3086
congo_fpe,cell_area_um2,718346
congo_fpe,core_area_um2,4.14708e+06
congo_fpe,die_area_um2,4.23847e+06
congo_fpe,excepted_endpoints,27554
congo_fpe,exceptions,21
congo_fpe,hold_slack_ns,0.099843
congo_fpe,max_delays_ns,18.695
congo_fpe,period_ns,8.695
congo_fpe,power_mw,99.9444
congo_fpe,setup_slack_ns,0.924942
congo_fpe,synth_cells,31244
congo_fpe,timed_endpoints,87083
congo_fpe,wire_length_um,3.03706e+06
