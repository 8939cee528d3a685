# Rail pieces and the clock buffers on them.
#
# A rail piece is a Metal1 rail of one supply between two of its rail stacks. The cells on a piece
# draw their current through it to the stacks at its ends, so the piece carries most where cells
# that switch every cycle stand close together. Clock buffers of the largest drive draw the most
# current of any cell: on release 4.0 (r112, r113) the tree put two of them and a gated branch's
# root beside the SRAM feeder of the west third, all on one VSS piece, and that piece reached the
# EM limit at 114 mW, under the grid's design point. Two of the three were buffers that no clock gate
# stops, which switch every cycle and drew 0.07 and 0.09 mW each at the peak workload.

# rail stacks of each supply: net name -> rail y -> sorted x of the stacks, in database units
proc rail_stacks {block} {
    set stacks {}
    foreach net_name {VDD VSS} {
        set rails {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
                    continue
                }
                if {[[[$box getBlockVia] getBottomLayer] getName] ne "Metal1"} {
                    continue
                }
                lassign [$box getViaXY] x y
                dict lappend rails $y $x
            }
        }
        dict for {y xs} $rails {
            dict set rails $y [lsort -integer -unique $xs]
        }
        dict set stacks $net_name $rails
    }
    return $stacks
}

# the pieces that a cell's supply pins stand on: a list of {net rail_y index}, where index counts
# the stacks west of the cell's centre
proc rail_pieces {inst stacks} {
    global row_height
    set dbu [[$inst getBlock] getDbUnitsPerMicron]
    set tolerance [expr {round($row_height * $dbu / 4)}]
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set pieces {}
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net_name [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        set pin [$iterm getBBox]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set found 0
        dict for {y xs} [dict get $stacks $net_name] {
            if {abs($y - $pin_y) <= $tolerance} {
                set index 0
                foreach stack $xs {
                    if {$stack > $x} {
                        break
                    }
                    incr index
                }
                lappend pieces [list $net_name $y $index]
                set found 1
                break
            }
        }
        if {!$found} {
            # a rail with no stack at all is one piece
            lappend pieces [list $net_name $pin_y -1]
        }
    }
    return $pieces
}

# Buffers of the given masters in the part of the tree that no clock gate stops, which switch every
# cycle, reached from the port through buffers and inverters alone; the instances named in keep and
# those that may not move come first, then the rest, each in name order.
proc rail_clock_buffers {block masters keep {port clk}} {
    set found {}
    set nets [list [$block findNet $port]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [dict exists $found $inst]} {
                    continue
                }
                dict set found $inst 1
                set output [$inst findITerm [expr {[string match *inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
        set nets $next
    }
    set first {}
    set rest {}
    foreach inst [dict keys $found] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        if {[$inst getName] in $keep || [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
            lappend first $inst
        } else {
            lappend rest $inst
        }
    }
    set by_name {}
    foreach group [list $first $rest] {
        lappend by_name {*}[lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $group]
    }
    return [list $by_name [llength $first]]
}

# Each movable clock buffer that shares a piece with one before it moves by an even number of rows,
# nearest first, to a place whose pieces hold none, in the core and clear of the macros' halos. Rows
# two apart have the same orientation, so both its rails change. Returns the moves made.
proc spread_clock_buffers {block masters keep max_rows} {
    global row_height macro_halo
    set dbu [$block getDbUnitsPerMicron]
    set stacks [rail_stacks $block]
    set core [$block getCoreArea]
    set halo [expr {round($macro_halo * $dbu)}]
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    lassign [rail_clock_buffers $block $masters $keep] buffers kept
    set occupied {}
    set moves {}
    set count 0
    foreach inst $buffers {
        incr count
        set pieces [rail_pieces $inst $stacks]
        set shared {}
        foreach piece $pieces {
            if {[dict exists $occupied $piece]} {
                lappend shared $piece
            }
        }
        if {[llength $shared] == 0 || $count <= $kept} {
            foreach piece $pieces {
                dict lappend occupied $piece [$inst getName]
            }
            continue
        }
        lassign [$inst getLocation] x y
        set placed 0
        for {set rows 2} {$rows <= $max_rows && !$placed} {incr rows 2} {
            foreach sign {-1 1} {
                set new_y [expr {$y + $sign * $rows * round($row_height * $dbu)}]
                $inst setLocation $x $new_y
                set box [$inst getBBox]
                set clear [expr {[$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
                foreach macro $macro_boxes {
                    lassign $macro x0 y0 x1 y1
                    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                        set clear 0
                    }
                }
                if {$clear} {
                    set new_pieces [rail_pieces $inst $stacks]
                    foreach piece $new_pieces {
                        if {[dict exists $occupied $piece]} {
                            set clear 0
                        }
                    }
                }
                if {$clear} {
                    set placed 1
                    lappend moves [list [$inst getName] $x $y $x $new_y [dict get $occupied [lindex $shared 0]]]
                    foreach piece $new_pieces {
                        dict lappend occupied $piece [$inst getName]
                    }
                    break
                }
            }
        }
        if {!$placed} {
            $inst setLocation $x $y
            puts "rail spread: [$inst getName] shares a rail piece with [dict get $occupied [lindex $shared 0]] and found no\
                free place within $max_rows rows"
            foreach piece $pieces {
                dict lappend occupied $piece [$inst getName]
            }
        }
    }
    return $moves
}

# pieces that hold more than one of the buffers, as placed now
proc shared_rail_pieces {block masters keep} {
    set stacks [rail_stacks $block]
    lassign [rail_clock_buffers $block $masters $keep] buffers kept
    set occupied {}
    foreach inst $buffers {
        foreach piece [rail_pieces $inst $stacks] {
            dict lappend occupied $piece [$inst getName]
        }
    }
    set shared {}
    dict for {piece names} $occupied {
        if {[llength $names] > 1} {
            lappend shared $piece $names
        }
    }
    return $shared
}
