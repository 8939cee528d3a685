set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_flops]

proc clock_source {iterm} {
    set rising 1
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $rising]
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq {}} {
            break
        }
        set master [[$driver getMaster] getName]
        switch -glob $master {
            sg13g2_*lgcp_* { set next CLK }
            sg13g2_buf_* { set next A }
            sg13g2_inv_* { set next A; set rising [expr {!$rising}] }
            default { break }
        }
        set net [[$driver findITerm $next] getNet]
    }
    error "clock of [[$iterm getInst] getName] does not trace to a port"
}

proc route_order {insts} {
    global dbu scan_band
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($scan_band * $dbu))}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    # sorted by place in the band first, then stably by band, so that each band is one sweep
    return [lmap item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $item 2}]
}

# flops by clock and edge
set clock_flops {}
set test_rising {}
set test_falling {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    lassign [clock_source [$inst findITerm CLK]] source rising
    if {$source eq "clk" && $rising} {
        lappend clock_flops $inst
    } elseif {$source eq "jtag_tck"} {
        if {$rising} { lappend test_rising $inst } else { lappend test_falling $inst }
    } else {
        error "[$inst getName] is clocked by [expr {$rising ? "" : "inverted "}]$source"
    }
}

# seven even shares of the clk flops along a serpentine, then the jtag_tck chain
set chains {}
set ordered [route_order $clock_flops]
set total [llength $ordered]
for {set chain 0} {$chain < $scan_clock_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_clock_chains}]
    set last [expr {($chain + 1) * $total / $scan_clock_chains - 1}]
    lappend chains [lrange $ordered $first $last]
}
lappend chains [concat [route_order $test_falling] [route_order $test_rising]]
if {[llength $chains] != $scan_chains} {
    error "[llength $chains] chains planned, $scan_chains ports"
}

# a synchronizer's first stage never ends a chain
set stitched {}
foreach chain $chains {
    set tail [llength $chain]
    while {[regexp $sync_first_stage [string map {\\ ""} [[lindex $chain end] getName]]]} {
        if {[incr tail -1] == 0} {
            error "chain of synchronizer stages only"
        }
        set chain [concat [lreplace $chain $tail-1 $tail-1] [lindex $chain $tail-1]]
    }
    lappend stitched $chain
}

# stitch
set index 0
foreach chain $stitched {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
            $q connect $previous
        }
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set port_net [$port getNet]
    set driver {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne {} && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        [$driver findITerm A] connect $previous
    } else {
        $port disconnect
        $port connect $previous
    }
    puts "scan: chain $index of [llength $chain] flops"
    incr index
}
