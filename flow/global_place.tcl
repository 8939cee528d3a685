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

# port cells with release 2.0's masters and places
set block [ord::get_db_block]
source flow/port_cells.tcl

global_placement -incremental -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
repair_design -max_utilization [expr {100 * $utilization}]

# Placement and repair can leave an input's port buffer with a neighbour on the pin, such as a
# rebuffered reset whose other load stayed behind. Such loads move behind the buffer.
foreach port [all_inputs -no_clocks] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {[[$bterm getNet] isDoNotTouch]} {
        continue
    }
    set buffer {}
    set others {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {$buffer eq {} && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
        } else {
            lappend others $iterm
        }
    }
    if {$buffer ne {} && [llength $others]} {
        set output [[$buffer findITerm X] getNet]
        foreach iterm $others {
            $iterm disconnect
            $iterm connect $output
        }
        puts "ports: [llength $others] loads of [$bterm getName] moved behind [$buffer getName]"
    }
}

# Repair places its buffers unlegalized, and on release 3.0 it put a reset buffer of the spare
# flops beside the keep-out inside it. Such a cell moves to the nearest edge of the blockage within
# the core, and the placement stage legalizes it with the rest.
set core [$block getCoreArea]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft]} {
        continue
    }
    foreach inst [$block getInsts] {
        set cell [$inst getBBox]
        if {[$inst isFixed] || [$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]
            || [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} {
            continue
        }
        lassign [$inst getLocation] x y
        set best {}
        foreach {to_x to_y} [list [expr {[$box xMin] - [$cell dx]}] $y [$box xMax] $y \
                                 $x [expr {[$box yMin] - [$cell dy]}] $x [$box yMax]] {
            if {$to_x < [$core xMin] || $to_x + [$cell dx] > [$core xMax]
                || $to_y < [$core yMin] || $to_y + [$cell dy] > [$core yMax]} {
                continue
            }
            set step [expr {abs($to_x - $x) + abs($to_y - $y)}]
            if {$best eq {} || $step < [lindex $best 0]} {
                set best [list $step $to_x $to_y]
            }
        }
        $inst setLocation [lindex $best 1] [lindex $best 2]
        puts "blockages: [$inst getName] moved [expr {[lindex $best 0] / double([$block getDbUnitsPerMicron])}] um out of the blockage"
    }
}
global_connect

if {![check_setup -unconstrained_endpoints -verbose]} {
    error "unconstrained endpoints after scan stitching"
}
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $out/$design.odb
write_def $out/$design.def
