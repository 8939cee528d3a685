source flow/config.tcl
source flow/libraries.tcl
set out $::env(STAGE_DIR)

read_db $::env(INPUT)
read_sdc $::env(SDC)
source flow/rc.tcl
set_dont_use $dont_use

detailed_placement
improve_placement
check_placement -verbose
global_connect
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -error_file $out/grid_$net_name.rpt
}

# placed timing, slow corner
estimate_parasitics -placement
report_checks -corner $timing_corner -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3 > $out/setup.rpt
report_checks -corner $timing_corner -path_delay max -sort_by_slack -format end -group_path_count 200 > $out/setup_ends.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

write_db $out/$design.odb
write_def $out/$design.def
