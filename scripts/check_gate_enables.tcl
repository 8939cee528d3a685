source flow/config.tcl
source flow/libraries.tcl
source flow/clock_trunk.tcl
source flow/clock_gates.tcl
read_db $::env(INPUT)
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    source $::env(EDIT)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/rc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set crossings [report_gate_timing $::env(REPORT) [ord::get_db_block]]
if {$crossings} {
    puts "gate enables: FAIL, $crossings reached from a ready input"
    exit 1
}
puts "gate enables: PASS, none reached from a ready input"
