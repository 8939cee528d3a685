source flow/config.tcl
source flow/libraries.tcl
source flow/clock_trunk.tcl
source flow/clock_gates.tcl
source flow/rail_spread.tcl
set out $::env(STAGE_DIR)

read_db $::env(INPUT)
set ::sram_hold_uncertainty $sram_hold_uncertainty_estimated
read_sdc $::env(SDC)
source flow/rc.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set lib [lindex [[ord::get_db] getLibs] 0]
set clock_net [$block findNet clk]

# The sram clock pins leave the tree while it is built and join it afterwards at an earlier tap,
# so that the macros are clocked ahead of the flops by the planned offset.
set sram_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        dict lappend sram_pins [$iterm getInst] $iterm
        $iterm disconnect
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![dict exists $sram_pins $inst]} {
        error "[$inst getName] takes no clock from the clk pin, so the sram branch would miss it"
    }
}

# gates against their registers, as placed and again once the tree has moved them
report_gate_places $out/gate_places.rpt $block

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $max_fanout -apply_ndr none {*}$clock_tree_options
report_gate_places $out/gate_places_tree.rpt $block

# flops behind clock gates count, and the gates themselves do not
proc mean_flop_latency {} {
    set latency {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin is_register_clock] && [get_name [get_property $pin clocks]] eq "clk"} {
            lappend latency [get_property $pin arrival_max_rise]
        }
    }
    return [expr {[tcl::mathop::+ {*}$latency] / [llength $latency]}]
}

proc add_buffer {master name x y input} {
    global block lib
    set buffer [odb::dbInst_create $block [$lib findMaster $master] $name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    return $buffer
}

# The sram branch leaves the clk pin ahead of the register tree: a feeder beside the pin drives one
# feeder in each third of the die width, placed among the srams of that third, and each of these
# drives the buffers beside its srams. The first levels of the register tree already drive the
# fanout limit, so the branch does not tap them.
set dbu [$block getDbUnitsPerMicron]
set die_width [[$block getDieArea] dx]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [$port_box xMin]
set pin_row_y [expr {[[$block getCoreArea] yMin] + 2 * $row_height * $dbu}]
if {[llength [$clock_net getITerms]] != 1} {
    error "clk drives [llength [$clock_net getITerms]] pins after the tree, not its root buffer alone"
}
set head [[lindex [$clock_net getITerms] 0] getInst]
set fixed {}
lappend fixed [add_buffer $sram_clock_feeder sram_clock_feeder $port_x $pin_row_y $clock_net]
set feeder_net [[[lindex $fixed end] findITerm X] getNet]
set thirds {}
dict for {macro pins} $sram_pins {
    lassign [[lindex $pins 0] getAvgXY] found x y
    dict lappend thirds [expr {3 * $x / $die_width}] [list $macro $x $y]
}
dict for {third members} $thirds {
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    lappend fixed [add_buffer $sram_clock_feeder sram_clock_feeder_$third $x $y $feeder_net]
    set third_net [[[lindex $fixed end] findITerm X] getNet]
    foreach member $members {
        lassign $member macro x y
        set step [expr {round(($macro_halo + 2) * $dbu)}]
        set y [expr {[$macro getOrient] eq "MX" ? $y + $step : $y - $step}]
        set name "sram_clock_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]"
        lappend fixed [add_buffer $sram_clock_buffer $name $x $y $third_net]
        set sram_net [[[lindex $fixed end] findITerm X] getNet]
        foreach iterm [dict get $sram_pins $macro] {
            $iterm connect $sram_net
        }
    }
}

# The clock ports' cells, the roots of the trunks and the sram feeder take release 2.0's places
# from the pin table, FIRM, as the other port cells did before placement.
source flow/pin_table.tcl
lassign [read_pin_table $pin_table] - table_cells
foreach port {clk jtag_tck} {
    foreach row [dict get $table_cells $port] {
        lassign $row name master x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
            error "no $master $name on $port for its place in $pin_table"
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts "clock ports: $name of $port placed from $pin_table"
    }
}
detailed_placement

# The sram branch's buffers keep their input pins clear of the rail via stacks under the supply
# straps, so that the trunk reaches them at the rule's width. With a feeder's input pin under a
# stack, the router narrowed the trunk's last Metal3 turn beside the stack's pads over 4.2 um, and
# the trunk redraw found no room to widen it (r131). A buffer whose pin lies within the clearance
# of a stack's column moves a site at a time, right first, and then stays FIRM.
set stack_boxes {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getDX] < round(3.0 * $dbu)} {
                lappend stack_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
proc pin_under_stack {inst} {
    global stack_boxes sram_stack_clearance dbu
    set pin [[$inst findITerm A] getBBox]
    set cell [$inst getBBox]
    set clearance [expr {round($sram_stack_clearance * $dbu)}]
    foreach box $stack_boxes {
        lassign $box x0 y0 x1 y1
        if {$y1 >= [$cell yMin] && $y0 <= [$cell yMax] && $x0 - $clearance <= [$pin xMax] && [$pin xMin] <= $x1 + $clearance} {
            return 1
        }
    }
    return 0
}
set site [expr {round($site_width * $dbu)}]
foreach buffer $fixed {
    if {[$buffer getPlacementStatus] eq "FIRM" || ![pin_under_stack $buffer]} {
        continue
    }
    lassign [$buffer getLocation] x y
    set moved 0
    foreach step {1 2 3 4 5 6 7 8 -1 -2 -3 -4 -5 -6 -7 -8} {
        $buffer setLocation [expr {$x + $step * $site}] $y
        if {![pin_under_stack $buffer]} {
            set moved $step
            break
        }
    }
    if {$moved == 0} {
        error "[$buffer getName] finds no place within 8 sites whose input pin is clear of the rail via stacks"
    }
    $buffer setPlacementStatus FIRM
    puts [format "sram clock: %s moved %d sites, its input pin clear of the rail via stacks" [$buffer getName] $moved]
}
detailed_placement

# Buffers between the pin and the register tree delay every flop until the latest sram leads
# them by the planned offset. Each new buffer goes in next to the pin.
for {set round 0} {$round < $sram_clock_rounds} {incr round} {
    estimate_parasitics -placement
    set flop_latency [mean_flop_latency]
    set latest 0.0
    dict for {macro pins} $sram_pins {
        set pin [get_pins [$macro getName]/[[[lindex $pins 0] getMTerm] getName]]
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    puts [format "sram clock: flops %.3f ns, latest sram %.3f ns, %d delay buffers" $flop_latency $latest $round]
    if {$flop_latency - $latest >= $sram_clock_offset_min} {
        break
    }
    set delay [add_buffer $clock_delay_buffer clock_delay_$round $port_x $pin_row_y $clock_net]
    [$head findITerm A] disconnect
    [$head findITerm A] connect [[$delay findITerm X] getNet]
    set head $delay
    lappend fixed $delay
    detailed_placement
}
foreach buffer $fixed {
    $buffer setDoNotTouch 1
}

# No two clock buffers of the largest drive that every cycle switches share a
# rail piece: the tree's buffers move off the pieces of the sram branch and of each other.
# Legalization can push a moved buffer a row back onto a shared piece, as on release 4.1, so the
# spread repeats on the legal places, and the buffers then stay FIRM through repair and the later
# stages.
if {[llength $rail_spread_masters]} {
    set keep [lmap buffer $fixed {$buffer getName}]
    for {set round 0} {$round < 3} {incr round} {
        set moves [spread_clock_buffers $block $rail_spread_masters $keep $rail_spread_rows]
        foreach move $moves {
            lassign $move name x0 y0 x1 y1 others
            puts [format "rail spread: %s moved from (%.2f, %.2f) to (%.2f, %.2f), off the rail piece of %s" $name \
                [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
                [expr {$y1 / double($dbu)}] [join $others {, }]]
        }
        detailed_placement
        if {[llength [shared_rail_pieces $block $rail_spread_masters $keep]] == 0} {
            break
        }
    }
    lassign [rail_clock_buffers $block $rail_spread_masters $keep] spread_buffers
    foreach inst $spread_buffers {
        $inst setPlacementStatus FIRM
    }
    puts "rail spread: [llength $spread_buffers] clock buffers FIRM after [expr {$round + 1}] rounds"
}

# double width and spacing from the root through the second level of buffers and gates
create_ndr -name clock_trunk -width [list Metal2:TopMetal1 *2] -spacing [list Metal2:TopMetal1 *2]
foreach {clock level net} [clock_trunk_nets $block] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
global_connect
detailed_placement

# port budgets follow the tree once it is built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
global_connect

# offset of each sram clock against the flops
estimate_parasitics -placement
source flow/sram_clock_report.tcl
report_sram_clock $out/sram_clock.rpt $sram_pins

foreach corner [dict keys $corners] {
    report_clock_latency -corner $corner -digits 3 > $out/latency_$corner.rpt
    report_checks -corner $corner -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 > $out/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 > $out/hold_$corner.rpt
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_design_area
if {[report_gate_timing $out/clock_gates.rpt $block]} {
    error "a ready input reaches a clock gate enable, see $out/clock_gates.rpt"
}

if {[llength $rail_spread_masters]} {
    set shared [shared_rail_pieces $block $rail_spread_masters [lmap buffer $fixed {$buffer getName}]]
    set report [open $out/rail_spread.rpt w]
    puts $report "clock buffers of [join $rail_spread_masters {, }] that no gate stops, sharing a rail piece after repair:\
        [expr {[llength $shared] / 2}]"
    foreach {piece names} $shared {
        lassign $piece net_name y index
        puts $report [format "  %s rail at y = %.2f um, piece %d: %s" $net_name [expr {$y / double($dbu)}] $index [join $names {, }]]
    }
    close $report
    if {[llength $shared]} {
        error "[expr {[llength $shared] / 2}] rail pieces hold more than one clock buffer, see $out/rail_spread.rpt"
    }
}

write_db $out/$design.odb
write_def $out/$design.def
