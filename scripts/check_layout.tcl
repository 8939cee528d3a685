source flow/config.tcl
source flow/libraries.tcl
source flow/clock_trunk.tcl
read_db $::env(INPUT)
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    source $::env(EDIT)
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc verdict {name faults} {
    if {[llength $faults] == 0} {
        puts "PASS $name"
        return
    }
    incr ::failures
    puts "FAIL $name"
    foreach fault $faults {
        puts "     $fault"
    }
}

# utilization of the routed layout
set faults {}
set keepout_x [expr {[$die xMax] - round($keepout_size * $dbu)}]
set keepout_y [expr {[$die yMin] + round($keepout_size * $dbu)}]
set keepout_core [expr {max(0, [$core xMax] - $keepout_x) * max(0, $keepout_y - [$core yMin]) / double($dbu * $dbu)}]
set core_area [expr {[um [$core dx]] * [um [$core dy]] - $keepout_core}]
set area [dict create cells 0.0 macros 0.0 fillers 0.0 taps 0.0]
set count [dict create cells 0 macros 0 fillers 0 taps 0]
set spare_area 0.0
set spare_cells 0
set spare_modules {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch [$master getType] {
        CORE_SPACER { set kind fillers }
        CORE_WELLTAP { set kind taps }
        default { set kind [expr {[$master isBlock] ? "macros" : "cells"}] }
    }
    set cell_area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
    dict incr count $kind
    if {$kind eq "cells" && [regexp {^(spare_[0-9]+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> module]} {
        set spare_area [expr {$spare_area + $cell_area}]
        incr spare_cells
        dict incr spare_modules $module
    }
}
dict for {kind value} $area {
    puts [format "     %-8s %6d  %10.0f um2" $kind [dict get $count $kind] $value]
}
set routed [expr {([dict get $area cells] + [dict get $area macros] + [dict get $area fillers] + [dict get $area taps]) / $core_area}]
set placed [expr {([dict get $area cells] + [dict get $area macros]) / $core_area}]
puts [format "     core less keep-out %.0f um2, utilization %.1f%% routed, %.1f%% without fillers and taps, planned %.1f%%" \
    $core_area [expr {100 * $routed}] [expr {100 * $placed}] [expr {100 * $utilization}]]

# spare modules count as cells
if {$spare_cells} {
    puts [format "     spare cells %d in %d modules, %.0f um2, utilization %.1f%% with them and %.1f%% without" $spare_cells \
        [dict size $spare_modules] $spare_area [expr {100 * $placed}] [expr {100 * ($placed - $spare_area / $core_area)}]]
} else {
    puts "     no spare cells"
}

# within half a point of the plan
if {$placed > $utilization + 0.005} {
    lappend faults [format "%.1f%% of cells and macros against %.1f%% planned" [expr {100 * $placed}] [expr {100 * $utilization}]]
}
if {$placed < $utilization - 0.005} {
    lappend faults [format "%.1f%% of cells and macros against %.1f%% planned, under it by more than half a point" \
        [expr {100 * $placed}] [expr {100 * $utilization}]]
}
if {[dict get $count macros] == 0 || [dict get $count cells] == 0} {
    lappend faults "no cells or no macros in the database"
}
verdict utilization $faults

# clock trunks, from each clock port through the second level of buffers and gates
set faults {}
set trunk [clock_trunk_nets $block]

set layers {}
set inside 0
foreach layer [$tech getLayers] {
    if {[$layer getName] eq [lindex $signal_layers 0]} { set inside 1 }
    if {$inside && [$layer getType] eq "ROUTING"} { lappend layers $layer }
    if {[$layer getName] eq [lindex $signal_layers end]} { set inside 0 }
}

# metal of every net, pin and obstruction on those layers, in 10 um buckets
set bucket [expr {10 * $dbu}]
set metal {}
proc add_metal {layer x0 y0 x1 y1 owner} {
    global metal bucket layers
    if {[lsearch -exact $layers $layer] < 0} {
        return
    }
    if {$owner eq "NULL"} {
        set owner none
    }
    for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
        for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
            dict lappend metal "$layer $i $j" [list $owner $x0 $y0 $x1 $y1]
        }
    }
}
set shape [odb::dbShape]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set boxes [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
            foreach piece $boxes {
                add_metal [$piece getTechLayer] [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax] $net
            }
        }
    }
    if {[$net getWire] eq "NULL"} {
        continue
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {![$shape isVia]} {
            add_metal [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $net
            continue
        }
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
            add_metal [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $net
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    set transform [$inst getTransform]
    set boxes {}
    foreach box [[$inst getMaster] getObstructions] {
        lappend boxes $box none
    }
    foreach iterm [$inst getITerms] {
        foreach pin [[$iterm getMTerm] getMPins] {
            foreach box [$pin getGeometry] {
                lappend boxes $box [$iterm getNet]
            }
        }
    }
    foreach {box owner} $boxes {
        if {[$box getTechLayer] eq "NULL"} {
            continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        add_metal [$box getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $owner
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            add_metal [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getNet]
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    add_metal [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] none
}

# closest metal of another net to a shape, within reach, as {gap owner}
proc closest_other {net layer shape reach} {
    global metal bucket
    set closest [list $reach none]
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    for {set i [expr {($x0 - $reach) / $bucket}]} {$i <= ($x1 + $reach) / $bucket} {incr i} {
        for {set j [expr {($y0 - $reach) / $bucket}]} {$j <= ($y1 + $reach) / $bucket} {incr j} {
            if {![dict exists $metal "$layer $i $j"]} {
                continue
            }
            foreach entry [dict get $metal "$layer $i $j"] {
                lassign $entry owner ox0 oy0 ox1 oy1
                if {$owner eq $net} {
                    continue
                }
                set dx [expr {max(0, $ox0 - $x1, $x0 - $ox1)}]
                set dy [expr {max(0, $oy0 - $y1, $y0 - $oy1)}]
                set gap [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
                if {$gap < [lindex $closest 0]} {
                    set closest [list $gap $owner]
                }
            }
        }
    }
    return $closest
}

# The router leaves the last piece to a pin at the default width, so a narrow piece of up to 2 um
# that reaches within one track pitch of a pin of its net counts as pin access. A longer one is
# trunk wire, even where it starts at a pin.
set pin_reach [expr {round(0.5 * $dbu)}]
set pin_access_length [expr {round(2.0 * $dbu)}]

proc near_pin {shape pins reach} {
    foreach box $pins {
        if {[$shape xMin] <= [$box xMax] + $reach && [$box xMin] - $reach <= [$shape xMax]
                && [$shape yMin] <= [$box yMax] + $reach && [$box yMin] - $reach <= [$shape yMax]} {
            return 1
        }
    }
    return 0
}

puts [format "     %-8s %-5s %-26s %-12s %9s %9s %9s %9s %9s" clock level net rule "wire um" "pins um" "narrow um" "narrowest" \
    "space um"]
set totals {}
foreach {clock level net} $trunk {
    set name [$net getName]
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        set rule_name none
        lappend faults "$name ($clock level $level) has no non-default rule"
    } else {
        set rule_name [$rule getName]
        foreach layer $layers {
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL"} {
                lappend faults "$name: rule $rule_name has nothing for [$layer getName]"
                continue
            }
            if {[$layer_rule getWidth] < 2 * [$layer getWidth] || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
                lappend faults [format "%s: rule %s gives %s width %.3f and spacing %.3f, defaults %.3f and %.3f" $name $rule_name \
                    [$layer getName] [um [$layer_rule getWidth]] [um [$layer_rule getSpacing]] [um [$layer getWidth]] [um [$layer getSpacing]]]
            }
        }
    }

    # routed widths, patches and vias left out
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend faults "$name ($clock level $level) is not routed"
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            lappend pins [$pin getBBox]
        }
    }
    set length 0
    set narrow 0
    set access 0
    set narrowest {}
    set closest {}
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia] || [$iterator isPatch]} {
            continue
        }
        set layer [$shape getTechLayer]
        set width [expr {min([$shape getDX], [$shape getDY])}]
        set run [expr {max([$shape getDX], [$shape getDY])}]
        incr length $run
        if {$width < 2 * [$layer getWidth] && $run <= $pin_access_length && [near_pin $shape $pins $pin_reach]} {
            incr access $run
        } elseif {$width < 2 * [$layer getWidth]} {
            incr narrow $run
            lappend faults [format "%s: %.3f um of %s at %.3f um wide, at (%.2f, %.2f)" $name [um $run] [$layer getName] \
                [um $width] [um [$shape xMin]] [um [$shape yMin]]]
        } else {
            lassign [closest_other $net $layer $shape $dbu] gap owner
            if {$gap < 2 * [$layer getSpacing]} {
                lappend faults [format "%s: %.3f um of %s at %.3f um wide lies %.3f um from %s, at (%.2f, %.2f)" $name [um $run] \
                    [$layer getName] [um $width] [um $gap] [expr {$owner eq "none" ? "unconnected metal" : [$owner getName]}] \
                    [um [$shape xMin]] [um [$shape yMin]]]
            }
            if {$gap < $dbu && ($closest eq {} || $gap < $closest)} {
                set closest $gap
            }
        }
        if {$narrowest eq {} || $width < $narrowest} {
            set narrowest $width
        }
    }
    set space "over 1"
    if {$closest ne {}} {
        set space [format %.3f [um $closest]]
    }
    dict incr totals "$clock nets"
    dict incr totals "$clock wire" $length
    dict incr totals "$clock access" $access
    dict incr totals "$clock narrow" $narrow
    puts [format "     %-8s %-5d %-26s %-12s %9.1f %9.2f %9.2f %9.3f %9s" $clock $level $name $rule_name [um $length] \
        [um $access] [um $narrow] [um $narrowest] $space]
}
foreach clock $clock_trunk_ports {
    if {![dict exists $totals "$clock nets"]} {
        continue
    }
    puts [format "     %s trunk: %d nets, %.1f um of wire, %.2f um narrow at pins, %.2f um narrow elsewhere" $clock \
        [dict get $totals "$clock nets"] [um [dict get $totals "$clock wire"]] [um [dict get $totals "$clock access"]] \
        [um [dict get $totals "$clock narrow"]]]
}
verdict "clock trunk" $faults

if {$failures} {
    puts "layout check: $failures of 2 groups failed"
    exit 1
}
puts "layout check: both groups passed"
