name,figure,value
congo_fpe,bench_ais_cycles,9
congo_fpe,bench_peak_from_ns,25818
congo_fpe,bench_peak_to_ns,76700
congo_fpe,bench_walk_cycles,3086
congo_fpe,cell_area_um2,798479
congo_fpe,core_area_um2,4.51081e+06
congo_fpe,die_area_um2,4.60612e+06
congo_fpe,excepted_endpoints,30243
congo_fpe,exceptions,21
congo_fpe,hold_slack_ns,0.097097
congo_fpe,max_delays_ns,18.695
congo_fpe,period_ns,8.695
congo_fpe,power_mw,79.3264
congo_fpe,setup_slack_ns,1.70836
congo_fpe,synth_cells,28434
congo_fpe,timed_endpoints,95966
congo_fpe,wire_length_um,3.40649e+06
congo_fpe_140,bench_ais_cycles,9
congo_fpe_140,bench_peak_from_ns,23926
congo_fpe_140,bench_peak_to_ns,66660
congo_fpe_140,bench_walk_cycles,3086
congo_fpe_140,cell_area_um2,798479
congo_fpe_140,core_area_um2,4.51081e+06
congo_fpe_140,die_area_um2,4.60612e+06
congo_fpe_140,excepted_endpoints,30243
congo_fpe_140,exceptions,21
congo_fpe_140,hold_slack_ns,0.097097
congo_fpe_140,max_delays_ns,17.142
congo_fpe_140,period_ns,7.142
congo_fpe_140,power_mw,93.4516
congo_fpe_140,setup_slack_ns,0.155359
congo_fpe_140,synth_cells,28434
congo_fpe_140,timed_endpoints,95966
congo_fpe_140,wire_length_um,3.40649e+06
congo_fpe_nonrev,bench_ais_cycles,9
congo_fpe_nonrev,bench_peak_from_ns,25818
congo_fpe_nonrev,bench_peak_to_ns,76700
congo_fpe_nonrev,bench_walk_cycles,3086
congo_fpe_nonrev,cell_area_um2,775226
congo_fpe_nonrev,core_area_um2,4.51081e+06
congo_fpe_nonrev,die_area_um2,4.60612e+06
congo_fpe_nonrev,excepted_endpoints,29735
congo_fpe_nonrev,exceptions,21
congo_fpe_nonrev,hold_slack_ns,0.078608
congo_fpe_nonrev,max_delays_ns,18.695
congo_fpe_nonrev,period_ns,8.695
congo_fpe_nonrev,power_mw,77.1792
congo_fpe_nonrev,setup_slack_ns,0.216883
congo_fpe_nonrev,synth_cells,28560
congo_fpe_nonrev,timed_endpoints,94898
congo_fpe_nonrev,wire_length_um,3.27303e+06
congo_fpe_v3,bench_ais_cycles,9
congo_fpe_v3,bench_peak_from_ns,25818
congo_fpe_v3,bench_peak_to_ns,76700
congo_fpe_v3,bench_walk_cycles,3086
congo_fpe_v3,cell_area_um2,787402
congo_fpe_v3,core_area_um2,4.51081e+06
congo_fpe_v3,die_area_um2,4.60612e+06
congo_fpe_v3,excepted_endpoints,30279
congo_fpe_v3,exceptions,21
congo_fpe_v3,hold_slack_ns,0.071689
congo_fpe_v3,max_delays_ns,18.695
congo_fpe_v3,period_ns,8.695
congo_fpe_v3,power_mw,78.947
congo_fpe_v3,setup_slack_ns,1.54417
congo_fpe_v3,synth_cells,28560
congo_fpe_v3,timed_endpoints,95986
congo_fpe_v3,wire_length_um,3.20436e+06
congo_fpe_v31,bench_ais_cycles,9
congo_fpe_v31,bench_peak_from_ns,25818
congo_fpe_v31,bench_peak_to_ns,76700
congo_fpe_v31,bench_walk_cycles,3086
congo_fpe_v31,cell_area_um2,787402
congo_fpe_v31,core_area_um2,4.51081e+06
congo_fpe_v31,die_area_um2,4.60612e+06
congo_fpe_v31,excepted_endpoints,30279
congo_fpe_v31,exceptions,21
congo_fpe_v31,hold_slack_ns,0.071689
congo_fpe_v31,max_delays_ns,18.695
congo_fpe_v31,period_ns,8.695
congo_fpe_v31,power_mw,78.9483
congo_fpe_v31,setup_slack_ns,1.54232
congo_fpe_v31,synth_cells,28454
congo_fpe_v31,timed_endpoints,95986
congo_fpe_v31,wire_length_um,3.20549e+06
