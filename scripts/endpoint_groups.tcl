# Worst setup slack of each endpoint group of a placed or routed database at the slow corner, on
# the router's estimate or given parasitics: registers by their unit, the pins of each macro,
# the spare cells together, and the output ports.
# Rows: group, endpoints, worst slack, worst endpoint.
source flow/config.tcl
source flow/libraries.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/rc.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
set corner [lindex [dict keys $corners] 0]

set groups {}
foreach path [find_timing_paths -corner $corner -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {[get_property $pin is_port]} {
        set group ports
    } else {
        set inst [get_cells -of_objects $pin]
        set unit [lindex [split [string map {\\ ""} [get_full_name $inst]] .] 0]
        regsub {^spare_[0-9]+_.*} $unit spares unit
        set group [expr {[get_property $inst ref_name] in $macro_masters ? "[string map {\\ ""} [get_full_name $inst]] pins" : $unit}]
    }
    if {![dict exists $groups $group] || $slack < [lindex [dict get $groups $group] 1]} {
        set count [expr {[dict exists $groups $group] ? [lindex [dict get $groups $group] 0] : 0}]
        dict set groups $group [list $count $slack $name]
    }
    dict set groups $group [lreplace [dict get $groups $group] 0 0 [expr {[lindex [dict get $groups $group] 0] + 1}]]
}
set out [open $::env(REPORT) w]
foreach {group row} [lsort -stride 2 -index {1 1} -real $groups] {
    puts $out [format "%-28s %6d %8.3f  %s" $group {*}$row]
}
close $out

# the worst path of each group in full, for scripts/path_summary.py
set paths [open $::env(REPORT).paths w]
close $paths
foreach {group row} $groups {
    set file [open $::env(REPORT).paths a]
    puts $file "group: $group"
    close $file
    set end [get_pins -quiet [lindex $row 2]]
    if {[llength $end] == 0} {
        set end [get_ports [lindex $row 2]]
    }
    report_checks -corner $corner -path_delay max -to $end -fields {cap} -digits 3 -format full_clock_expanded \
        >> $::env(REPORT).paths
}
