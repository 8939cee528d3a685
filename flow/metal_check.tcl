source flow/config.tcl
source flow/libraries.tcl
set out $::env(STAGE_DIR)

read_def $::env(INPUT)
set block [ord::get_db_block]
write_db $out/$design.odb
write_def $out/readback.def

proc violations {report} {
    set file [open $report]
    set count [regexp -all {violation type} [read $file]]
    close $file
    return $count
}

# the router's rule check and the antenna check, around each changed net and on the whole design
set counts [open $out/checks.tsv w]
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set file [open $::env(CHANGES)]
foreach line [split [string trim [read $file]] \n] {
    set name [lindex [split $line \t] 0]
    set net [$block findNet $name]
    set box [[$net getWire] getBBox]
    set xs [list [$box xMin] [$box xMax]]
    set ys [list [$box yMin] [$box yMax]]
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        lappend xs [$pin xMin] [$pin xMax]
        lappend ys [$pin yMin] [$pin yMax]
    }
    set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    set report $out/drc_[regsub -all {[^A-Za-z0-9_.]} $name _].rpt
    drt::check_drc -output_file $report -box $area
    puts $counts "drc $name\t[violations $report]"
    puts $counts "antenna $name\t[check_antennas -net $name]"
}
close $file

drt::check_drc -output_file $out/drc.rpt
puts $counts "drc_design\t[violations $out/drc.rpt]"
puts $counts "antenna_design\t[check_antennas -report_file $out/antenna.rpt]"
puts $counts "route\t[violations $::env(ROUTE_DRC)]"
close $counts
