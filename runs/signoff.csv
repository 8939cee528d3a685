name,figure,value
congo_fpe,bench_ais_cycles,9
congo_fpe,bench_peak_from_ns,25731
congo_fpe,bench_peak_to_ns,77620
congo_fpe,bench_walk_cycles,3086
congo_fpe,cell_area_um2,714507
congo_fpe,core_area_um2,4.07826e+06
congo_fpe,die_area_um2,4.16892e+06
congo_fpe,excepted_endpoints,27595
congo_fpe,exceptions,21
congo_fpe,hold_slack_ns,0.073934
congo_fpe,max_delays_ns,18.695
congo_fpe,period_ns,8.695
congo_fpe,power_mw,66.7771
congo_fpe,setup_slack_ns,1.19022
congo_fpe,synth_cells,27038
congo_fpe,timed_endpoints,87736
congo_fpe,wire_length_um,3.02863e+06
