source flow/config.tcl
source flow/libraries.tcl
set out $::env(STAGE_DIR)

read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]

# instances by their plain names, as the comparison prints them
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}

set register_pattern {^sg13g2_(s?dfrbp|sdfbbp|dl|s?lgcp)}

# A net of the cone is named by what drives it: a register, macro, port or tie cell is a leaf that
# the routed database already holds, and any other gate is copied with the cone.
proc net_source {net} {
    global register_pattern
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set name [string map {\\ {}} [$inst getName]]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            return [list macro $name $pin]
        } elseif {[regexp $register_pattern $master]} {
            return [list register $name $pin]
        } elseif {$master eq "sg13g2_tiehi"} {
            return [list constant 1]
        } elseif {$master eq "sg13g2_tielo"} {
            return [list constant 0]
        }
        return [list gate $inst]
    }
    error "net [$net getName] has no driver"
}

# endpoints from the comparison, each with the net that drives it in the new netlist
set endpoints {}
set file [open $::env(POINTS)]
foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} {
        continue
    }
    lassign $line kind name pin
    if {$kind ne "pin"} {
        error "endpoint kind $kind of '$line' is not handled"
    }
    if {![dict exists $instances $name]} {
        error "endpoint $name is not in $::env(NETLIST)"
    }
    set iterm [[dict get $instances $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "endpoint $name has no connected pin $pin"
    }
    lappend endpoints [list $name $pin [$iterm getNet]]
}
close $file

# fan-in of the endpoints back to the leaves
set cells [dict create]
set leaves [dict create]
set queue [lmap endpoint $endpoints {lindex $endpoint 2}]
set seen [dict create]
set cone_of [dict create]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    set source [net_source $net]
    if {[lindex $source 0] ne "gate"} {
        dict set seen [$net getName] $source
        dict incr leaves [lindex $source 0]
        continue
    }
    set inst [lindex $source 1]
    dict set seen [$net getName] [list net [string map {\\ {}} [$net getName]]]
    dict set cells [string map {\\ {}} [$inst getName]] $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
}

# the cone as data for the ECO script
set data [open $out/cone.tcl w]
puts $data "set cone_cells {"
dict for {name inst} $cells {
    puts $data "    [list [list $name [[$inst getMaster] getName]]]"
}
puts $data "}"
puts $data "set cone_pins {"
dict for {name inst} $cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        puts $data "    [list [list $name [[$iterm getMTerm] getName] [dict get $seen [$net getName]]]]"
    }
}
puts $data "}"
puts $data "set cone_endpoints {"
foreach endpoint $endpoints {
    lassign $endpoint name pin net
    puts $data "    [list [list $name $pin [dict get $seen [$net getName]]]]"
}
puts $data "}"
close $data

# counts for the goals
set nets 0
set masters [dict create]
dict for {name inst} $cells {
    dict incr masters [[$inst getMaster] getName]
}
dict for {name source} $seen {
    if {[lindex $source 0] eq "net"} {
        incr nets
    }
}
set report [open $out/cone.rpt w]
puts $report "endpoints [llength $endpoints]"
puts $report "cells [dict size $cells]"
puts $report "nets [dict size $seen]"
puts $report "cone_nets $nets"
dict for {kind count} $leaves {
    puts $report "leaves $kind $count"
}
dict for {master count} $masters {
    puts $report "master $master $count"
}
close $report
puts "cone: [llength $endpoints] endpoints, [dict size $cells] cells, [dict size $seen] nets"
