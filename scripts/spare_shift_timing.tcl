# paths from and into the spare flops in shift mode, on the sign-off run's layout and parasitics
set run $::env(RUN)
set corner $::env(CORNER)
foreach lib [list $::env(CELL_LIB) {*}$::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $run/layout/final.odb
set spef $run/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
source $::env(SDC_HELPER)
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
if {[info exists ::env(EXTRA_SDC)]} {
    read_sdc $::env(EXTRA_SDC)
}

# The timer holds a clock gate's output at 0 when its enable is tied low, whatever its test
# enable. In shift mode scan_en opens the spare gates, so their enables are set as the test
# enable leaves them.
set gates [get_cells spare_*_gate_0]
set flops [get_cells spare_*_flop_*]
if {[llength $gates] == 0 || [llength $flops] != 2 * [llength $gates]} {
    error "[llength $gates] spare gates and [llength $flops] spare flops"
}
set_case_analysis 1 [get_pins -of_objects $gates -filter "name == GATE"]

# every spare flop clocked, then the worst path out of and into each
set unclocked [lmap flop $flops {
    if {[llength [get_property [get_pins [get_full_name $flop]/CLK] clocks]]} { continue }
    get_full_name $flop
}]
set worst {}
foreach {delay direction} {max from max to min from min to} {
    set paths [find_timing_paths -$direction $flops -path_delay $delay -group_path_count [llength $flops] \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    set slacks [lsort -real [lmap path $paths {get_property $path slack}]]
    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
    if {[llength $paths] == 0} {
        error "no $kind paths $direction the spare flops"
    }
    set first [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]}]] 0]
    puts [format "%s %s spare flops: %d paths, worst %.3f ns, %s to %s" $kind $direction [llength $paths] {*}$first]
    lappend worst [lindex $first 0]
}
set failed [expr {[llength $unclocked] > 0 || [tcl::mathfunc::min {*}$worst] < 0}]
foreach flop $unclocked {
    puts "     $flop has no clock"
}
puts [format "spare shift timing %s: %s, worst slack %.3f ns, %d spare flops, %d unclocked" $corner \
    [expr {$failed ? "FAIL" : "PASS"}] [tcl::mathfunc::min {*}$worst] [llength $flops] [llength $unclocked]]
exit $failed
