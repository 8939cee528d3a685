source flow/config.tcl
source flow/libraries.tcl
set out $::env(STAGE_DIR)

read_def $::env(INPUT)
set block [ord::get_db_block]

# The database keeps brackets of bus names escaped, and a change file may give them either way.
proc find_object {kind name} {
    global block
    set object [$block find$kind $name]
    if {$object eq "NULL" && [string first \\ $name] < 0} {
        set object [$block find$kind [string map [list \[ \\\[ \] \\\]] $name]]
    }
    return $object
}

proc is_held {net} {
    return [expr {[$net isSpecial] || [$net getSigType] in {POWER GROUND}}]
}

# each pin that the change file moves, with the net it had at the start
set moved [dict create]
set created {}
proc eco_connect {inst_name pin_name net_name} {
    global block moved created
    set inst [find_object Inst $inst_name]
    if {$inst eq "NULL"} {
        error "eco_connect: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco_connect: $inst_name has no pin $pin_name"
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
        error "eco_connect: $inst_name/$pin_name is a supply pin"
    }
    set net [find_object Net $net_name]
    if {$net eq "NULL"} {
        if {![regexp {^[A-Za-z_][A-Za-z0-9_.]*(\[[0-9]+\])?$} $net_name]} {
            error "eco_connect: new net name $net_name is not a plain name"
        }
        set net [odb::dbNet_create $block [string map [list \[ \\\[ \] \\\]] $net_name]]
        $net setSigType SIGNAL
        lappend created [$net getName]
    } elseif {[is_held $net]} {
        error "eco_connect: [$net getName] is a supply or special net"
    }
    set key [$inst getName]/$pin_name
    set old [$iterm getNet]
    if {![dict exists $moved $key]} {
        dict set moved $key [list $iterm [expr {$old eq "NULL" ? "" : [$old getName]}]]
    }
    if {$old ne "NULL"} {
        if {[is_held $old]} {
            error "eco_connect: $key is on the supply or special net [$old getName]"
        }
        $iterm disconnect
    }
    $iterm connect $net
}

source $::env(CHANGE)

# pins gained and lost by net, from each moved pin's first and last net
set gained [dict create]
set lost [dict create]
dict for {key entry} $moved {
    lassign $entry iterm first
    set last [[$iterm getNet] getName]
    if {$first eq $last} {
        continue
    }
    if {$first ne ""} {
        dict lappend lost $first $key
    }
    dict lappend gained $last $key
}
set changed [lsort -unique [concat [dict keys $gained] [dict keys $lost]]]
if {![llength $changed]} {
    error "the change file changes no net"
}

proc pin_count {net} {
    return [expr {[$net getITermCount] + [$net getBTermCount]}]
}

# changed nets, and every pin of them with its shapes
set changes [open $out/changes.tsv w]
set pins [open $out/pins.tsv w]
foreach name $changed {
    set net [$block findNet $name]
    set kind [expr {$name in $created ? "new" : "changed"}]
    set net_gained [expr {[dict exists $gained $name] ? [dict get $gained $name] : {}}]
    set net_lost [expr {[dict exists $lost $name] ? [dict get $lost $name] : {}}]
    if {$kind eq "new" && [pin_count $net] < 2} {
        error "new net $name has [pin_count $net] pin"
    }
    puts $changes [join [list $name $kind [join $net_gained " "] [join $net_lost " "]] \t]

    foreach iterm [$net getITerms] {
        set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set state [expr {$key in $net_gained ? "gained" : "kept"}]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            puts $pins [join [list $name $state $key [$layer getName] \
                [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \t]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $pins [join [list $name kept PIN/[$bterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
            }
        }
    }
    foreach key $net_lost {
        set iterm [lindex [dict get $moved $key] 0]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            puts $pins [join [list $name lost $key [$layer getName] \
                [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \t]
        }
    }
}
close $changes
close $pins
puts "metal eco: [llength $changed] nets changed, [llength $created] of them new"

write_def $out/connected.def
