source flow/config.tcl
source flow/libraries.tcl
set out $::env(STAGE_DIR)

read_db $::env(INPUT)
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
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

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $max_fanout -apply_ndr none {*}$clock_tree_options

# double width and spacing from the root through the second buffer level
create_ndr -name clock_trunk -width [list Metal2:TopMetal1 *2] -spacing [list Metal2:TopMetal1 *2]
set level_nets [list $clock_net]
for {set level 0} {$level <= 2} {incr level} {
    set next_nets {}
    foreach net $level_nets {
        assign_ndr -ndr clock_trunk -net [$net getName]
        foreach iterm [$net getITerms] {
            set driver [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                continue
            }
            lappend next_nets [[$driver findITerm X] getNet]
        }
    }
    set level_nets $next_nets
}

# tap for each sram, the clk tree net nearest the macro whose arrival leaves room for the offset
estimate_parasitics -placement
set flop_latency {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock] && [get_name [get_property $pin clocks]] eq "clk"} {
        lappend flop_latency [get_property $pin arrival_max_rise]
    }
}
set flop_latency [expr {[tcl::mathop::+ {*}$flop_latency] / [llength $flop_latency]}]
set taps {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set pin [get_pins [[$iterm getInst] getName]/X]
            if {[get_name [get_property $pin clocks]] eq "clk"} {
                lappend taps $net [lrange [$iterm getAvgXY] 1 2] [get_property $pin arrival_max_rise]
            }
        }
    }
}

proc best_tap {x y wanted} {
    global taps sram_clock_wire_delay dbu
    set best {}
    foreach {net place tap_arrival} $taps {
        lassign $place tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        set predicted [expr {$tap_arrival + $sram_clock_wire_delay * $distance}]
        set error [expr {abs($predicted - $wanted)}]
        if {$best eq {} || $error < [lindex $best 0]} {
            set best [list $error $net $predicted]
        }
    }
    return [lrange $best 1 2]
}

set dbu [$block getDbUnitsPerMicron]
set buffer_master [$lib findMaster $sram_clock_buffer]
set wanted [expr {$flop_latency - $sram_clock_offset - $sram_clock_buffer_delay}]
set sram_buffers {}
dict for {macro pins} $sram_pins {
    lassign [[lindex $pins 0] getAvgXY] found x y
    set name "sram_clock_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set step [expr {round(($macro_halo + 2) * $dbu)}]
    $buffer setLocation $x [expr {[$macro getOrient] eq "MX" ? $y + $step : $y - $step}]
    $buffer setPlacementStatus PLACED
    set sram_net [odb::dbNet_create $block $name]
    $sram_net setSigType CLOCK
    [$buffer findITerm X] connect $sram_net
    foreach iterm $pins {
        $iterm connect $sram_net
    }
    dict set sram_buffers $macro [list $buffer 0.0 0.0]
}

# each sram moves to another tap until its offset lies in the planned window, learning its own wire delay
for {set round 0} {$round < $sram_clock_rounds} {incr round} {
    set missed 0
    if {$round > 0} {
        estimate_parasitics -placement
    }
    dict for {macro entry} $sram_buffers {
        lassign $entry buffer bias predicted
        set input [$buffer findITerm A]
        if {$round > 0} {
            set pin [get_pins [$macro getName]/[[[lindex [dict get $sram_pins $macro] 0] getMTerm] getName]]
            set arrival [get_property $pin arrival_max_rise]
            set offset [expr {$flop_latency - $arrival}]
            if {$offset >= $sram_clock_offset_min && $offset <= $sram_clock_offset_max} {
                continue
            }
            set bias [expr {$bias + $arrival - $sram_clock_buffer_delay - $predicted}]
            incr missed
        }
        lassign [$input getAvgXY] found x y
        lassign [best_tap $x $y [expr {$wanted - $bias}]] net predicted
        set predicted [expr {$predicted + $bias}]
        dict set sram_buffers $macro [list $buffer $bias $predicted]
        $input disconnect
        $input connect $net
    }
    if {$round > 0 && $missed == 0} {
        break
    }
}
dict for {macro entry} $sram_buffers {
    [lindex $entry 0] setDoNotTouch 1
}
global_connect
detailed_placement

# port budgets follow the tree once it is built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# offset of each sram clock against the flops
estimate_parasitics -placement
set report [open $out/sram_clock.rpt w]
puts $report [format "flops %.3f ns at the slow corner, planned offset %.2f ns" $flop_latency $sram_clock_offset]
dict for {macro pins} $sram_pins {
    set pin [get_pins [$macro getName]/[[[lindex $pins 0] getMTerm] getName]]
    set offset [expr {$flop_latency - [get_property $pin arrival_max_rise]}]
    puts $report [format "%-50s %.3f ns, offset %.3f ns%s" [$macro getName] [get_property $pin arrival_max_rise] $offset \
        [expr {$offset < $sram_clock_offset_min || $offset > $sram_clock_offset_max ? "  outside the window" : ""}]]
}
close $report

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

write_db $out/$design.odb
write_def $out/$design.def
