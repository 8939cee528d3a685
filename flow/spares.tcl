source flow/config.tcl
source flow/libraries.tcl
set out $::env(STAGE_DIR)

read_db $::env(INPUT)
set block [ord::get_db_block]
set lib [lindex [[ord::get_db] getLibs] 0]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# nets that every module joins
set clock_net [$block findNet clk]
set scan_enable [$block findNet scan_en]
set reset_driver [$block findInst $spare_reset_driver]
if {$clock_net eq "NULL" || $scan_enable eq "NULL" || $reset_driver eq "NULL"} {
    error "clk, scan_en or the functional reset driver $spare_reset_driver is missing"
}
set reset_net [[$reset_driver findITerm X] getNet]

# cells of a module, the state row first
set state_cells {}
for {set index 0} {$index < $spare_flops} {incr index} {
    lappend state_cells [list flop $index $spare_flop]
    if {$index == 0} {
        lappend state_cells [list gate 0 $spare_gate]
    }
}
set logic_cells {}
set tied_inputs [expr {$spare_flops + 1}]
foreach {kind master count} $spare_logic {
    for {set index 0} {$index < $count} {incr index} {
        lappend logic_cells [list $kind $index $master]
        foreach mterm [[$lib findMaster $master] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                incr tied_inputs
            }
        }
    }
}
# The gate's enable is tied high and counted here with the low inputs, so that the module keeps
# four tie-lows and room on them for the inputs that a metal fix ties low again.
set tie_lows [expr {($tied_inputs + $max_fanout - 1) / $max_fanout}]
for {set index 0} {$index < $tie_lows} {incr index} {
    lappend logic_cells [list tielo $index $spare_tie_low]
}
lappend logic_cells [list tiehi 0 $spare_tie_high]

proc row_width {cells} {
    global lib
    set width 0
    foreach cell $cells {
        incr width [[$lib findMaster [lindex $cell 2]] getWidth]
    }
    return $width
}
set module_width [expr {max([row_width $state_cells], [row_width $logic_cells])}]

# Free standard-cell area: rows, less macros with their halos and hard blockages. Each module
# takes two adjacent rows.
set obstacles {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
# the port cells, which take release 2.0's places before global placement
source flow/pin_table.tcl
lassign [read_pin_table $pin_table] - table_cells
dict for {port rows} $table_cells {
    foreach row $rows {
        lassign $row - master x y
        set master [$lib findMaster $master]
        lappend obstacles [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
    }
}
set row_pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_pieces]]
set row_pitch [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

proc overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# the free place nearest to a point, on a site of two adjacent rows, clear of obstacles and of
# the modules already placed with one module's width between them
proc free_place {x y} {
    global row_pieces row_ys obstacles placed module_width row_pitch dbu spare_reach site
    set window [expr {round($spare_reach * $dbu)}]
    set step [expr {10 * $site}]
    set best {}
    set best_distance inf
    foreach row_y $row_ys {
        set upper_y [expr {$row_y + $row_pitch}]
        if {abs($upper_y - $y) > $window || ![dict exists $row_pieces $upper_y]} {
            continue
        }
        foreach lower [dict get $row_pieces $row_y] {
            foreach upper [dict get $row_pieces $upper_y] {
                set left [expr {max([lindex $lower 0], [lindex $upper 0])}]
                set right [expr {min([lindex $lower 1], [lindex $upper 1]) - $module_width}]
                set start [expr {$left + max(0, int($x - $window - $module_width / 2 - $left) / $step * $step)}]
                for {set module_x $start} {$module_x <= $right && $module_x < $x + $window} {incr module_x $step} {
                    set distance [expr {abs($module_x + $module_width / 2 - $x) + abs($upper_y - $y)}]
                    set box [list $module_x $row_y [expr {$module_x + $module_width}] [expr {$row_y + 2 * $row_pitch}]]
                    if {$distance >= $best_distance || [overlaps $box $obstacles]} {
                        continue
                    }
                    set clearance [list [expr {$module_x - $module_width}] [expr {$row_y - 2 * $row_pitch}] \
                        [expr {$module_x + 2 * $module_width}] [expr {$row_y + 4 * $row_pitch}]]
                    if {[overlaps $clearance $placed]} {
                        continue
                    }
                    set best [list $module_x $row_y [lindex $lower 2] [lindex $upper 2]]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# Manhattan distance from a point to the nearest module centre
proc reach {x y} {
    global centres
    set nearest inf
    foreach centre $centres {
        set nearest [expr {min($nearest, abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y))}]
    }
    return $nearest
}

proc add_module {place} {
    global placed centres module_width row_pitch
    lassign $place module_x row_y
    lappend placed [list $module_x $row_y [expr {$module_x + $module_width}] [expr {$row_y + 2 * $row_pitch}] {*}[lrange $place 2 3]]
    lappend centres [list [expr {$module_x + $module_width / 2.0}] [expr {$row_y + $row_pitch}]]
}

# diagonal lattice over the core, points within half a pitch outside it pulled onto its edge
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set placed {}
set centres {}
set lattice 0
set moved 0
set dropped 0
for {set j -1} {[$core yMin] + ($j - 0.5) * $pitch < [$core yMax]} {incr j} {
    for {set i -1} {[$core xMin] + ($i - 0.5) * $pitch < [$core xMax]} {incr i} {
        if {($i + $j) % 2} {
            continue
        }
        set x [expr {round(min(max([$core xMin] + ($i + 0.5) * $pitch, [$core xMin]), [$core xMax]))}]
        set y [expr {round(min(max([$core yMin] + ($j + 0.5) * $pitch, [$core yMin]), [$core yMax]))}]
        incr lattice
        set place [free_place $x $y]
        if {$place eq {}} {
            incr dropped
            continue
        }
        add_module $place
        lassign [lindex $centres end] centre_x centre_y
        if {abs($centre_x - $x) + abs($centre_y - $y) > 10 * $site + $row_pitch} {
            incr moved
        }
    }
}

# every free spot of the standard-cell rows within reach, else a module at the worst one
set reach_limit [expr {$spare_reach * $dbu}]
set sample [expr {round($spare_sample * $dbu)}]
set samples {}
dict for {row_y pieces} $row_pieces {
    set y [expr {$row_y + $row_pitch / 2}]
    foreach piece $pieces {
        lassign $piece row_x0 row_x1
        for {set x [expr {$row_x0 + $sample / 2}]} {$x < $row_x1} {incr x $sample} {
            if {![overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $obstacles]} {
                lappend samples [list $x $y]
            }
        }
    }
}
set added 0
while 1 {
    set worst {}
    set worst_reach 0
    foreach point $samples {
        set distance [reach {*}$point]
        if {$distance > $worst_reach} {
            set worst $point
            set worst_reach $distance
        }
    }
    if {$worst_reach <= $reach_limit} {
        break
    }
    set place [free_place {*}$worst]
    if {$place eq {}} {
        error "no free place for a module near [um [lindex $worst 0]] [um [lindex $worst 1]] um"
    }
    add_module $place
    incr added
}

# a trial layout keeps the first few modules only
if {[info exists ::env(SPARE_TRIAL)]} {
    set placed [lrange $placed 0 [expr {$::env(SPARE_TRIAL) - 1}]]
    set centres [lrange $centres 0 [expr {$::env(SPARE_TRIAL) - 1}]]
}

# cells and nets of each module
proc spare_cell {module kind index master x y orient} {
    global block lib
    set inst [odb::dbInst_create $block [$lib findMaster $master] "${module}_${kind}_$index"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return $inst
}

# tie-low outputs, each taken by at most the fanout limit of inputs
proc tie_low {pin} {
    global tie_nets tie_loads max_fanout
    $pin connect [lindex $tie_nets [expr {$tie_loads / $max_fanout}]]
    incr tie_loads
}

set cells {}
set module_count 0
foreach box $placed {
    lassign $box module_x row_y - - lower_orient upper_orient
    set module [format "spare_%02d" $module_count]
    incr module_count

    set tie_nets {}
    set tie_loads 0

    set x $module_x
    foreach cell $state_cells {
        lassign $cell kind number master
        set inst [spare_cell $module $kind $number $master $x $row_y $lower_orient]
        dict set cells $module $kind $number $inst
        incr x [[$inst getMaster] getWidth]
    }
    set x $module_x
    foreach cell $logic_cells {
        lassign $cell kind number master
        set inst [spare_cell $module $kind $number $master $x [expr {$row_y + $row_pitch}] $upper_orient]
        dict set cells $module $kind $number $inst
        incr x [[$inst getMaster] getWidth]
        if {$kind eq "tielo"} {
            set net [odb::dbNet_create $block "${module}_low_$number"]
            [$inst findITerm L_LO] connect $net
            lappend tie_nets $net
        } elseif {$kind eq "tiehi"} {
            set high_net [odb::dbNet_create $block "${module}_high_$number"]
            [$inst findITerm L_HI] connect $high_net
        }
    }

    # logic inputs low, outputs open
    dict for {kind numbers} [dict get $cells $module] {
        if {$kind in {flop gate tielo tiehi}} {
            continue
        }
        dict for {number inst} $numbers {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    tie_low $iterm
                }
            }
            $inst setDoNotTouch 1
        }
    }

    # The gate is a sink of the clock tree and open in every mode, its enable on the module's
    # tie-high and its test enable on scan_en, so that the spare flops are clocked and timed like
    # every other flop. Sign-off's timer gives a gate whose enable is constant 0 no clock output,
    # whatever its test enable. A fix that uses the gate as a clock gate moves the enable in metal.
    set gate [dict get $cells $module gate 0]
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm GATE] connect $high_net
    [$gate findITerm SCE] connect $scan_enable
    set gated [odb::dbNet_create $block "${module}_gclk"]
    [$gate findITerm GCLK] connect $gated

    # flops reset to 0 and load their low input in function, MBIST and capture; scan stitching
    # takes them into a chain
    dict for {number flop} [dict get $cells $module flop] {
        [$flop findITerm CLK] connect $gated
        [$flop findITerm RESET_B] connect $reset_net
        [$flop findITerm SCE] connect $scan_enable
        tie_low [$flop findITerm D]
    }
    foreach net [concat $tie_nets [list $high_net]] {
        $net setDoNotTouch 1
    }
    foreach kind {tielo tiehi} {
        dict for {number inst} [dict get $cells $module $kind] {
            $inst setDoNotTouch 1
        }
    }
}
global_connect

# report
set report [open $out/spares.rpt w]
set area 0.0
set by_kind {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        regexp {^spare_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind
        dict incr by_kind "$kind [$master getName]"
    }
}
set worst_reach 0
foreach point $samples {
    set worst_reach [expr {max($worst_reach, [reach {*}$point])}]
}
puts $report [format "modules %d: %d lattice points at a %.0f um pitch, %d of them moved off macros, %d dropped, %d added for reach" \
    $module_count $lattice $spare_pitch $moved $dropped $added]
puts $report [format "cells %d, %d a module, %.0f um2" [expr {$module_count * ([llength $state_cells] + [llength $logic_cells])}] \
    [expr {[llength $state_cells] + [llength $logic_cells]}] $area]
puts $report [format "module %.2f x %.2f um, %d tied inputs on %d tie-low cells" [um $module_width] [um [expr {2 * $row_pitch}]] \
    $tied_inputs $tie_lows]
puts $report [format "largest distance from a free row spot to a module centre %.1f um, %d spots sampled at %.0f um" \
    [um $worst_reach] [llength $samples] $spare_sample]
dict for {kind count} $by_kind {
    puts $report [format "  %-24s %4d" $kind $count]
}
foreach centre $centres {
    puts $report [format "centre %.2f %.2f" [um [lindex $centre 0]] [um [lindex $centre 1]]]
}
close $report
puts "spares: [lindex [split [exec head -1 $out/spares.rpt] :] 0]"

write_db $out/$design.odb
write_def $out/$design.def
