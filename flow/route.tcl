source flow/config.tcl
source flow/libraries.tcl
set out $::env(STAGE_DIR)

read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -]

# global route
global_route -congestion_report_file $out/congestion.rpt

# repair on global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental

# detailed route
filler_placement $fill_cells
global_connect
detailed_route -output_drc $out/drc.rpt
check_antennas -report_file $out/antenna.rpt
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -error_file $out/grid_$net_name.rpt
}

write_db $out/$design.odb
write_def $out/$design.def

# routed timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
foreach corner [dict keys $corners] {
    report_checks -corner $corner -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 > $out/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 > $out/hold_$corner.rpt
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
