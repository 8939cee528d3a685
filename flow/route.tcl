source flow/config.tcl
source flow/libraries.tcl
source flow/sram_clock_report.tcl
source flow/clock_trunk.tcl
source flow/clock_gates.tcl
set out $::env(STAGE_DIR)

read_db $::env(INPUT)
set ::sram_hold_uncertainty $sram_hold_uncertainty_estimated
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/rc.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# The clock nets into the gates keep to the clock layers as well. On the signal layers they crossed
# the SRAMs on TopMetal1, where the detailed router left a loose patch that it could not remove.
keep_to_clock_layers [gate_clock_nets $block]

# port nets with release 2.0's wires
source flow/port_wires.tcl

# global route
# Part of Metal2 and Metal3 is held back for the pin access of the cells, which the
# global router does not see. Upper layers keep their whole capacity, since over the
# macros only Metal5 and TopMetal1 pass.
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
file delete $out/congestion.rpt
global_route -congestion_report_file $out/congestion.rpt

# repair on global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental

# fillers, then detailed route
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $out/drc.rpt
check_antennas -report_file $out/antenna.rpt
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -error_file $out/grid_$net_name.rpt
}

# saved before extraction, which drops the router's patches
write_db $out/$design.odb
write_def $out/$design.def

# routed timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out/$design.spef
read_spef $out/$design.spef
foreach corner [dict keys $corners] {
    report_checks -corner $corner -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 > $out/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 > $out/hold_$corner.rpt
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_design_area
if {[report_gate_timing $out/clock_gates.rpt $block]} {
    error "a ready input reaches a clock gate enable, see $out/clock_gates.rpt"
}

set sram_pins [sram_clock_pins $block]
report_sram_clock $out/sram_clock.rpt $sram_pins
report_sram_hold $out/sram_hold.rpt $sram_pins
