# First and last flop of each scan chain of a layout, found from its scan_in and scan_out ports
# through buffers, with the cell that clocks each: a clock gate, or the clock tree.
read_db $::env(INPUT)
set block [ord::get_db_block]

# the cells that a net drives, through buffers and inverters
proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend found {*}[sinks [$output getNet]]
                    }
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# the cell that drives a net, through buffers and inverters
proc source {net} {
    while 1 {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq {}} {
            return [expr {[llength [$net getBTerms]] ? "port [[lindex [$net getBTerms] 0] getName]" : "nothing"}]
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
            return $driver
        }
        set net {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
}

proc clocked_by {inst} {
    set driver [source [[$inst findITerm CLK] getNet]]
    if {[string match port* $driver]} {
        return $driver
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match *lgcp* $master]} {
        set enable [source [[$gate findITerm GATE] getNet]]
        set enable [expr {[string match port* $enable] ? $enable : "[[$enable getInst] getName]/[[$enable getMTerm] getName]"}]
        return "gate [$gate getName] ($master, GATE from $enable)"
    }
    return "[$gate getName] ($master)"
}

foreach bterm [lsort -dictionary [lmap b [$block getBTerms] {$b getName}]] {
    if {[regexp {^scan_in\[([0-9]+)\]$} $bterm -> chain]} {
        foreach iterm [sinks [[$block findBTerm $bterm] getNet]] {
            set inst [$iterm getInst]
            puts "scan head: chain $chain [$inst getName]/[[$iterm getMTerm] getName], clocked by [clocked_by $inst]"
        }
    }
}
