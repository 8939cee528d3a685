# The cells on each port's net take the master, place and orientation that
# release 2.0's routed layout gives them in the pin table, FIRM and do-not-touch, before the
# incremental global placement, so that each pin's wire to its cells, and with it the pin's
# antenna figures, stays release 2.0's. Run after buffer_ports, with $block and $pin_table set.
# The clock ports' cells are the roots of the clock plan's trunks, which the clock tree stage
# builds in their planned places.
source flow/pin_table.tcl
lassign [read_pin_table $pin_table] table_pins table_cells
set lib [lindex [[ord::get_db] getLibs] 0]

proc port_iterms {bterm} {
    return [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} \
        [[$bterm getNet] getITerms]]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set placed 0
set added 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND} || $name in $clock_ports} {
        continue
    }
    set wanted [expr {[dict exists $table_cells $name] ? [dict get $table_cells $name] : {}}]
    set iterms [port_iterms $bterm]
    if {[llength $wanted] == 0 && [llength $iterms] == 0} {
        continue
    }
    # Timing-driven placement can split an input's net into several buffers, as it split the TAP
    # reset on release 4.1, and buffer_ports then leaves the net as it stands. Such a net first gets
    # one port buffer, with the cells that it had behind it.
    if {[llength $iterms] > 1 && [llength $wanted] > 0 && [$bterm getIoType] eq "INPUT"} {
        lassign [lindex $wanted 0] - master
        set buffer_name "port_[string map {[ _ ] _} $name]_0"
        set buffer [odb::dbInst_create $block [$lib findMaster $master] $buffer_name]
        set buffer_net [odb::dbNet_create $block "${buffer_name}_net"]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $buffer_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $buffer_net
        puts "ports: [llength $iterms] cells on $name moved behind $buffer_name"
        set iterms [port_iterms $bterm]
        incr added
    }
    if {[llength $iterms] != 1 || [llength $wanted] == 0} {
        error "$name has [llength $iterms] cells on its net here and [llength $wanted] in $pin_table"
    }
    set cell [[lindex $iterms 0] getInst]
    set cell_pin [[[lindex $iterms 0] getMTerm] getName]
    # A port with more cells in release 2.0 gets a buffer for each further cell, in parallel with
    # its port buffer, and the loads are shared among them.
    set insts [list $cell]
    if {[llength $wanted] > 1} {
        if {[$bterm getIoType] ne "INPUT"} {
            error "$name is an output with [llength $wanted] cells in $pin_table"
        }
        set output [[$cell findITerm X] getNet]
        set loads [$output getITerms]
        foreach row [lrange $wanted 1 end] {
            lassign $row - master
            set buffer_name "port_[string map {[ _ ] _} $name]_[llength $insts]"
            set buffer [odb::dbInst_create $block [$lib findMaster $master] $buffer_name]
            [$buffer findITerm A] connect $net
            set buffer_net [odb::dbNet_create $block "${buffer_name}_net"]
            [$buffer findITerm X] connect $buffer_net
            lappend insts $buffer
            incr added
        }
    }
    foreach inst $insts row $wanted {
        lassign $row - master x y orient pin
        if {$pin ne [expr {$inst eq $cell ? $cell_pin : "A"}]} {
            error "$name meets [$inst getName] at $pin in $pin_table and at $cell_pin here"
        }
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [$lib findMaster $master]
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        incr placed
    }
    if {[llength $insts] > 1} {
        # the loads in order of x, split into as many runs as there are cells, which take them
        # in their own order of x
        set by_x {}
        foreach iterm $loads {
            if {![$iterm isOutputSignal]} {
                lappend by_x [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
            }
        }
        set by_x [lsort -integer -index 0 $by_x]
        set cells_by_x [lsort -integer -index 0 [lmap inst $insts {list [lindex [$inst getLocation] 0] $inst}]]
        set count [llength $insts]
        set index 0
        foreach pair $by_x {
            set inst [lindex $cells_by_x [expr {$index * $count / [llength $by_x]}] 1]
            set iterm [lindex $pair 1]
            if {$inst ne $cell} {
                $iterm disconnect
                $iterm connect [[$inst findITerm X] getNet]
            }
            incr index
        }
        foreach inst $insts {
            if {[llength [[[$inst findITerm X] getNet] getITerms]] < 2} {
                error "[$inst getName] of $name takes no load"
            }
        }
    }
    $net setDoNotTouch 1
}
puts "ports: $placed port cells placed from $pin_table, $added of them added"
