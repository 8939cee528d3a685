# nets of the clock trunk, each on the trunk rule
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
    error "the design has no clock_trunk rule"
}
set trunk_nets {}
foreach {clock level net} [clock_trunk_nets $block] {
    if {[$net getNonDefaultRule] ne $trunk_rule} {
        error "clock trunk net [$net getName] ($clock level $level) is not on the clock_trunk rule"
    }
    lappend trunk_nets $net
}
set dbu [$block getDbUnitsPerMicron]

# moves of up to 2 um, on the 5 nm grid
set trunk_search [expr {round(2.0 * $dbu)}]
set trunk_step 5

set wire_operations {}
foreach name {PATH POINT POINT_EXT VIA TECH_VIA RECT RULE END_DECODE} {
    dict set wire_operations [set odb::dbWireDecoder_$name] $name
}

proc wire_paths {wire} {
    global wire_operations
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path {}
    while {1} {
        set op [$decoder next]
        if {![dict exists $wire_operations $op]} {
            error "wire operation $op in [[$wire getNet] getName] is not handled"
        }
        switch [dict get $wire_operations $op] {
            PATH {
                if {$path ne {}} {
                    lappend paths $path
                }
                set path [dict create layer [$decoder getLayer] type [$decoder getWireType] rule NULL items {}]
            }
            POINT {
                dict lappend path items [list point {*}[$decoder getPoint]]
            }
            POINT_EXT {
                dict lappend path items [list point_ext {*}[$decoder getPoint_ext]]
            }
            VIA {
                dict lappend path items [list via [$decoder getVia]]
            }
            TECH_VIA {
                dict lappend path items [list tech_via [$decoder getTechVia]]
            }
            RECT {
                dict lappend path items [list rect {*}[$decoder getRect]]
            }
            RULE {
                if {[llength [dict get $path items]]} {
                    error "rule change inside a path of [[$wire getNet] getName]"
                }
                dict set path rule [$decoder getRule]
            }
            END_DECODE {
                break
            }
        }
    }
    if {$path ne {}} {
        lappend paths $path
    }
    return $paths
}

proc write_paths {wire paths} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach path $paths {
        if {[dict get $path rule] eq "NULL"} {
            $encoder newPath [dict get $path layer] [dict get $path type]
        } else {
            $encoder newPath [dict get $path layer] [dict get $path type] [dict get $path rule]
        }
        foreach item [dict get $path items] {
            switch [lindex $item 0] {
                point { $encoder addPoint [lindex $item 1] [lindex $item 2] }
                point_ext { $encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3] }
                via { $encoder addVia [lindex $item 1] }
                tech_via { $encoder addTechVia [lindex $item 1] }
                rect { $encoder addRect {*}[lrange $item 1 4] }
            }
        }
    }
    $encoder end
}

# a path of two points on one layer, as {layer x0 y0 x1 y1 width}
proc path_segment {path} {
    set items [dict get $path items]
    if {[llength $items] != 2 || [lindex $items 0 0] ne "point" || [lindex $items 1 0] ne "point"} {
        return {}
    }
    lassign [lindex $items 0] kind x0 y0
    lassign [lindex $items 1] kind x1 y1
    if {$x0 != $x1 && $y0 != $y1 || $x0 == $x1 && $y0 == $y1} {
        return {}
    }
    set layer [dict get $path layer]
    set rule [dict get $path rule]
    set width [expr {$rule eq "NULL" ? [$layer getWidth] : [$rule getWidth]}]
    return [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] $width]
}

proc segment_box {x0 y0 x1 y1 width} {
    set half [expr {$width / 2}]
    return [list [expr {$x0 - $half}] [expr {$y0 - $half}] [expr {$x1 + $half}] [expr {$y1 + $half}]]
}

proc box_gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
    return [expr {sqrt(double($dx) * $dx + double($dy) * $dy)}]
}

proc box_grow {box amount} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]]
}

proc boxes_meet {a b} {
    return [expr {[box_gap $a $b] == 0}]
}

# the metal of a net's own paths on one layer, vias included
proc path_boxes {paths layer} {
    set boxes {}
    foreach path $paths {
        set segment [path_segment $path]
        if {$segment ne {}} {
            if {[lindex $segment 0] eq $layer} {
                lappend boxes [segment_box {*}[lrange $segment 1 5]]
            }
            continue
        }
        set x 0
        set y 0
        foreach item [dict get $path items] {
            switch [lindex $item 0] {
                point - point_ext {
                    lassign $item kind x y
                }
                tech_via {
                    foreach box [[lindex $item 1] getBoxes] {
                        if {[$box getTechLayer] eq $layer} {
                            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                        }
                    }
                }
                via {
                    foreach box [[lindex $item 1] getBoxes] {
                        if {[$box getTechLayer] eq $layer} {
                            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                        }
                    }
                }
                rect {
                    if {[dict get $path layer] eq $layer} {
                        lassign $item kind x0 y0 x1 y1
                        lappend boxes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
                    }
                }
            }
        }
    }
    return $boxes
}

# narrow pieces, in groups that touch end to end
proc narrow_groups {paths} {
    global trunk_rule
    set ends {}
    set index 0
    foreach path $paths {
        set segment [path_segment $path]
        if {$segment ne {} && [dict get $path rule] eq "NULL" && [$trunk_rule getLayerRule [lindex $segment 0]] ne "NULL"} {
            lassign $segment layer x0 y0 x1 y1
            dict set ends $index [list [list $layer $x0 $y0] [list $layer $x1 $y1]]
        }
        incr index
    }
    set groups {}
    foreach index [dict keys $ends] {
        set joined {}
        set rest {}
        foreach group $groups {
            set meets 0
            foreach other $group {
                foreach point [dict get $ends $index] {
                    if {[lsearch -exact [dict get $ends $other] $point] >= 0} {
                        set meets 1
                    }
                }
            }
            if {$meets} {
                lappend joined {*}$group
            } else {
                lappend rest $group
            }
        }
        set groups [concat $rest [list [concat $joined $index]]]
    }
    return $groups
}

# The port nets carry release 2.0's finished wires from the pin table, which are neither redrawn
# nor moved out of the way.
proc from_pin_table {net} {
    return [expr {[llength [$net getBTerms]] > 0}]
}

set narrow_nets {}
set narrow_windows {}
foreach net $trunk_nets {
    if {[from_pin_table $net]} {
        continue
    }
    set paths [wire_paths [$net getWire]]
    set groups [narrow_groups $paths]
    if {[llength $groups] == 0} {
        continue
    }
    dict set narrow_nets $net $paths
    foreach group $groups {
        foreach index $group {
            set segment [path_segment [lindex $paths $index]]
            dict lappend narrow_windows [lindex $segment 0] \
                [box_grow [segment_box {*}[lrange $segment 1 5]] [expr {$trunk_search + 2 * $dbu}]]
        }
    }
}

# metal of everything else near those pieces, layer by layer
proc in_windows {layer box} {
    global narrow_windows
    if {![dict exists $narrow_windows $layer]} {
        return 0
    }
    foreach window [dict get $narrow_windows $layer] {
        if {[boxes_meet $window $box]} {
            return 1
        }
    }
    return 0
}

# Each entry holds its owner, its box, and whether it is routed wire of a signal net, which the
# redraw may take away and have routed again.
proc keep_foreign {layer box owner {movable 0}} {
    global foreign
    if {[in_windows $layer $box]} {
        dict lappend foreign $layer [list $owner $box $movable]
    }
}

# A new piece also keeps the spacing to its own net's pin shapes: on release 3.0 a trunk piece
# widened beside the jtag_tck pin left 0.18 um of Metal2 to that pin.
proc keep_pin {layer box net} {
    global own_pins
    if {[in_windows $layer $box]} {
        dict lappend own_pins [list $net $layer] $box
    }
}

set foreign {}
set own_pins {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                foreach via_box [$box getViaBoxes] {
                    keep_foreign [$via_box getTechLayer] [list [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax]] $net
                }
            } else {
                keep_foreign [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $net
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set movable [expr {[$net getSigType] eq "SIGNAL" && [$net getNonDefaultRule] eq "NULL" && ![from_pin_table $net]}]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                keep_foreign [$box getTechLayer] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] $net $movable
            }
        } else {
            keep_foreign [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $net $movable
        }
    }
}
foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    set inst_box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    set near 0
    dict for {layer windows} $narrow_windows {
        if {[in_windows $layer $inst_box]} {
            set near 1
        }
    }
    if {!$near} {
        continue
    }
    set transform [$inst getTransform]
    set master_boxes {}
    foreach box [[$inst getMaster] getObstructions] {
        lappend master_boxes $box none
    }
    foreach iterm [$inst getITerms] {
        set owner [expr {[$iterm getNet] eq "NULL" ? "none" : [$iterm getNet]}]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                lappend master_boxes $box $owner
            }
        }
    }
    foreach {box owner} $master_boxes {
        if {[$box getTechLayer] eq "NULL"} {
            continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        keep_foreign [$box getTechLayer] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $owner
        if {$owner ne "none"} {
            keep_pin [$box getTechLayer] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $owner
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            keep_foreign [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$bterm getNet]
            keep_pin [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$bterm getNet]
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    keep_foreign [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] none
}

# other metal closer than the spacing, as {fixed nets}: fixed is 1 when supply metal, a pin, an
# obstruction or a clock net is among it, and nets lists the signal nets whose wires make up the rest
proc nets_in_the_way {net layer box spacing} {
    global foreign
    set fixed 0
    set nets {}
    if {[dict exists $foreign $layer]} {
        foreach entry [dict get $foreign $layer] {
            lassign $entry owner other movable
            if {$owner eq $net || [box_gap $box $other] >= $spacing} {
                continue
            }
            if {!$movable} {
                set fixed 1
            } elseif {[lsearch -exact $nets $owner] < 0} {
                lappend nets $owner
            }
        }
    }
    return [list $fixed $nets]
}

proc clear_of_others {net layer box spacing} {
    global foreign
    if {![dict exists $foreign $layer]} {
        return 1
    }
    foreach entry [dict get $foreign $layer] {
        lassign $entry owner other
        if {$owner ne $net && [box_gap $box $other] < $spacing} {
            return 0
        }
    }
    return 1
}

# the net's own metal either overlaps a new piece or keeps the layer's spacing, so that no notch
# is left between them
proc clear_of_own {layer box own} {
    foreach other $own {
        set gap [box_gap $box $other]
        if {$gap > 0 && $gap < [$layer getSpacing]} {
            return 0
        }
    }
    return 1
}

# the net's own wires, less the skipped paths, and its pin shapes, from which a new piece must
# keep the spacing unless it overlaps them
proc own_boxes {net paths layer skip} {
    global own_pins
    set kept {}
    set index 0
    foreach path $paths {
        if {[lsearch -exact $skip $index] < 0} {
            lappend kept $path
        }
        incr index
    }
    set boxes [path_boxes $kept $layer]
    if {[dict exists $own_pins [list $net $layer]]} {
        lappend boxes {*}[dict get $own_pins [list $net $layer]]
    }
    return $boxes
}

# coordinates along and across the preferred direction of a layer
proc along {layer x y} {
    return [expr {[$layer getDirection] eq "HORIZONTAL" ? [list $x $y] : [list $y $x]}]
}

proc layer_segments {paths layer} {
    set segments {}
    set index 0
    foreach path $paths {
        set segment [path_segment $path]
        if {$segment ne {} && [lindex $segment 0] eq $layer} {
            lassign $segment layer x0 y0 x1 y1 width
            lassign [along $layer $x0 $y0] u0 v0
            lassign [along $layer $x1 $y1] u1 v1
            dict set segments $index [list $u0 $v0 $u1 $v1 [dict get $path rule]]
        }
        incr index
    }
    return $segments
}

# points of the other paths of a net, where vias and branches join
proc joins {paths skip} {
    set points {}
    set index 0
    foreach path $paths {
        if {[lsearch -exact $skip $index] < 0} {
            foreach item [dict get $path items] {
                if {[lindex $item 0] in {point point_ext}} {
                    lappend points [lrange $item 1 2]
                }
            }
        }
        incr index
    }
    return $points
}

proc touches_line {points layer u0 v0 u1 v1} {
    foreach point $points {
        lassign [along $layer {*}$point] u v
        if {$u >= min($u0, $u1) && $u <= max($u0, $u1) && $v >= min($v0, $v1) && $v <= max($v0, $v1)} {
            return 1
        }
    }
    return 0
}

# With displace set, signal wires in the way are allowed and returned, to be routed again. The
# result is {paths widened nets}.
proc widen_in_place {net paths group {displace 0}} {
    global trunk_rule
    set widened {}
    set nets {}
    foreach index $group {
        lassign [path_segment [lindex $paths $index]] layer x0 y0 x1 y1
        set rule [$trunk_rule getLayerRule $layer]
        set box [segment_box $x0 $y0 $x1 $y1 [$rule getWidth]]
        if {![clear_of_own $layer $box [own_boxes $net $paths $layer [list $index]]]} {
            continue
        }
        lassign [nets_in_the_way $net $layer $box [$rule getSpacing]] fixed in_way
        if {$fixed || ([llength $in_way] && !$displace)} {
            continue
        }
        lset paths $index [dict replace [lindex $paths $index] rule $rule]
        lappend widened $index
        foreach other $in_way {
            if {[lsearch -exact $nets $other] < 0} {
                lappend nets $other
            }
        }
    }
    return [list $paths $widened $nets]
}

# A narrow turn against the preferred direction, between two wide wires on the same layer, is
# drawn again at the rule's width at the nearest place where the rule's spacing holds. One
# wire grows and the other shrinks by the distance moved.
proc move_turn {net paths group} {
    global trunk_rule trunk_search trunk_step
    set layer [lindex [path_segment [lindex $paths [lindex $group 0]]] 0]
    set rule [$trunk_rule getLayerRule $layer]
    set width [$rule getWidth]
    set spacing [$rule getSpacing]
    set segments [layer_segments $paths $layer]
    set turn {}
    set stubs {}
    foreach index $group {
        if {![dict exists $segments $index]} {
            return {}
        }
        lassign [dict get $segments $index] u0 v0 u1 v1
        if {$u0 == $u1} {
            lappend turn $index
        } else {
            lappend stubs $index
        }
    }
    if {[llength $turn] == 0} {
        return {}
    }
    set turn_u [lindex [dict get $segments [lindex $turn 0]] 0]
    set low [expr {min([lindex [dict get $segments [lindex $turn 0]] 1], [lindex [dict get $segments [lindex $turn 0]] 3])}]
    set high [expr {max([lindex [dict get $segments [lindex $turn 0]] 1], [lindex [dict get $segments [lindex $turn 0]] 3])}]
    set grown 1
    while {$grown} {
        set grown 0
        dict for {index segment} $segments {
            lassign $segment u0 v0 u1 v1
            if {$u0 != $turn_u || $u1 != $turn_u || [lsearch -exact $turn $index] >= 0} {
                continue
            }
            if {max($v0, $v1) >= $low && min($v0, $v1) <= $high} {
                lappend turn $index
                set low [expr {min($low, $v0, $v1)}]
                set high [expr {max($high, $v0, $v1)}]
                set grown 1
            }
        }
    }

    # each end of the turn reaches one wide wire, directly or through one narrow stub
    set ends {}
    foreach end [list $low $high] {
        set reach $turn_u
        foreach index $stubs {
            lassign [dict get $segments $index] u0 v0 u1 v1
            if {$v0 == $end && ($u0 == $turn_u || $u1 == $turn_u)} {
                set reach [expr {$u0 == $turn_u ? $u1 : $u0}]
            }
        }
        set wires {}
        dict for {index segment} $segments {
            lassign $segment u0 v0 u1 v1 wire_rule
            if {$v0 == $v1 && $v0 == $end && $wire_rule ne "NULL" && ($u0 == $reach || $u1 == $reach)} {
                lappend wires $index [expr {$u0 == $reach ? $u1 : $u0}] $reach
            }
        }
        if {[llength $wires] != 3} {
            return {}
        }
        lappend ends $end {*}$wires
    }
    set others [joins $paths [concat $turn $stubs [lindex $ends 1] [lindex $ends 5]]]
    if {[touches_line $others $layer $turn_u $low $turn_u $high]} {
        return {}
    }
    foreach index $stubs {
        if {[touches_line $others $layer {*}[lrange [dict get $segments $index] 0 3]]} {
            return {}
        }
    }

    set own [own_boxes $net $paths $layer [concat $turn $stubs [lindex $ends 1] [lindex $ends 5]]]
    for {set distance $trunk_step} {$distance <= $trunk_search} {incr distance $trunk_step} {
        foreach shift [list $distance [expr {-$distance}]] {
            set target [expr {$turn_u + $shift}]
            set box [segment_box {*}[along $layer $target $low] {*}[along $layer $target $high] $width]
            set fits [expr {[clear_of_others $net $layer $box $spacing] && [clear_of_own $layer $box $own]}]
            foreach {end index far reach} $ends {
                if {!$fits} {
                    break
                }
                if {($target - $far) * ($reach - $far) <= 0 || abs($target - $far) < $width} {
                    set fits 0
                } elseif {abs($target - $far) > abs($reach - $far)} {
                    lassign [lsort -integer [list $reach $target]] start stop
                    set box [segment_box {*}[along $layer $start $end] {*}[along $layer $stop $end] $width]
                    set fits [expr {[clear_of_others $net $layer $box $spacing] && [clear_of_own $layer $box $own]}]
                } else {
                    set fits [expr {![touches_line $others $layer $target $end $reach $end]}]
                }
            }
            if {!$fits} {
                continue
            }
            foreach {end index far reach} $ends {
                set path [lindex $paths $index]
                dict set path items [list [list point {*}[along $layer $far $end]] [list point {*}[along $layer $target $end]]]
                lset paths $index $path
            }
            set path [lindex $paths [lindex $ends 1]]
            dict set path rule $rule
            dict set path items [list [list point {*}[along $layer $target $low]] [list point {*}[along $layer $target $high]]]
            lappend paths $path
            set kept {}
            set index 0
            foreach path $paths {
                if {[lsearch -exact [concat $turn $stubs] $index] < 0} {
                    lappend kept $path
                }
                incr index
            }
            return [list $kept $shift]
        }
    }
    return {}
}

# A narrow jog of one or more turns between two wide wires on two tracks of one layer is drawn
# again as one wide turn, at the nearest place where the rule's spacing holds, and both wires grow
# or shrink to meet it. Wide pieces across the layer's direction that belong to the jog, and the
# router's patches at its corners, go with it. With displace set, signal wires in the way are
# allowed and returned, to be routed again. The result is {paths place nets} or empty.
proc collapse_jog {net paths group displace} {
    global trunk_rule trunk_search trunk_step
    set layer [lindex [path_segment [lindex $paths [lindex $group 0]]] 0]
    set rule [$trunk_rule getLayerRule $layer]
    set width [$rule getWidth]
    set spacing [$rule getSpacing]
    set segments [layer_segments $paths $layer]
    foreach index $group {
        if {![dict exists $segments $index]} {
            return {}
        }
    }

    # the jog, with the wide pieces across the layer that touch it
    set jog $group
    set points {}
    set grown 1
    while {$grown} {
        set grown 0
        set points {}
        foreach index $jog {
            lassign [dict get $segments $index] u0 v0 u1 v1
            lappend points [list $u0 $v0] [list $u1 $v1]
        }
        dict for {index segment} $segments {
            lassign $segment u0 v0 u1 v1 wire_rule
            if {$u0 != $u1 || $wire_rule eq "NULL" || [lsearch -exact $jog $index] >= 0} {
                continue
            }
            if {[lsearch -exact $points [list $u0 $v0]] >= 0 || [lsearch -exact $points [list $u1 $v1]] >= 0} {
                lappend jog $index
                set grown 1
            }
        }
    }

    # patches that sit on a corner of the jog
    set patches {}
    set index 0
    foreach path $paths {
        set items [dict get $path items]
        if {[dict get $path layer] eq $layer && [llength $items] == 2 && [lindex $items 0 0] eq "point"
                && [lindex $items 1 0] eq "rect"} {
            lassign [along $layer {*}[lrange [lindex $items 0] 1 2]] u v
            if {[lsearch -exact $points [list $u $v]] >= 0} {
                lappend patches $index
            }
        }
        incr index
    }

    # the two wide wires along the layer that end on the jog
    set wires {}
    dict for {index segment} $segments {
        lassign $segment u0 v0 u1 v1 wire_rule
        if {$v0 != $v1 || $wire_rule eq "NULL" || [lsearch -exact $jog $index] >= 0} {
            continue
        }
        if {[lsearch -exact $points [list $u0 $v0]] >= 0} {
            lappend wires [list $index $u1 $u0 $v0]
        } elseif {[lsearch -exact $points [list $u1 $v1]] >= 0} {
            lappend wires [list $index $u0 $u1 $v0]
        }
    }
    if {[llength $wires] != 2 || [lindex $wires 0 3] == [lindex $wires 1 3]} {
        return {}
    }
    set low [expr {min([lindex $wires 0 3], [lindex $wires 1 3])}]
    set high [expr {max([lindex $wires 0 3], [lindex $wires 1 3])}]
    set removed [concat $jog $patches [lmap wire $wires {lindex $wire 0}]]
    set others [joins $paths $removed]
    foreach index $jog {
        if {[touches_line $others $layer {*}[lrange [dict get $segments $index] 0 3]]} {
            return {}
        }
    }
    set own [own_boxes $net $paths $layer $removed]

    # places by distance from the middle of the jog
    set spans [lmap point $points {lindex $point 0}]
    set middle [expr {round(([tcl::mathfunc::min {*}$spans] + [tcl::mathfunc::max {*}$spans]) / 2.0 / $trunk_step) * $trunk_step}]
    set reach [expr {([tcl::mathfunc::max {*}$spans] - [tcl::mathfunc::min {*}$spans]) / 2 + $trunk_search}]
    for {set distance 0} {$distance <= $reach} {incr distance $trunk_step} {
        foreach target [lsort -unique [list [expr {$middle - $distance}] [expr {$middle + $distance}]]] {
            set boxes [list [segment_box {*}[along $layer $target $low] {*}[along $layer $target $high] $width]]
            set fits 1
            foreach wire $wires {
                lassign $wire index far end v
                if {($target - $far) * ($end - $far) <= 0 || abs($target - $far) < $width} {
                    set fits 0
                } elseif {abs($target - $far) > abs($end - $far)} {
                    lassign [lsort -integer [list $end $target]] start stop
                    lappend boxes [segment_box {*}[along $layer $start $v] {*}[along $layer $stop $v] $width]
                } elseif {[touches_line $others $layer $target $v $end $v]} {
                    set fits 0
                }
            }
            set nets {}
            foreach box $boxes {
                if {!$fits} {
                    break
                }
                lassign [nets_in_the_way $net $layer $box $spacing] fixed in_way
                if {$fixed || ([llength $in_way] && !$displace) || ![clear_of_own $layer $box $own]} {
                    set fits 0
                }
                foreach other $in_way {
                    if {[lsearch -exact $nets $other] < 0} {
                        lappend nets $other
                    }
                }
            }
            if {!$fits} {
                continue
            }

            foreach wire $wires {
                lassign $wire index far end v
                set path [lindex $paths $index]
                dict set path items [list [list point {*}[along $layer $far $v]] [list point {*}[along $layer $target $v]]]
                lset paths $index $path
            }
            set path [lindex $paths [lindex $wires 0 0]]
            dict set path items [list [list point {*}[along $layer $target $low]] [list point {*}[along $layer $target $high]]]
            lappend paths $path
            set kept {}
            set index 0
            foreach path $paths {
                if {[lsearch -exact [concat $jog $patches] $index] < 0} {
                    lappend kept $path
                }
                incr index
            }
            return [list $kept $target $nets]
        }
    }
    return {}
}

proc group_text {paths group} {
    set pieces {}
    foreach index $group {
        lassign [path_segment [lindex $paths $index]] layer x0 y0 x1 y1
        lappend pieces [format "%s (%.3f %.3f) to (%.3f %.3f)" [$layer getName] \
            [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}]]
    }
    return [join $pieces ", "]
}

# signal nets whose wires give way, to be routed again
proc displace {nets} {
    global trunk_displaced foreign
    foreach other $nets {
        lappend trunk_displaced $other
        dict for {layer entries} $foreign {
            set kept {}
            foreach entry $entries {
                if {[lindex $entry 0] ne $other || ![lindex $entry 2]} {
                    lappend kept $entry
                }
            }
            dict set foreign $layer $kept
        }
    }
}

# The router narrows a trunk wire to the default width near a pin, and where a trunk leaves or
# joins the Metal3 track over a supply rail it turns beside a rail via stack and narrows the turn
# to pass the stack's pad. Such pieces are drawn again at the rule's width where the rule's
# spacing holds, one group at a time. The router keeps only the default spacing to a piece that
# it narrowed, which can be a whole straight run from a pin, so on the first pass a piece that
# still has no room is widened where it lies and the signal wires in its way are routed again.
# Pieces with no room on the last pass stay as routed.
set trunk_report {}
set trunk_counts [dict create widened 0 moved 0 collapsed 0 left 0]
set trunk_displaced {}
if {![info exists trunk_displace]} {
    set trunk_displace 0
}
dict for {net paths} $narrow_nets {
    set left {}
    set changed 0
    while {1} {
        set group {}
        foreach candidate [narrow_groups $paths] {
            if {[lsearch -exact $left [group_text $paths $candidate]] < 0} {
                set group $candidate
                break
            }
        }
        if {$group eq {}} {
            break
        }
        set text [group_text $paths $group]
        lassign [widen_in_place $net $paths $group] widened_paths widened
        if {[llength $widened] == 0 && $trunk_displace && [move_turn $net $paths $group] eq {}
                && [collapse_jog $net $paths $group 1] eq {}} {
            lassign [widen_in_place $net $paths $group 1] widened_paths widened nets
            if {[llength $widened]} {
                lappend trunk_report "[$net getName]: widened in place of the wires of [join [lmap other $nets {$other getName}] {, }],\
                    [group_text $paths $widened]"
                dict incr trunk_counts widened [llength $widened]
                set paths $widened_paths
                set changed 1
                displace $nets
                continue
            }
        }
        if {[llength $widened]} {
            foreach index $widened {
                lappend trunk_report "[$net getName]: widened in place, [group_text $paths $index]"
                dict incr trunk_counts widened
            }
            set paths $widened_paths
            set changed 1
            continue
        }
        set moved [move_turn $net $paths $group]
        if {$moved ne {}} {
            lassign $moved paths shift
            set changed 1
            lappend trunk_report [format "%s: turn moved by %.3f um, %s" [$net getName] [expr {$shift / 1000.0}] $text]
            dict incr trunk_counts moved
            continue
        }
        set collapsed [collapse_jog $net $paths $group 0]
        if {$collapsed eq {} && $trunk_displace} {
            set collapsed [collapse_jog $net $paths $group 1]
        }
        if {$collapsed ne {}} {
            lassign $collapsed paths place nets
            set changed 1
            set layer [lindex [path_segment [lindex $paths end]] 0]
            lappend trunk_report [format "%s: jog drawn as one turn at %.3f um%s, %s" [$net getName] [expr {$place / 1000.0}] \
                [expr {[llength $nets] ? ", in place of the wires of [join [lmap other $nets {$other getName}] {, }]" : ""}] $text]
            dict incr trunk_counts collapsed
            displace $nets
            continue
        }
        lappend left $text
        lappend trunk_report "[$net getName]: left narrow, $text"
        dict incr trunk_counts left
    }
    if {!$changed} {
        continue
    }
    write_paths [$net getWire] $paths
    set written [wire_paths [$net getWire]]
    if {$written ne $paths} {
        error "the wire of [$net getName] reads back other than written"
    }

    # later nets keep their spacing to the new metal
    dict for {layer entries} $foreign {
        set kept {}
        foreach entry $entries {
            if {[lindex $entry 0] ne $net} {
                lappend kept $entry
            }
        }
        foreach box [path_boxes $paths $layer] {
            if {[in_windows $layer $box]} {
                lappend kept [list $net $box 0]
            }
        }
        dict set foreign $layer $kept
    }
}
lappend trunk_report [format "%d pieces widened in place, %d turns moved, %d jogs drawn as one turn, %d groups left narrow" \
    {*}[dict values $trunk_counts]]
foreach line $trunk_report {
    puts "trunk: $line"
}
