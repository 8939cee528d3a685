# Estimate of a metal-only change before it is routed: for every net that the change file touches,
# its fanout, load and driver slew at the slow corner before and after the change, on wires
# estimated from placement, against the driver's limits; and the distance from each spare cell
# to the pins of the nets it joins. Inputs: INPUT (routed database), SDC, CHANGE, REPORT, and the
# sign-off limits CAP_LIMIT (pF) and SLEW_LIMIT (ns), the slow Liberty's defaults; the fanout limit
# is the flow's. A net over a limit after the change fails the estimate: it is tapped behind a
# spare buffer instead.
source flow/config.tcl
source flow/libraries.tcl

read_db $::env(INPUT)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source flow/rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the change, read once to list the nets; eco_connect is defined again below to apply it
set changes {}
proc eco_connect {inst pin net} {
    lappend ::changes [list $inst $pin $net]
}
source $::env(CHANGE)

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc net_figures {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        return [list new 0 0 0 {} 0 0]
    }
    set driver {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        } else {
            incr loads
        }
    }
    set sta_net [get_nets -quiet $name]
    if {$driver eq "" || $sta_net eq ""} {
        return [list nodriver $loads 0 0 $driver 0 0]
    }
    set pin [get_pins $driver]
    set cap [format %.4f [expr {[$sta_net capacitance [sta::cmd_corner] max] * 1e12}]]
    set slew [get_property $pin slew_max]
    return [list ok $loads $cap $slew $driver [[[$::block findInst [lindex [split $driver /] 0]] getMaster] getName]]
}

set touched {}
set new_nets {}
foreach change $changes {
    lassign $change inst pin net
    set iterm [[$block findInst $inst] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $inst/$pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL" && [lsearch -exact $touched [$old getName]] < 0} {
        lappend touched [$old getName]
    }
    if {[$block findNet $net] eq "NULL"} {
        if {[lsearch -exact $new_nets $net] < 0} {
            lappend new_nets $net
        }
    } elseif {[lsearch -exact $touched $net] < 0} {
        lappend touched $net
    }
}

# the first corner of the flow's settings is the slow one
if {[[sta::cmd_corner] name] ne "slow"} {
    error "the command corner is [[sta::cmd_corner] name], not slow"
}
estimate_parasitics -placement
set before {}
foreach net $touched {
    dict set before $net [net_figures $net]
}

# distance from each spare cell to the nearest pin of each net it joins, before the change
set distances {}
foreach change $changes {
    lassign $change inst pin net
    if {![string match spare_* $inst]} {
        continue
    }
    set target [$block findNet $net]
    if {$target eq "NULL"} {
        continue
    }
    lassign [centre [$block findInst $inst]] x y
    set nearest inf
    foreach iterm [$target getITerms] {
        if {[string match spare_* [[$iterm getInst] getName]]} {
            continue
        }
        lassign [centre [$iterm getInst]] px py
        set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
    }
    if {$nearest ne "inf"} {
        lappend distances [list $inst $pin $net $nearest]
    }
}

# apply the change on this copy
proc eco_connect {inst pin net} {
    set block [ord::get_db_block]
    set instance [$block findInst $inst]
    set iterm [$instance findITerm $pin]
    set target [$block findNet $net]
    if {$target eq "NULL"} {
        set target [odb::dbNet_create $block $net]
    }
    $instance setDoNotTouch 0
    $target setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $target
}
source $::env(CHANGE)
estimate_parasitics -placement

set over {}
proc check_limits {net loads cap slew} {
    if {$loads > $::max_fanout || $cap > $::env(CAP_LIMIT) || $slew > $::env(SLEW_LIMIT)} {
        lappend ::over $net
    }
}
set report [open $::env(REPORT) w]
puts $report "change: [llength $changes] pin moves, [llength $touched] nets touched, [llength $new_nets] new nets,\
    [expr {[llength $touched] + [llength $new_nets]}] nets changed"
puts $report ""
puts $report "nets touched, slow corner, wires estimated from placement (cap pF, slew ns); limits: fanout\
    $max_fanout, capacitance $::env(CAP_LIMIT) pF, slew $::env(SLEW_LIMIT) ns"
puts $report [format "%-28s %-38s %-16s %5s %5s %7s %7s %7s %7s" net driver master loads after cap after slew after]
foreach net $touched {
    lassign [dict get $before $net] status loads cap slew driver master
    lassign [net_figures $net] status_after loads_after cap_after slew_after
    puts $report [format "%-28s %-38s %-16s %5d %5d %7s %7s %7.3f %7.3f" $net $driver $master $loads $loads_after \
        $cap $cap_after $slew $slew_after]
    check_limits $net $loads_after $cap_after $slew_after
}
puts $report ""
puts $report "new nets"
foreach net $new_nets {
    lassign [net_figures $net] status loads cap slew driver master
    puts $report [format "%-28s %-38s %-16s %5d %7s %7.3f" $net $driver $master $loads $cap $slew]
    check_limits $net $loads $cap $slew
}
puts $report ""
puts $report "spare cells: distance (um, Manhattan, cell centres) to the nearest other pin of each net they join"
foreach distance $distances {
    lassign $distance inst pin net nearest
    puts $report [format "%-24s %-4s %-32s %7.1f" $inst $pin $net $nearest]
}
puts $report ""
puts $report "nets over a limit after the change: [expr {[llength $over] ? [join $over {, }] : {none}}]"
close $report
puts [exec cat $::env(REPORT)]
if {[llength $over]} {
    error "[llength $over] nets over a limit after the change"
}
