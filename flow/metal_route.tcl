source flow/config.tcl
source flow/libraries.tcl
source $::env(METAL_HOOK)
set out $::env(STAGE_DIR)
lassign [split $::env(METAL_LAYERS) -] bottom_layer top_layer

read_def $::env(INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc read_rows {path} {
    set file [open $path]
    set rows [lmap line [split [string trim [read $file]] \n] {split $line \t}]
    close $file
    return $rows
}

# nets to route, with the place where each joins its kept wiring, and the pins they gained
set routed [dict create]
foreach row [read_rows $::env(TAPS)] {
    dict set routed [lindex $row 0] [lrange $row 1 2]
}
set gained [dict create]
foreach row [read_rows $::env(CHANGES)] {
    dict set gained [lindex $row 0] [split [lindex $row 2]]
}

# Every other net is held: its wires become special wires, which the router neither moves nor
# crosses. A routed net keeps its wiring as it is and the router completes it, unless that wiring
# reaches a held layer: the router would route such a net anew, so its wiring is held the same
# way and its branch is routed to a piece of it.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
proc overlaps {box layers pins} {
    foreach pin $pins {
        lassign $pin layer rect
        if {[$layer getName] in $layers && [$box xMin] < [$rect xMax] && [$rect xMin] < [$box xMax]
                && [$box yMin] < [$rect yMax] && [$rect yMin] < [$box yMax]} {
            return 1
        }
    }
    return 0
}
proc hold_wiring {net {pins {}}} {
    global shape shapes
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {[overlaps $box [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] $pins]} {
                continue
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } elseif {![overlaps $box [list [[$shape getTechLayer] getName]] $pins]} {
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}

# The held wiring of a net routed to a piece of it leaves out what lands on its pins, which are
# set apart from it in the scratch design and would read as shorts.
proc pin_shapes {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins {*}[$iterm getGeometries]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pins [list [$box getTechLayer] $box]
            }
        }
    }
    return $pins
}
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $routed $name]} {
        hold_wiring $net
        $net setSpecial
        incr held
    } elseif {[lindex [dict get $routed $name] 0] in {wire pin}} {
        hold_wiring $net [pin_shapes $net]
    }
}

# Such a net keeps only its gained pins and the place where its branch lands: a piece of its
# kept wire, given as a pin of the block, or one kept pin.
set tap_count 0
dict for {name entry} $routed {
    lassign $entry mode where
    if {$mode ni {wire pin}} {
        continue
    }
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {$key ni [dict get $gained $name] && !($mode eq "pin" && $key eq $where)} {
            $iterm disconnect
        }
    }
    foreach bterm [$net getBTerms] {
        if {!($mode eq "pin" && "PIN/[$bterm getName]" eq $where)} {
            $bterm disconnect
        }
    }
    if {$mode eq "wire"} {
        lassign $where layer x1 y1 x2 y2
        set bterm [odb::dbBTerm_create $net metal_eco_tap_[incr tap_count]]
        $bterm setIoType INPUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
    }
}
puts "metal route: [dict size $routed] nets to route, $held held, $tap_count branches onto kept wire"

set_routing_layers -signal $::env(METAL_LAYERS) -clock $::env(METAL_LAYERS)
global_route -verbose
metal_detailed_route $out/route_drc.rpt [dict keys $routed] $bottom_layer $top_layer

# only the routed nets' wires are wanted, and special wires whose width is odd can't be written
foreach net [$block getNets] {
    foreach special [$net getSWires] {
        if {[$net getSigType] ni {POWER GROUND}} {
            odb::dbSWire_destroy $special
        }
    }
}
write_def $out/routed.def
