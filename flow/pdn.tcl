source flow/config.tcl
source flow/libraries.tcl
set out $::env(STAGE_DIR)

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The metal5 straps lie between the rails, in the middle of a row, and join only the topmetal1
# straps. A metal5 strap over a rail takes a via array along the whole rail, whose Metal2 to
# Metal4 bars close every vertical track that crosses it.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
    -offset $metal5_offset -spacing [expr {$metal5_net_distance - $metal5_width}]

# twice the metal5 straps near the north and south edges, where the tap current spreads sideways
set core_height [expr {[[$block getCoreArea] dy] / double($dbu)}]
set edge_count [expr {int($metal5_edge_band / $metal5_pitch)}]
set top_first [expr {ceil(($core_height - $metal5_edge_band - $metal5_offset) / $metal5_pitch)}]
foreach offset [list [expr {$metal5_offset + $metal5_pitch / 2}] \
        [expr {$metal5_offset + ($top_first + 0.5) * $metal5_pitch}]] {
    add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch \
        -offset $offset -spacing [expr {$metal5_net_distance - $metal5_width}] -number_of_straps $edge_count
}

add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch \
    -offset [expr {$topmetal1_pitch / 4}] -spacing [expr {$topmetal1_net_distance - $topmetal1_width}] \
    -extend_to_boundary

# The rails join each topmetal1 strap of their net through one via stack a few cuts wide, so that
# the stacks leave most vertical tracks under the strap open.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# sram grids, metal5 across the macro's metal4 supply pins in every supply band
define_pdn_grid -name sram -macro -cells {^RM_IHPSG13_} -voltage_domains CORE -starts_with POWER \
    -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset $macro_strap_offset -spacing [expr {$macro_strap_net_distance - $macro_strap_width}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# Where a sram grid's metal5 strap ends on a topmetal1 strap above the rails, its via array and a
# rail stack overlap with their cuts out of step, which breaks the TopVia1 width and space rules.
# The via array is removed there, since the sram strap joins every other topmetal1 strap that it
# crosses, while a short rail beside the macro may have no other stack. Where the rail stack lies
# wholly under the array, on the strap itself, its single cut is removed instead: the rail still
# reaches the strap through its metal5 pad, and a single cut on a strap wider than 1.4 um breaks the
# Metal5 minimum cut rule.
proc cut_box {box} {
    set params [[$box getBlockVia] getViaParams]
    set rows [$params getNumCutRows]
    set columns [$params getNumCutCols]
    set width [expr {$columns * [$params getXCutSize] + ($columns - 1) * [$params getXCutSpacing]}]
    set height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing]}]
    lassign [$box getViaXY] x y
    return [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}] \
        [$params getXCutSpacing]]
}

set removed 0
set rail_cuts 0
foreach net_name {VDD VSS} {
    set rail_tops {}
    set arrays {}
    set gone {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
                continue
            }
            set via [$box getBlockVia]
            if {[[$via getTopLayer] getName] ne "TopMetal1" || [[$via getBottomLayer] getName] ne "Metal5"} {
                continue
            }
            # a rail is narrower than two rows of cuts
            if {[[$via getViaParams] getNumCutRows] == 1} {
                lappend rail_tops $box
            } else {
                lappend arrays [list $box {*}[cut_box $box]]
            }
        }
    }
    foreach array $arrays {
        lassign $array array_box array_x_low array_y_low array_x_high array_y_high
        foreach top $rail_tops {
            if {[dict exists $gone $top]} {
                continue
            }
            lassign [cut_box $top] x_low y_low x_high y_high space
            if {$x_high + $space <= $array_x_low || $array_x_high + $space <= $x_low
                    || $y_high + $space <= $array_y_low || $array_y_high + $space <= $y_low} {
                continue
            }
            if {[$top xMin] >= [$array_box xMin] && [$top xMax] <= [$array_box xMax]
                    && [$top yMin] >= [$array_box yMin] && [$top yMax] <= [$array_box yMax]} {
                dict set gone $top 1
                odb::dbSBox_destroy $top
                incr rail_cuts
                continue
            }
            odb::dbSBox_destroy $array_box
            incr removed
            break
        }
    }
}
puts "power grid: $removed sram via arrays removed over rail stacks, $rail_cuts rail cuts removed under sram arrays"

# taps, a topmetal1 pin at the end of the strap nearest each planned position
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set keepout_west [expr {$width - $keepout_size}]
set taps {}
set tap_straps {}
foreach share $north_taps {
    lappend taps north [expr {$share * $width}]
}
foreach share $south_taps {
    if {$share eq "keepout"} {
        lappend taps south [expr {$keepout_west - $south_tap_keepout_distance}]
    } else {
        lappend taps south [expr {$share * $width}]
    }
}
set tap_report [open $out/taps.rpt w]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    foreach {edge target} $taps {
        set best {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box yMax] - [$box yMin] < [$box xMax] - [$box xMin]} {
                    continue
                }
                if {($edge eq "north" && [$box yMax] != [$die yMax]) || ($edge eq "south" && [$box yMin] != [$die yMin])} {
                    continue
                }
                set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $target)}]
                if {$best eq {} || $distance < [lindex $best 0]} {
                    set best [list $distance $box]
                }
            }
        }
        if {$best eq {}} {
            error "no $net_name strap reaches the $edge edge near $target"
        }
        set box [lindex $best 1]
        set length [expr {round($tap_length * $dbu)}]
        set y_low [expr {$edge eq "north" ? [$box yMax] - $length : [$box yMin]}]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] $y_low [$box xMax] [expr {$y_low + $length}]
        $pin setPlacementStatus FIRM
        puts $tap_report [format "%s %s %.2f %.2f %.2f" $net_name $edge [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] $target]
        lappend tap_straps $net_name $edge $box
    }
}
close $tap_report

# A tap's strap carries the tap's whole current. Over a macro near the tap, the sram straps that
# join this strap at two heights and the macro's own metal4 pins between them form a shunt beside
# it, which overloaded the pins and straps under the middle north taps. Wider and denser sram straps
# drew still more current into the pins, so the sram straps of the first macro under a tap's strap
# join only the other topmetal1 straps that they cross, over the whole height of that macro.
set macro_boxes [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    $inst getBBox
}]
set macro_free [expr {round($tap_macro_free * $dbu)}]
set unjoined 0
set tap_reach {}
foreach {net_name edge strap} $tap_straps {
    set edge_y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]

    # first macro below the tap, if it starts within reach of the edge
    set first {}
    foreach macro $macro_boxes {
        if {[$macro xMax] < [$strap xMin] || [$macro xMin] > [$strap xMax]} {
            continue
        }
        set near [expr {$edge eq "north" ? $edge_y - [$macro yMax] : [$macro yMin] - $edge_y}]
        if {$near <= $macro_free && ($first eq {} || $near < [lindex $first 0])} {
            set first [list $near $macro]
        }
    }
    if {$first eq {}} {
        continue
    }
    set macro [lindex $first 1]
    set far [expr {$edge eq "north" ? $edge_y - [$macro yMin] : [$macro yMax] - $edge_y}]
    dict set tap_reach $strap $far

    set arrays {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
                continue
            }
            set via [$box getBlockVia]
            if {[[$via getTopLayer] getName] ne "TopMetal1" || [[$via getBottomLayer] getName] ne "Metal5"} {
                continue
            }
            lassign [$box getViaXY] x y
            if {$x < [$strap xMin] || $x > [$strap xMax] || $y < [$macro yMin] || $y > [$macro yMax]} {
                continue
            }
            lappend arrays $box
        }
    }
    foreach box $arrays {
        odb::dbSBox_destroy $box
    }
    incr unjoined [llength $arrays]
}
puts "power grid: $unjoined sram via arrays removed from the straps of [dict size $tap_reach] taps"

# Near a tap the current spreads sideways to the other straps, and a rail joined to the tap's strap
# carried too much of it for its width. The rails there join only the neighbouring straps, and the
# doubled metal5 straps of the edge band take the spreading current. Below a macro near a tap the
# spreading reaches the rails of the next channel, so the stacks on the tap's strap go down to the
# same distance below the macro as below an edge channel.
set freed 0
foreach {net_name edge strap} $tap_straps {
    set edge_y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
    set rail_free [expr {$tap_rail_free * $dbu}]
    if {[dict exists $tap_reach $strap]} {
        set rail_free [expr {max($rail_free, [dict get $tap_reach $strap] + $macro_halo * $dbu)}]
    }
    set stacks {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
                continue
            }
            lassign [$box getViaXY] x y
            if {$x < [$strap xMin] || $x > [$strap xMax] || abs($y - $edge_y) > $rail_free} {
                continue
            }
            dict lappend stacks [list $x $y] $box
        }
    }
    dict for {place boxes} $stacks {
        # a rail stack reaches down to Metal1
        if {[lsearch -exact [lmap box $boxes {[[$box getBlockVia] getBottomLayer] getName}] Metal1] < 0} {
            continue
        }
        foreach box $boxes {
            odb::dbSBox_destroy $box
        }
        incr freed
    }
}
puts "power grid: $freed rail stacks removed from the tap straps"

# Beside each tap the edge band carries the tap current sideways to the next topmetal1 straps of the
# net, and its straps there carried the most current of the layer. Within the reach the band gets a
# strap in every row: each band strap gains a twin in the free row on its side away from the other
# net, and at the south edge, where the band starts 28 um above the core, the rows below are filled
# in the same order. A metal5 strap cannot be wider than 2.6 um between two rails, since the rail
# stacks of the other net need their pads beside it.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set core [$block getCoreArea]
set first_vdd_row [expr {round(($metal5_offset - $row_height / 2) / $row_height)}]
set band_period [expr {round($metal5_pitch / 2 / $row_height)}]
set half_strap [expr {round($metal5_width / 2 * $dbu)}]
set keepout_box [list [expr {[$die xMax] - round($keepout_size * $dbu)}] [$die yMin] [$die xMax] \
    [expr {[$die yMin] + round($keepout_size * $dbu)}]]

set metal5_boxes {}
set topmetal1_straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer_name [[$box getTechLayer] getName]
            if {$layer_name eq "Metal5"} {
                lappend metal5_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {$layer_name eq "TopMetal1" && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
                dict lappend topmetal1_straps $net_name [list [$box xMin] [$box xMax]]
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {round($macro_halo * $dbu)}]
        lappend metal5_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
lappend metal5_boxes $keepout_box

# the via array of a band strap on a topmetal1 strap
proc band_via {net_name} {
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
                continue
            }
            set via [$box getBlockVia]
            if {[[$via getBottomLayer] getName] ne "Metal5" || [[$via getTopLayer] getName] ne "TopMetal1"} {
                continue
            }
            set height [expr {[[$via getBBox] yMax] - [[$via getBBox] yMin]}]
            set width [expr {[[$via getBBox] xMax] - [[$via getBBox] xMin]}]
            if {$height == 2 * $::half_strap && $width == round($::topmetal1_width * $::dbu)} {
                return $via
            }
        }
    }
    error "no via array of a $net_name band strap on a topmetal1 strap"
}

proc free_box {x_low y_low x_high y_high} {
    foreach box $::metal5_boxes {
        if {[lindex $box 0] < $x_high && $x_low < [lindex $box 2] && [lindex $box 1] < $y_high && $y_low < [lindex $box 3]} {
            return 0
        }
    }
    return 1
}

set band_straps 0
set band [expr {round($metal5_edge_band * $dbu)}]
set row_count [expr {round([$core dy] / ($row_height * $dbu))}]
foreach {net_name edge tap_strap} $tap_straps {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set via [band_via $net_name]
    set tap_x [expr {([$tap_strap xMin] + [$tap_strap xMax]) / 2}]
    set reach [expr {round([dict get $tap_band_reach $edge] * $dbu) + 1}]
    set straps [lsort -integer -index 0 [lmap strap [dict get $topmetal1_straps $net_name] {
        expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - $tap_x) <= $reach ? $strap : [continue]}
    }]]
    set tap_index [lsearch -exact -index 0 $straps [$tap_strap xMin]]
    if {$tap_index < 0} {
        error "the $edge $net_name tap's strap does not run across the die"
    }
    for {set row 0} {$row < $row_count} {incr row} {
        set net_of_row [expr {($row - $first_vdd_row) % $band_period < 2 ? "VDD" : "VSS"}]
        set y [expr {[$core yMin] + round(($row + 0.5) * $row_height * $dbu)}]
        set from_edge [expr {$edge eq "south" ? $y - [$core yMin] : [$core yMax] - $y}]
        if {$net_of_row ne $net_name || $from_edge > $band} {
            continue
        }
        set y_low [expr {$y - $half_strap}]
        set y_high [expr {$y + $half_strap}]
        if {![free_box [lindex $straps $tap_index 0] $y_low [lindex $straps $tap_index 1] $y_high]} {
            continue
        }

        # from the tap's strap out to each side, as far as the row is free
        set west $tap_index
        while {$west > 0 && [free_box [lindex $straps [expr {$west - 1}] 0] $y_low [lindex $straps $west 0] $y_high]} {
            incr west -1
        }
        set east $tap_index
        while {$east < [llength $straps] - 1 && [free_box [lindex $straps $east 1] $y_low [lindex $straps [expr {$east + 1}] 1] $y_high]} {
            incr east
        }
        if {$west == $east} {
            continue
        }
        set x_low [lindex $straps $west 0]
        set x_high [lindex $straps $east 1]
        odb::dbSBox_create $swire $metal5 $x_low $y_low $x_high $y_high STRIPE
        foreach strap [lrange $straps $west $east] {
            odb::dbSBox_create $swire $via [expr {([lindex $strap 0] + [lindex $strap 1]) / 2}] $y STRIPE
        }
        lappend metal5_boxes [list $x_low $y_low $x_high $y_high]
        incr band_straps
    }
}
puts "power grid: $band_straps metal5 straps added to the edge bands beside the taps"

# every supply shape joined to a tap
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning -error_file $out/grid_$net_name.rpt
}

write_db $out/$design.odb
write_def $out/$design.def
