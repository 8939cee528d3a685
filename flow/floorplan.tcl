source flow/config.tcl
source flow/libraries.tcl
set out $::env(STAGE_DIR)

read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
source flow/rc.tcl
if {![check_setup -unconstrained_endpoints -verbose]} {
    error "unconstrained endpoints in the synthesized netlist"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lib [lindex [[ord::get_db] getLibs] 0]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc master_area {master} {
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc snap {value step origin} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# logic group of every cell, by its name or by the nearest named cell where synthesis named it
set group_of {}
set queue {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[[$inst getMaster] isBlock] || [regexp {^_[0-9]+_$} $name]} {
        continue
    }
    dict for {group pattern} $logic_groups {
        if {[regexp $pattern $name]} {
            dict set group_of $inst $group
            lappend queue $inst
            break
        }
    }
}
while {[llength $queue]} {
    set next {}
    foreach inst $queue {
        set group [dict get $group_of $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getITermCount] > $label_fanout} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {![dict exists $group_of $neighbour] && ![[$neighbour getMaster] isBlock]} {
                    dict set group_of $neighbour $group
                    lappend next $neighbour
                }
            }
        }
    }
    set queue $next
}

# areas from the netlist
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set macros {}
dict for {group pattern} $logic_groups {
    dict set group_area $group 0.0
}
set last_group [lindex [dict keys $logic_groups] end]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_flops [$master getName]]} {
        set scan_master [$lib findMaster [dict get $scan_flops [$master getName]]]
        set growth [expr {[master_area $scan_master] - $area}]
        set scan_growth [expr {$scan_growth + $growth}]
        set area [expr {$area + $growth}]
    }
    if {![dict exists $group_of $inst]} {
        dict set group_of $inst $last_group
    }
    set group [dict get $group_of $inst]
    dict set group_area $group [expr {[dict get $group_area $group] + $area}]
}

# a group that spreads over several channels counts evenly in each
set channel_area {}
dict for {group area} $group_area {
    set spread [expr {[dict exists $group_channels $group] ? [dict get $group_channels $group] : [list $group]}]
    foreach channel $spread {
        dict set channel_area $channel [expr {([dict exists $channel_area $channel] ? [dict get $channel_area $channel] : 0.0) + $area / [llength $spread]}]
    }
}
set planned_cells [expr {($cell_area + $scan_growth) * (1.0 + $repair_allowance)}]

# outline
lassign $core_margin mx my
set keepout_in_core [expr {($keepout_size - $mx) * ($keepout_size - $my)}]
set core_need [expr {($macro_area + $planned_cells) / $utilization + $keepout_in_core}]
set a $aspect_ratio
set b [expr {2*$mx + 2*$my*$a}]
set die_height [expr {($b + sqrt($b*$b - 4*$a*(4*$mx*$my - $core_need))) / (2*$a)}]
set core_height [expr {ceil(($die_height - 2*$my) / $row_height) * $row_height}]
set core_width [expr {ceil(($a * $die_height - 2*$mx) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2*$mx}]
set die_height [expr {$core_height + 2*$my}]

# The outline that the netlist would need is printed beside release 2.0's, which stands.
puts "floorplan: [format {%.2f x %.2f} $die_width $die_height] um planned from the netlist, [join $die_outline { x }] um kept"
lassign $die_outline die_width die_height
set core_width [expr {$die_width - 2*$mx}]
set core_height [expr {$die_height - 2*$my}]
set core_lx $mx
set core_ly $my
set core_ux [expr {$mx + $core_width}]
set core_uy [expr {$my + $core_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] -site $site

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
set_routing_layers -signal [join $signal_layers -]

# macro roles
set role_of {}
foreach {role pattern master_name} $macro_roles {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] == 0 && $role in $lane_roles} {
        continue
    }
    if {[llength $found] != 1} {
        error "macro role $role matches [llength $found] instances"
    }
    dict set role_of $role [lindex $found 0]
}
if {[dict size $role_of] != [llength $macros]} {
    error "[llength $macros] macros in the netlist, [dict size $role_of] roles"
}

# the slots of lane banks that the lane count leaves out are dropped
dict for {column slots} $columns {
    dict set columns $column [lmap slot $slots {
        expr {[lindex $slot 0] eq "macro" && ![dict exists $role_of [lindex $slot 1]] ? [continue] : $slot}
    }]
}

# column widths and positions
set column_width {}
set widths_total 0.0
dict for {column slots} $columns {
    set width 0.0
    foreach slot $slots {
        lassign $slot kind name orient
        if {$kind eq "macro"} {
            set width [expr {max($width, [um [[[dict get $role_of $name] getMaster] getWidth]])}]
        }
    }
    dict set column_width $column $width
    set widths_total [expr {$widths_total + $width}]
}
set spare_width [expr {$core_width - $widths_total}]
set x $core_lx
set column_x {}
foreach {column gap_name} {west west centre west_centre east centre_east} {
    set x [expr {$x + $spare_width * [dict get $column_gaps $gap_name]}]
    dict set column_x $column [snap $x $site_width $core_lx]
    set x [expr {[dict get $column_x $column] + [dict get $column_width $column]}]
}

# channels reach to the middle of the gaps beside their column
set column_bounds {}
set previous_right $core_lx
set columns_in_order {west centre east}
foreach column $columns_in_order {
    set left [dict get $column_x $column]
    set index [lsearch $columns_in_order $column]
    set next_column [lindex $columns_in_order $index+1]
    set right [expr {$left + [dict get $column_width $column]}]
    set right_bound [expr {$next_column eq {} ? $core_ux : ($right + [dict get $column_x $next_column]) / 2}]
    set left_bound [expr {$index == 0 ? $core_lx : ($previous_right + $left) / 2}]
    dict set column_bounds $column [list $left_bound $right_bound]
    set previous_right $right
}

# channel heights, with room for the logic of each channel and the rest of a column in one channel
set report [open $out/floorplan.rpt w]
set slot_span {}
dict for {column slots} $columns {
    set width [dict get $column_width $column]
    lassign [dict get $column_bounds $column] left right
    set fixed 0.0
    set need {}
    set floors {}
    foreach slot $slots {
        lassign $slot kind name orient
        switch $kind {
            macro {
                set fixed [expr {$fixed + [um [[[dict get $role_of $name] getMaster] getHeight]]}]
            }
            gap {
                set fixed [expr {$fixed + 2*$macro_halo}]
            }
            channel {
                set area [expr {[dict exists $channel_area $name] ? [dict get $channel_area $name] : 0.0}]
                set area [expr {$area * (1.0 + $repair_allowance)}]
                set floor $channel_min
                set edge_taps [expr {$slot eq [lindex $slots 0] ? $north_taps : $slot eq [lindex $slots end] ? $south_taps : {}}]
                foreach share $edge_taps {
                    set tap_x [expr {$share eq "keepout" ? $die_width - $keepout_size - $south_tap_keepout_distance : $share * $die_width}]
                    set column_left [dict get $column_x $column]
                    if {$tap_x >= $column_left && $tap_x <= $column_left + $width} {
                        set floor [expr {max($floor, $edge_channel_min)}]
                    }
                }
                dict set floors $name $floor
                dict set need $name [expr {max($floor, $area / (($right - $left) * $channel_fill))}]
            }
        }
    }
    set free [expr {$core_height - $fixed}]
    set needed [tcl::mathop::+ {*}[dict values $need]]
    set least [tcl::mathop::+ {*}[dict values $floors]]
    if {$least > $free} {
        error "column $column needs [format %.1f $least] um of channels at least and has [format %.1f $free]"
    }
    dict for {name height} $need {
        if {$needed > $free} {
            set floor [dict get $floors $name]
            set height [expr {$floor + ($height - $floor) * ($free - $least) / ($needed - $least)}]
        } elseif {$name eq [dict get $spare_channel $column]} {
            set height [expr {$height + $free - $needed}]
        }
        dict set need $name $height
        set area [expr {[dict exists $channel_area $name] ? [dict get $channel_area $name] * (1.0 + $repair_allowance) : 0.0}]
        puts $report [format "channel %-14s logic %9.0f um2  height %6.1f um  fill %.2f" $name $area $height \
            [expr {$area / (($right - $left) * $height)}]]
    }
    set y_top $core_uy
    foreach slot $slots {
        lassign $slot kind name orient
        switch $kind {
            channel {
                set height [dict get $need $name]
                set y_bottom [expr {$slot eq [lindex $slots end] ? $core_ly : [snap [expr {$y_top - $height}] $row_height $core_ly]}]
                dict set slot_span $name [list [dict get $column_x $column] $y_bottom [expr {[dict get $column_x $column] + $width}] $y_top]
                set y_top $y_bottom
            }
            gap {
                set y_top [snap [expr {$y_top - 2*$macro_halo}] $row_height $core_ly]
            }
            macro {
                set inst [dict get $role_of $name]
                set master [$inst getMaster]
                set y [snap [expr {$y_top - [um [$master getHeight]]}] $row_height $core_ly]
                set x [dict get $column_x $column]
                switch $column {
                    centre { set x [expr {$x + ($width - [um [$master getWidth]]) / 2}] }
                    east { set x [expr {$x + $width - [um [$master getWidth]]}] }
                }
                set x [snap $x $site_width $core_lx]
                place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
                $inst setPlacementStatus FIRM
                dict set slot_span $name [list $x $y [expr {$x + [um [$master getWidth]]}] [expr {$y + [um [$master getHeight]]}]]
                puts $report [format "macro   %-14s %-34s %s at %8.2f %8.2f" $name [$master getName] $orient $x $y]
                set y_top $y
            }
        }
    }
}

# keep-out
set keepout [list [expr {$die_width - $keepout_size}] 0 $die_width $keepout_size]
set keepout_box [lmap value $keepout {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer {*}$keepout_box
        if {[$layer getType] eq "ROUTING"} {
            [odb::dbObstruction_create $block $layer {*}$keepout_box] setFillObstruction
        }
    }
}
set keepout_x [lindex $keepout_box 0]
set keepout_y [lindex $keepout_box 3]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_y || [$box xMax] <= $keepout_x} {
        continue
    }
    # rows stop a site short of the keep-out, since a cell's NWell reaches 0.16 um past its outline
    set site_obj [$row getSite]
    set sites [expr {($keepout_x - [$box xMin]) / [$site_obj getWidth] - 1}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_obj {*}$origin $orient HORIZONTAL $sites [$site_obj getWidth]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# macros legal
foreach {role inst} $role_of {
    set box [$inst getBBox]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro $role is off the manufacturing grid"
    }
    if {[um [$box xMin]] < $core_lx || [um [$box yMin]] < $core_ly || [um [$box xMax]] > $core_ux || [um [$box yMax]] > $core_uy} {
        error "macro $role lies outside the core"
    }
    if {[$box xMax] > $keepout_x && [$box yMin] < $keepout_y} {
        error "macro $role enters the keep-out"
    }
    foreach {other other_inst} $role_of {
        set other_box [$other_inst getBBox]
        if {$other ne $role && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros $role and $other overlap"
        }
    }
}

# pins
proc span_of {spec axis} {
    global slot_span column_x column_width keepout die_width
    switch [lindex $spec 0] {
        slots {
            set low {}
            set high {}
            foreach name [lrange $spec 1 end] {
                lassign [dict get $slot_span $name] x1 y1 x2 y2
                lappend low [expr {$axis eq "x" ? $x1 : $y1}]
                lappend high [expr {$axis eq "x" ? $x2 : $y2}]
            }
            return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
        }
        column {
            set x [dict get $column_x [lindex $spec 1]]
            return [list $x [expr {$x + [dict get $column_width [lindex $spec 1]]}]]
        }
        keepout_west {
            set x [dict get $column_x east]
            return [list $x [expr {[lindex $keepout 0] - 20.0}]]
        }
    }
}
set centre_x [snap [expr {$die_width / 2}] $track_pitch_x 0]
foreach port $centre_pins {
    place_pin -pin_name $port -layer $pin_layer_vertical -location [list $centre_x 0] -force_to_die_boundary
    set centre_x [expr {$centre_x + 4 * $track_pitch_x}]
}
set placed_ports $centre_pins
foreach group $pin_groups {
    lassign $group edge spec patterns
    lassign [span_of $spec [expr {$edge in {left right} ? "y" : "x"}]] low high
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            set name [get_full_name $port]
            if {$name ni $placed_ports} {
                lappend names $name
                lappend placed_ports $name
            }
        }
    }
    if {$names eq {}} {
        error "pin group $patterns matches no port"
    }
    set_io_pin_constraint -pin_names $names -region $edge:[format %.2f $low]-[format %.2f $high]
}
foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed_ports} {
        error "port [get_full_name $port] has no edge"
    }
}
set clock_gap [list [expr {$die_width / 2 - 10}] [expr {$centre_x + 10}]]
# Every signal pin stands as in release 2.0's layout, in place, layer, size and status, since the
# pin placer orders pins by the netlist, which a later release changes. The edge groups above still
# hold every port, so a port without an edge fails as before.
source flow/pin_table.tcl
lassign [read_pin_table $pin_table] table_pins
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
if {[lsort [dict keys $table_pins]] ne $ports} {
    error "$pin_table holds [dict size $table_pins] pins for [llength $ports] ports, or other names"
}
set dbu [$block getDbUnitsPerMicron]
dict for {name pin} $table_pins {
    lassign $pin direction status layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] ne $direction} {
        error "$name is [$bterm getIoType] here and $direction in $pin_table"
    }
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]] \
        -pin_size [list [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus $status
        set box [lindex [$bpin getBoxes] 0]
        if {[list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [list $layer $x1 $y1 $x2 $y2]} {
            error "$name placed at [$box xMin] [$box yMin] [$box xMax] [$box yMax], not as in $pin_table"
        }
    }
}
puts "pins: [dict size $table_pins] placed from $pin_table"

# figures
puts $report [format "standard cells %.0f um2, scan growth %.0f um2, planned %.0f um2" $cell_area $scan_growth $planned_cells]
puts $report [format "macros %.0f um2" $macro_area]
puts $report [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts $report [format "planned utilization %.3f" [expr {($macro_area + $planned_cells) / ($core_width * $core_height - $keepout_in_core)}]]
close $report

write_db $out/$design.odb
write_def $out/$design.def
