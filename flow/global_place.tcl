source flow/config.tcl
source flow/libraries.tcl
set out $::env(STAGE_DIR)

read_db $::env(INPUT)
read_sdc $::env(SDC)
source flow/rc.tcl
set_dont_use $dont_use

global_placement -timing_driven -routability_driven -density $place_density

source flow/scan_stitch.tcl

# a buffer at every port, after the scan ports are stitched
buffer_ports
global_placement -incremental -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
repair_design -max_utilization [expr {100 * $utilization}]
global_connect

if {![check_setup -unconstrained_endpoints -verbose]} {
    error "unconstrained endpoints after scan stitching"
}
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $out/$design.odb
write_def $out/$design.def
