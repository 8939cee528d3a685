proc clock_gates {block} {
    set gates {}
    foreach inst [$block getInsts] {
        if {[is_clock_gate $inst]} {
            lappend gates $inst
        }
    }
    return $gates
}

# nets that feed the clock pins of gates
proc gate_clock_nets {block} {
    set nets {}
    foreach gate [clock_gates $block] {
        set net [[$gate findITerm CLK] getNet]
        if {[lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
    return $nets
}

# register clock pins below a gate, through the buffers and inverters of its subtree, and the
# number of those buffers and inverters
proc gate_subtree {gate} {
    set registers {}
    set buffers 0
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                incr buffers
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend nets [$pin getNet]
                    }
                }
            } elseif {![is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $iterm
            }
        }
    }
    return [list $registers $buffers]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# distance of each gate from the centroid of its registers, and their mean distance from it
proc report_gate_places {file block} {
    set dbu [$block getDbUnitsPerMicron]
    set rows {}
    foreach gate [clock_gates $block] {
        set registers [lindex [gate_subtree $gate] 0]
        if {[llength $registers] == 0} {
            error "clock gate [$gate getName] drives no register"
        }
        set points [lmap iterm $registers {inst_centre [$iterm getInst]}]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        set spread [expr {[tcl::mathop::+ {*}[lmap point $points {expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}}]] \
            / [llength $points] / $dbu}]
        lassign [inst_centre $gate] gate_x gate_y
        set distance [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / $dbu}]
        lappend rows [list [$gate getName] [llength $registers] [expr {$gate_x / $dbu}] [expr {$gate_y / $dbu}] \
            [expr {$x / $dbu}] [expr {$y / $dbu}] $distance $spread]
    }
    set rows [lsort -real -decreasing -index 6 $rows]
    set distances [lsort -real [lmap row $rows {lindex $row 6}]]
    set report [open $file w]
    if {[llength $rows]} {
        puts $report [format "%d gates, distance to the centroid of their registers: median %.1f um, largest %.1f um" \
            [llength $rows] [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]
    } else {
        puts $report "no clock gates"
    }
    puts $report [format "%-56s %9s %19s %19s %9s %9s" gate registers "gate (um)" "centroid (um)" "distance" "spread"]
    foreach row $rows {
        puts $report [format "%-56s %9d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" {*}$row]
    }
    close $report
}

# Enable timing of every gate. No enable may depend on a ready input, because a ready port's
# budget leaves no room for the lead of a gate's clock over its registers. The return value is
# the number of enables that a ready input reaches.
proc report_gate_timing {file block} {
    set gates [clock_gates $block]
    set ready [get_ports -filter "direction == input" *_ready]
    if {[llength $ready] == 0} {
        error "no ready input port"
    }
    set report [open $file w]

    # paths from ready inputs to gate enables
    set crossings {}
    if {[llength $gates]} {
        set enables [lmap gate $gates {get_pins [$gate getName]/GATE}]
        foreach path [find_timing_paths -from $ready -to $enables -path_delay max -unconstrained \
                          -group_path_count 1000 -endpoint_path_count 1] {
            lappend crossings [format "%s to %s, slack %.3f ns" [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
    }
    puts $report "ready inputs: [join [lsort [lmap port $ready {get_full_name $port}]] {, }]"
    puts $report "gate enables reached from a ready input: [llength $crossings]"
    foreach line $crossings {
        puts $report "  $line"
    }

    # enable slack and clock lead of each gate
    set rows {}
    set gated {}
    foreach gate $gates {
        set name [$gate getName]
        set clock_pin [get_pins $name/CLK]
        set enable [get_pins $name/GATE]
        lassign [gate_subtree $gate] registers buffers
        set arrivals {}
        foreach iterm $registers {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            lappend arrivals [get_property $pin arrival_max_rise]
            dict set gated [get_full_name [get_property $pin instance]] 1
        }
        if {[llength $arrivals] == 0} {
            error "clock gate $name drives no register"
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set arrival [get_property $clock_pin arrival_max_rise]
        lappend rows [list $name [llength $arrivals] $buffers [llength [[[$gate findITerm GCLK] getNet] getITerms]] \
            $arrival $mean [expr {$mean - $arrival}] [get_property $enable slack_max] [get_property $enable slack_min]]
    }
    set setup [lsort -real -index 7 $rows]
    set hold [lsort -real -index 8 $rows]
    if {[llength $rows]} {
        puts $report [format "worst enable setup slack %.3f ns at %s, worst enable hold slack %.3f ns at %s" \
            [lindex $setup 0 7] [lindex $setup 0 0] [lindex $hold 0 8] [lindex $hold 0 0]]
    }

    # latency of gated and free registers of clk, late
    set latency {gated {} free {}}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock] || [get_name [get_property $pin clocks]] ne "clk"} {
            continue
        }
        set kind [expr {[dict exists $gated [get_full_name [get_property $pin instance]]] ? "gated" : "free"}]
        dict lappend latency $kind [get_property $pin arrival_max_rise]
    }
    dict for {kind values} $latency {
        if {[llength $values]} {
            puts $report [format "%s registers of clk: %d, latency %.3f to %.3f ns, mean %.3f ns" $kind [llength $values] \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
        }
    }
    puts $report ""
    puts $report "clock latency (late) of each gate and the mean of its registers, enable slack, in ns"
    puts $report [format "%-56s %9s %9s %9s %9s %9s %9s %9s %9s" gate registers buffers fanout "clock" "registers" "lead" "setup" "hold"]
    foreach row $setup {
        puts $report [format "%-56s %9d %9d %9d %9.3f %9.3f %9.3f %9.3f %9.3f" {*}$row]
    }
    close $report

    if {[llength $rows]} {
        puts [format "clock gates: %d, worst enable setup slack %.3f ns, hold %.3f ns, %d enables reached from ready inputs" \
            [llength $rows] [lindex $setup 0 7] [lindex $hold 0 8] [llength $crossings]]
    }
    return [llength $crossings]
}
