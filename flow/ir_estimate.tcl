source flow/config.tcl
source flow/libraries.tcl
set out $::env(STAGE_DIR)

read_db $::env(INPUT)
read_sdc $::env(SDC)
source flow/rc.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corner [sta::find_corner $timing_corner]

# activity for the planned peak power, from two readings
set_power_activity -global -activity 0.1
set low [lindex [sta::design_power $corner] 3]
set_power_activity -global -activity 0.3
set high [lindex [sta::design_power $corner] 3]
set activity [expr {0.1 + 0.2 * ($peak_power - $low) / ($high - $low)}]
set_power_activity -global -activity $activity
set power [lindex [sta::design_power $corner] 3]
report_power -corner $timing_corner > $out/power.rpt

# sources at the taps
set report [open $out/ir.rpt w]
puts $report [format "activity %.3f for %.1f mW" $activity [expr {1000 * $power}]]
foreach net_name {VDD VSS} {
    set volts [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]
    set sources [open $out/taps_$net_name.csv w]
    foreach pin [[$block findBTerm $net_name] getBPins] {
        set box [lindex [$pin getBoxes] 0]
        puts $sources [format "%.3f, %.3f, %.3f, %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {([$box xMax] - [$box xMin]) / double($dbu)}] $volts]
    }
    close $sources
    set_pdnsim_net_voltage -net $net_name -voltage $volts -corner $timing_corner
    analyze_power_grid -net $net_name -corner $timing_corner -vsrc $out/taps_$net_name.csv \
        -voltage_file $out/voltage_$net_name.csv -enable_em -em_outfile $out/current_$net_name.csv
    set worst 0.0
    set file [open $out/voltage_$net_name.csv]
    gets $file
    while {[gets $file line] >= 0} {
        set drop [expr {abs([lindex [split $line ,] end] - $volts)}]
        set worst [expr {max($worst, $drop)}]
    }
    close $file
    set share [expr {100 * $worst / $supply_voltage}]
    puts $report [format "%s worst drop %.1f mV, %.2f %% of %.2f V, limit %.2f %%" $net_name [expr {1000 * $worst}] $share $supply_voltage $ir_limit]
    if {$share > $ir_limit} {
        lappend over $net_name
    }
}
close $report
if {[info exists over]} {
    error "static drop over [format %.2f $ir_limit] % on $over"
}
