source flow/config.tcl
source flow/libraries.tcl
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
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(CONE)
source $::env(ECO_HOOK)
keep_to_clock_layers [gate_clock_nets $block]

# Nets on paths of release 2.0 with little slack are routed first, give way last and keep their
# distance from new wires, which beside them cost a walker path into a macro 0.18 ns of its 0.34 ns.
read_spef $::env(START_SPEF)
set critical_nets [dict create]
foreach {delay slack} {max 0.6 min 0.15} {
    foreach path_end [find_timing_paths -path_delay $delay -slack_max $slack -group_path_count 5000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            lassign [split [get_full_name $pin] /] inst_name pin_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            dict set critical_nets [[$iterm getNet] getName] 1
        }
    }
}
puts "nonrev: [dict size $critical_nets] nets on paths with little slack"

proc is_filler {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

proc is_diode {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# cells other than fillers, with master and place
proc snapshot {} {
    global block
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {![is_filler $inst]} {
            dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        }
    }
    return $cells
}

# the start, by instance
set first [snapshot]
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}

# Fillers are taken out so that new cells find room. Each one that no new or resized cell covers
# is put back under its own name and place, and the gaps left are filled anew.
proc take_fillers {} {
    global block
    set fillers {}
    foreach inst [$block getInsts] {
        if {[is_filler $inst]} {
            lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
    }
    remove_fillers
    return $fillers
}

proc put_back_fillers {fillers round} {
    global block db first start fill_cells fillers_removed
    set site [[lindex [$block getRows] 0] getSpacing]
    set covered [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[is_filler $inst] || ([dict exists $first $name]
                && [dict get $first $name] eq [list [[$inst getMaster] getName] [$inst getLocation]])} {
            continue
        }
        set box [$inst getBBox]
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site} {
            dict set covered "$x [$box yMin]" 1
        }
    }
    foreach filler $fillers {
        lassign $filler name master_name location orient
        set master [$db findMaster $master_name]
        lassign $location x y
        set free 1
        for {set step 0} {$step < [$master getWidth]} {incr step $site} {
            if {[dict exists $covered "[expr {$x + $step}] $y"]} {
                set free 0
                break
            }
        }
        if {!$free} {
            if {[dict exists $start $name]} {
                dict set fillers_removed $name 1
            }
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setSourceType DIST
    }
    filler_placement -prefix NONREV_FILLER_${round}_ $fill_cells
    global_connect
    check_placement -verbose
}
set fillers_removed [dict create]
set fillers [take_fillers]

global_route -start_incremental -allow_congestion

# nets whose pins change lose their wires at the end
set touched [dict create]
proc touch {net} {
    global touched
    dict set touched [$net getName] 1
}

# leaves of the cone, as the routed database holds them
set leaf_nets [dict create]
proc leaf_net {source} {
    global block db instances leaf_nets
    if {[dict exists $leaf_nets $source]} {
        return [dict get $leaf_nets $source]
    }
    lassign $source kind name pin
    switch $kind {
        register - macro {
            if {![dict exists $instances $name]} {
                error "leaf $name of the cone is not in the routed database"
            }
            set iterm [[dict get $instances $name] findITerm $pin]
            if {$iterm eq "NULL"} {
                error "leaf $name has no pin $pin in the routed database"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "nonrev_[string trim $name _]_$pin"]
                $iterm connect $net
            }
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        constant {
            set master [$db findMaster [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
            set tie [odb::dbInst_create $block $master "nonrev_tie_$name"]
            set net [odb::dbNet_create $block "nonrev_constant_$name"]
            [$tie findITerm [expr {$name ? "L_HI" : "L_LO"}]] connect $net
        }
        default {
            error "leaf kind $kind is not handled"
        }
    }
    touch $net
    dict set leaf_nets $source $net
    return $net
}

# new gates and their nets
set new_insts [dict create]
foreach cell $cone_cells {
    lassign $cell name master_name
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "nonrev_[string trim $name _]"]
    dict set new_insts $name $inst
}
set new_nets [dict create]
foreach pin $cone_pins {
    lassign $pin name pin_name source
    if {[lindex $source 0] eq "net"} {
        set net_name [lindex $source 1]
        if {![dict exists $new_nets $net_name]} {
            dict set new_nets $net_name [odb::dbNet_create $block "nonrev_net_[string trim $net_name _]"]
        }
        set net [dict get $new_nets $net_name]
    } else {
        set net [leaf_net $source]
    }
    [[dict get $new_insts $name] findITerm $pin_name] connect $net
}

proc net_loads {net} {
    set loads [$net getBTermCount]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
            incr loads
        }
    }
    return $loads
}

# endpoints onto the new cones
set old_drivers {}
foreach endpoint $cone_endpoints {
    lassign $endpoint name pin_name source
    set iterm [[dict get $instances $name] findITerm $pin_name]
    set old_net [$iterm getNet]
    touch $old_net
    $iterm disconnect
    if {[lindex $source 0] eq "net"} {
        set net [dict get $new_nets [lindex $source 1]]
    } else {
        set net [leaf_net $source]
    }
    $iterm connect $net
    lappend old_drivers [$old_net getName]
}
puts "nonrev: [dict size $new_insts] gates and [dict size $new_nets] nets added, [llength $cone_endpoints] endpoints moved onto them"

# The buffers of the cone came from synthesis for its own estimate of the wires, so they are taken
# out, and repair buffers the nets again for the wires that they have here.
set unbuffered 0
dict for {name inst} $new_insts {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    if {![string match nonrev_* [$input getName]]} {
        continue
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    dict unset new_insts $name
    incr unbuffered
}
puts "nonrev: $unbuffered buffers of the cones taken out"

# A leaf net that would drive more than the fanout limit, or four new gates or more, hands its new
# loads to a buffer of their own, so that its old loads see the load of release 2.0 and one pin.
set leaf_buffers 0
dict for {source net} $leaf_nets {
    set added_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match nonrev_* [[$iterm getInst] getName]]} {
            lappend added_loads $iterm
        }
    }
    if {[lindex $source 0] eq "constant" || ([net_loads $net] <= $max_fanout && [llength $added_loads] < 4)} {
        continue
    }
    incr leaf_buffers
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "nonrev_leaf_buffer_$leaf_buffers"]
    set inner [odb::dbNet_create $block "nonrev_leaf_net_$leaf_buffers"]
    foreach iterm $added_loads {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    dict set new_insts nonrev_leaf_buffer_$leaf_buffers $buffer
}
puts "nonrev: $leaf_buffers leaf nets buffered"

# dead sweep
# A gate whose outputs reach no pin but antenna diodes serves nothing. Removing it can leave its
# drivers in the same state, so the sweep repeats until it removes nothing.
set removed {}
set candidates $old_drivers
while {[llength $candidates]} {
    set next {}
    foreach net_name [lsort -unique $candidates] {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [net_loads $net] > 0} {
            continue
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![dict exists $start [$driver getName]]} {
            continue
        }
        set master [$driver getMaster]
        if {[$master isBlock] || [regexp {^sg13g2_(s?dfrbp|sdfbbp|dl|s?lgcp)} [$master getName]]} {
            continue
        }
        set dead 1
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} {
                set dead 0
            }
        }
        if {!$dead} {
            continue
        }
        set outputs {}
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend outputs $input
            } else {
                touch $input
                lappend next [$input getName]
            }
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
        foreach output $outputs {
            foreach iterm [$output getITerms] {
                set diode [$iterm getInst]
                if {[is_diode $diode]} {
                    lappend removed [$diode getName]
                    odb::dbInst_destroy $diode
                }
            }
            dict unset touched [$output getName]
            odb::dbNet_destroy $output
        }
    }
    set candidates $next
}
puts "nonrev: [llength $removed] cells of the old cones removed"

# Each new gate starts at the centre of the endpoints that it feeds, then moves a few rounds to the
# centre of the gates, leaves and endpoints that it connects to, and is legalized with every other
# cell locked. Other loads of a leaf's net are left out, since they would pull it across the die.
proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set new_cells [dict create]
dict for {name inst} $new_insts {
    dict set new_cells $inst 1
}
set reach [dict create]
set endpoint_pins [dict create]
foreach endpoint $cone_endpoints {
    set iterm [[dict get $instances [lindex $endpoint 0]] findITerm [lindex $endpoint 1]]
    dict set endpoint_pins [$iterm getName] 1
    set place [pin_centre $iterm]
    set queue [list [$iterm getNet]]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach driver [$net getITerms] {
            set inst [$driver getInst]
            if {![$driver isOutputSignal] || ![dict exists $new_cells $inst] || [dict exists $seen $inst]} {
                continue
            }
            dict set seen $inst 1
            dict lappend reach $inst $place
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend queue [$input getNet]
                }
            }
        }
    }
}
set places [dict create]
dict for {inst reached} $reach {
    set x 0
    set y 0
    foreach place $reached {
        incr x [lindex $place 0]
        incr y [lindex $place 1]
    }
    dict set places $inst [list [expr {$x / [llength $reached]}] [expr {$y / [llength $reached]}]]
}
for {set round 0} {$round < 30} {incr round} {
    set moved [dict create]
    dict for {name inst} $new_insts {
        set x 0
        set y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $places $other_inst]} {
                    lassign [dict get $places $other_inst] other_x other_y
                } elseif {[$other isOutputSignal] || [dict exists $endpoint_pins [$other getName]]} {
                    lassign [pin_centre $other] other_x other_y
                } else {
                    continue
                }
                incr x $other_x
                incr y $other_y
                incr count
            }
        }
        if {$count} {
            dict set moved $inst [list [expr {$x / $count}] [expr {$y / $count}]]
        } else {
            dict set moved $inst [dict get $places $inst]
        }
    }
    set places $moved
}
dict for {inst place} $places {
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}

proc lock_start {} {
    global block start
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc unlock_start {} {
    global block
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

proc place_new_cells {} {
    lock_start
    detailed_placement
    unlock_start
}

# The new gates are spread by the global placer before they are legalized, since the gates of one
# endpoint start on one point and the legalizer alone carried some of them 400 um away.
lock_start
eco_spread 0.7
unlock_start
place_new_cells

# nets on the cells that changed since a snapshot
proc touch_changed {before} {
    global block
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[is_filler $inst] || ([dict exists $before $name]
                && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]])} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                touch [$iterm getNet]
            }
        }
    }
}

# Only the touched nets lose their wires and are routed again. The global router keeps the other
# nets' routes even where that leaves overflow, because it otherwise moved neighbours of the new
# cells onto longer routes. Antennas are cured with bridges alone, since the router's diodes pushed
# a cell of the start aside.
set rerouted [dict create]
proc route_touched {report} {
    global block touched rerouted critical_nets
    foreach net_name [dict keys $touched] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            continue
        }
        dict set rerouted $net_name 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "nonrev: [dict size $touched] nets routed again"
    set touched [dict create]
    global_route -end_incremental -congestion_iterations 0 -allow_congestion
    set first {}
    foreach net_name [dict keys $critical_nets] {
        if {[$block findNet $net_name] ne "NULL"} {
            lappend first $net_name
        }
    }
    eco_detailed_route $report $first
}

proc extract {round} {
    global out design platform_dir
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $out/${design}_round$round.spef
    read_spef $out/${design}_round$round.spef
}

touch_changed $first
put_back_fillers $fillers 0
route_touched $out/drc.rpt

# Repair sets apart ends that miss by far, and the single-size gates of the read mux drove long
# wires with over 1 ns of slew. So where repair leaves a path short of the margin, each new gate on
# it takes the next drive up, or, where it has none, gets a buffer that drives its net, for as long
# as that gains slack.
set buffer_count 0
proc strengthen_late_gates {margin} {
    global block db start dont_use buffer_count
    set changed 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -slack_max $margin] {
        foreach pin [[$path_end path] pins] {
            lassign [split [get_full_name $pin] /] inst_name pin_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL" || [dict exists $start [$inst getName]]} {
                continue
            }
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> kind drive] || $kind eq "sg13g2_dlygate4sd3"} {
                continue
            }
            set bigger NULL
            foreach size {2 4 8} {
                set candidate [$db findMaster ${kind}_$size]
                if {$size > $drive && $candidate ne "NULL" && [lsearch -glob $dont_use ${kind}_$size] < 0} {
                    set bigger $candidate
                    break
                }
            }
            if {$bigger ne "NULL"} {
                $inst swapMaster $bigger
                incr changed
                continue
            }
            if {$kind eq "sg13g2_buf" || $kind eq "sg13g2_inv"} {
                continue
            }
            set net [$iterm getNet]
            incr buffer_count
            set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "nonrev_buffer_$buffer_count"]
            set inner [odb::dbNet_create $block "nonrev_buffer_net_$buffer_count"]
            $iterm disconnect
            $iterm connect $inner
            [$buffer findITerm A] connect $inner
            [$buffer findITerm X] connect $net
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            incr changed
        }
    }
    return $changed
}

# Setup repair makes room for a larger cell by pushing its neighbours aside, even held ones, so each
# cell of the start goes back to its place, and the new cells are legalized around it.
proc restore_start_places {} {
    global block start
    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name]} {
            continue
        }
        lassign [dict get $start $name] master location orient
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            $inst setOrient $orient
            $inst setLocation {*}$location
            incr restored
        }
    }
    puts "nonrev: $restored cells of the start put back in place"
}

# Repair works on the extracted wires, with every cell of release 2.0 and every net that no new cell
# drives held, so that it sizes and buffers the new cones alone. Sizing goes first, because added
# cells count against the ECO and new sizes do not. The round repeats while paths are short of the
# margin. Hold is repaired to 0.1 ns, the margin that the SRAM inputs needed, since the route
# stage's 0.15 ns is more than release 2.0 keeps on paths that no new cell reaches.
set eco_hold_margin 0.1
for {set round 1} {$round <= $eco_rounds} {incr round} {
    extract $round
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "nonrev round %d: worst setup %.3f ns, hold %.3f ns on the extracted wires" $round $setup $hold]
    if {$setup >= $eco_setup_margin && $hold >= 0} {
        break
    }
    set before [snapshot]
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    foreach inst [$block getInsts] {
        if {[dict exists $start [$inst getName]]} {
            continue
        }
        unset_dont_touch [get_cells [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                unset_dont_touch [get_nets [[$iterm getNet] getName]]
            }
        }
    }
    set fillers [take_fillers]
    global_route -start_incremental -allow_congestion
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    eco_repair_setup $eco_setup_margin -skip_buffering
    if {[sta::worst_slack -max] < $eco_setup_margin} {
        eco_repair_setup $eco_setup_margin
    }
    repair_timing -hold -hold_margin $eco_hold_margin
    for {set pass 1} {$pass <= 4} {incr pass} {
        set slack [sta::worst_slack -max]
        if {$slack >= $eco_setup_margin} {
            break
        }
        set changed [strengthen_late_gates $eco_setup_margin]
        puts [format "nonrev round %d pass %d: %d gates strengthened, worst setup %.3f ns" $round $pass $changed \
            [sta::worst_slack -max]]
        if {!$changed || [sta::worst_slack -max] <= $slack} {
            break
        }
    }
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
    restore_start_places
    place_new_cells
    touch_changed $before
    put_back_fillers $fillers $round
    route_touched $out/drc_round$round.rpt
}

check_antennas -report_file $out/antenna.rpt
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -error_file $out/grid_$net_name.rpt
}

set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_filler $inst]} {
        continue
    } elseif {![dict exists $start $name]} {
        lappend added $name
    } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}

# no cell of the start moved
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
        lassign [dict get $start $name] master location orient
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            lappend moved $name
        }
    }
}

set report [open $out/eco.rpt w]
puts $report "cells_added [llength $added]"
puts $report "cells_removed [llength $removed]"
puts $report "cells_resized [llength $resized]"
puts $report "cells_moved [llength $moved]"
puts $report "fillers_removed [dict size $fillers_removed]"
puts $report "nets_rerouted [dict size $rerouted]"
foreach name $added {
    puts $report "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach name $removed {
    puts $report "removed $name"
}
foreach name $resized {
    puts $report "resized $name"
}
foreach name $moved {
    puts $report "moved $name"
}
foreach name [lsort [dict keys $rerouted]] {
    puts $report "rerouted $name"
}
close $report
if {[llength $moved]} {
    error "[llength $moved] cells of the start moved, such as [lrange $moved 0 4]"
}

write_db $out/$design.odb
write_def $out/$design.def

# routed timing through the new cells on extracted wires
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $out/$design.spef
read_spef $out/$design.spef
set through [lmap name $added {sta::find_instance $name}]
foreach corner [dict keys $corners] {
    report_checks -corner $corner -path_delay max -through $through -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 > $out/setup_$corner.rpt
    report_checks -corner $corner -path_delay min -through $through -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew capacitance fanout} -digits 3 > $out/hold_$corner.rpt
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 > $out/electrical.rpt
report_design_area
