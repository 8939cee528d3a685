proc is_clock_gate {inst} {
    global clock_gate_masters
    foreach pattern $clock_gate_masters {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Nets of the clock trunks, as a list of clock, level and net. For each port of clock_trunk_ports,
# level 0 is the net of the port, together with the nets of the delay buffers between the pin and
# the register tree. Every buffer, inverter or clock gate on a net of level n drives a net of level
# n + 1, so a gate counts as one level of the tree, like a buffer.
proc clock_trunk_nets {block} {
    global clock_trunk_levels clock_trunk_ports
    set trunk {}
    set seen {}
    foreach clock $clock_trunk_ports {
        set port [$block findBTerm $clock]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "clock port $clock is missing or unconnected"
        }
        set level_nets [list [$port getNet]]
        for {set level 0} {$level <= $clock_trunk_levels} {incr level} {
            set next_nets {}
            while {[llength $level_nets]} {
                set net [lindex $level_nets 0]
                set level_nets [lrange $level_nets 1 end]
                if {[dict exists $seen $net]} {
                    error "clock net [$net getName] is reached twice"
                }
                dict set seen $net $level
                lappend trunk $clock $level $net
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    set gate [is_clock_gate $inst]
                    if {$gate && [[$iterm getMTerm] getName] ne "CLK"} {
                        error "clock net [$net getName] reaches the enable of [$inst getName]"
                    }
                    if {!$gate && ![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
                        continue
                    }
                    foreach pin [$inst getITerms] {
                        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
                            continue
                        }
                        if {[string match clock_delay_* [$inst getName]]} {
                            lappend level_nets [$pin getNet]
                        } else {
                            lappend next_nets [$pin getNet]
                        }
                    }
                }
            }
            set level_nets $next_nets
        }
    }
    return $trunk
}
