source flow/config.tcl
source flow/libraries.tcl
source flow/sram_clock_report.tcl
source flow/clock_trunk.tcl
source flow/clock_gates.tcl
set out $::env(STAGE_DIR)

read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/rc.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# Slew, capacitance and setup are repaired again on the extracted wires, since detailed routing
# lengthened some nets past what the global routes showed (an SRAM data output reached 64.7 fF
# against its 64 fF limit, and a nand4_1 took 1.2 ns on 84 fF). Hold is repaired last to its own
# margin there (flow/config.tcl). The extraction is written and read back, because timing sees it
# only then. Only new and resized cells move, and only their nets are routed again. A rerouted net
# can itself come out longer around a macro, so the round is repeated while setup or hold is short
# of its margin.
proc eco_round {round} {
    global design out platform_dir block eco_slew_margin eco_cap_margin eco_setup_margin eco_hold_margin fill_cells \
        eco_cap_scales
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $out/${design}_round$round.spef
    if {[llength $eco_cap_scales]} {
        read_scaled_spef $out/${design}_round$round.spef $eco_cap_scales
    } else {
        read_spef $out/${design}_round$round.spef
    }
    set slack [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "eco round %d: worst setup slack %.3f ns, hold %.3f ns on the extracted wires" $round $slack $hold]
    if {$round == 1} {
        report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $out/electrical_before.rpt
    } elseif {$slack >= $eco_setup_margin && $hold >= $eco_hold_margin} {
        return 0
    }

    keep_to_clock_layers [gate_clock_nets $block]
    set old_insts [dict create]
    foreach inst [$block getInsts] {
        dict set old_insts [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin

    set new_insts {}
    set resized 0
    foreach inst [$block getInsts] {
        if {![dict exists $old_insts [$inst getName]]} {
            lappend new_insts $inst
        } elseif {[dict get $old_insts [$inst getName]] ne [[$inst getMaster] getName]} {
            lappend new_insts $inst
            incr resized
        }
    }
    puts "eco round $round: [expr {[llength $new_insts] - $resized}] cells added, $resized resized"

    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    foreach inst $new_insts {
        $inst setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    # every net that touches a new or resized cell loses its wires and is routed again
    set rerouted {}
    foreach inst $new_insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[lsearch -exact $rerouted $net] < 0} {
                lappend rerouted $net
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
    puts "eco round $round: [llength $rerouted] nets rerouted"
    global_route -end_incremental

    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    detailed_route -output_drc $out/drc.rpt
    return 1
}

# Sign-off scales the capacitance of its nominal extraction at each corner through the SPEF's
# C_UNIT. With scales given, each corner reads the extraction so scaled, since at the slow corner
# the nominal figures left a weak driver on a long net 0.26 ns faster than sign-off timed it.
proc read_scaled_spef {spef scales} {
    set file [open $spef]
    set text [read $file]
    close $file
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
        error "$spef gives no C_UNIT of 1 PF to scale"
    }
    dict for {corner scale} $scales {
        set scaled [file rootname $spef]_$corner.spef
        set file [open $scaled w]
        puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $file
        read_spef -corner $corner $scaled
    }
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
    if {![eco_round $round]} {
        break
    }
}

# Trunk pieces that the router narrowed are drawn again at the rule's width. Signal wires that
# leave a piece or a jog no room are taken away and routed again, and a second pass then redraws
# what that route narrowed.
set trunk_displace 1
source flow/trunk_rule.tcl
set report [open $out/trunk.rpt w]
puts $report [join $trunk_report \n]
if {[llength $trunk_displaced]} {
    global_route -start_incremental
    foreach net $trunk_displaced {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $out/drc_displaced.rpt
    set trunk_displace 0
    source flow/trunk_rule.tcl
    puts $report [join $trunk_report \n]
}
close $report
if {[check_wiring] != 0} {
    error "the redrawn trunk leaves opens or dead ends"
}
detailed_route -check_only -output_drc $out/drc_trunk.rpt
if {[file size $out/drc_trunk.rpt] > 0} {
    error "the redrawn trunk leaves violations, see $out/drc_trunk.rpt"
}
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
if {[llength $eco_cap_scales]} {
    read_scaled_spef $out/$design.spef $eco_cap_scales
} else {
    read_spef $out/$design.spef
}
foreach corner [dict keys $corners] {
    report_checks -corner $corner -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 > $out/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 > $out/hold_$corner.rpt
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $out/electrical.rpt
report_design_area
if {[report_gate_timing $out/clock_gates.rpt $block]} {
    error "a ready input reaches a clock gate enable, see $out/clock_gates.rpt"
}

set sram_pins [sram_clock_pins $block]
report_sram_clock $out/sram_clock.rpt $sram_pins
report_sram_hold $out/sram_hold.rpt $sram_pins
