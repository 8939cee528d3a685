source flow/config.tcl
source flow/libraries.tcl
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
    foreach fault [lrange $faults 0 19] {
        puts "     $fault"
    }
    if {[llength $faults] > 20} {
        puts "     and [expr {[llength $faults] - 20}] more"
    }
}

proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# settings
set faults {}
if {$utilization != 0.54} { lappend faults "utilization $utilization, planned 0.54" }
if {$aspect_ratio != 1.6} { lappend faults "aspect ratio $aspect_ratio, planned 1.6" }
if {$keepout_size < 250.0} { lappend faults "keep-out $keepout_size um, planned 250" }
if {[lindex $signal_layers end] ne "TopMetal1"} { lappend faults "top routing layer [lindex $signal_layers end], planned TopMetal1" }
if {$scan_chains != 8 || $scan_clock_chains != 7} { lappend faults "$scan_chains chains with $scan_clock_chains on clk, planned 8 and 7" }
verdict settings $faults

# outline and utilization
set faults {}
set width [um [$die dx]]
set height [um [$die dy]]
if {abs($width / $height - $aspect_ratio) > 0.01 * $aspect_ratio} {
    lappend faults [format "die %.2f x %.2f um is %.3f:1" $width $height [expr {$width / $height}]]
}
set keepout [list [expr {[$die xMax] - round($keepout_size * $dbu)}] [$die yMin] [$die xMax] [expr {[$die yMin] + round($keepout_size * $dbu)}]]
set keepout_core [expr {max(0, [$core xMax] - [lindex $keepout 0]) * max(0, [lindex $keepout 3] - [$core yMin]) / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set placed_utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]] - $keepout_core)}]
puts [format "     utilization %.3f (cells %.0f um2, macros %.0f um2)" $placed_utilization $cell_area $macro_area]
if {$placed_utilization > $utilization + 0.005 || $placed_utilization < $utilization - 0.10} {
    lappend faults [format "placed utilization %.3f against %.2f" $placed_utilization $utilization]
}
verdict outline $faults

# keep-out on every layer
set faults {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$keepout]} {
        lappend faults "instance [$inst getName] in the keep-out"
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$keepout]} {
        lappend faults "row [$row getName] in the keep-out"
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[overlaps $box {*}$keepout]} {
                lappend faults "pin [$bterm getName] in the keep-out"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box {*}$keepout]} {
                lappend faults "supply shape of [$net getName] in the keep-out"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set bbox [$wire getBBox]
        if {$bbox ne "NULL" && [overlaps $bbox {*}$keepout]} {
            lappend faults "wire of [$net getName] reaches the keep-out"
        }
    }
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1]
            && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $blocked} {
        lappend faults "no obstruction on [$layer getName] over the keep-out"
    }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1]
            && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
        set placement_blocked 1
    }
}
if {!$placement_blocked} {
    lappend faults "no placement blockage over the keep-out"
}
verdict keep-out $faults

# pin sides
set faults {}
set edge_of {}
foreach group $pin_groups {
    lassign $group edge spec patterns
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            if {![dict exists $edge_of [get_full_name $port]]} {
                dict set edge_of [get_full_name $port] $edge
            }
        }
    }
}
foreach port $centre_pins {
    dict set edge_of $port bottom
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        lappend faults "$name has [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side [expr {[$box xMin] <= [$die xMin] ? "left" : [$box xMax] >= [$die xMax] ? "right" : [$box yMin] <= [$die yMin] ? "bottom" : [$box yMax] >= [$die yMax] ? "top" : "inside"}]
    if {![dict exists $edge_of $name]} {
        lappend faults "$name has no planned edge"
    } elseif {$side ne [dict get $edge_of $name]} {
        lappend faults "$name on the $side edge, planned [dict get $edge_of $name]"
    }
    if {$layer ni [list $pin_layer_horizontal $pin_layer_vertical]} {
        lappend faults "$name on $layer"
    }
    if {$name in $centre_pins && abs($x - $middle) > 20 * $dbu} {
        lappend faults [format "%s %.1f um from the middle of the south edge" $name [um [expr {abs($x - $middle)}]]]
    }
    if {[string match cfg_* $name] && [$box xMax] > [lindex $keepout 0]} {
        lappend faults "$name east of the keep-out's west edge"
    }
}
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        lappend faults "no $net_name pins"
        continue
    }
    set north 0
    set south 0
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                lappend faults "$net_name tap on [[$box getTechLayer] getName]"
            }
            if {[$box yMax] >= [$die yMax]} { incr north } elseif {[$box yMin] <= [$die yMin]} { incr south } else { lappend faults "$net_name tap off the edge" }
        }
    }
    if {$north != [llength $north_taps] || $south != [llength $south_taps]} {
        lappend faults "$net_name has $north north and $south south taps"
    }
}
verdict pins $faults

# macros
set faults {}
set orientation_of {}
dict for {column slots} $columns {
    foreach slot $slots {
        lassign $slot kind name orient
        if {$kind eq "macro"} {
            dict set orientation_of $name $orient
        }
    }
}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set grid [$tech getManufacturingGrid]
set roles_found 0
foreach {role pattern master_name} $macro_roles {
    set found [lmap inst $macros {expr {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [plain_name $inst]] ? $inst : [continue]}}]
    if {[llength $found] == 0 && $role in $lane_roles} {
        continue
    }
    incr roles_found
    if {[llength $found] != 1} {
        lappend faults "$role matches [llength $found] instances"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    if {[$inst getOrient] ne [dict get $orientation_of $role]} {
        lappend faults "$role is [$inst getOrient], planned [dict get $orientation_of $role]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$role is [$inst getPlacementStatus]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend faults "$role off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$role outside the core"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $box [[$other getBBox] xMin] [[$other getBBox] yMin] [[$other getBBox] xMax] [[$other getBBox] yMax]]} {
            lappend faults "$role overlaps [$other getName]"
        }
    }
    set reach [expr {round(($macro_halo + 2 * $row_height) * $dbu)}]
    if {[$inst getOrient] eq "MX"} {
        set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]]
    } else {
        set strip [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]]
    }
    set facing 0
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] {*}$strip]} {
            set facing 1
            break
        }
    }
    if {!$facing} {
        lappend faults "$role pin edge faces no rows"
    }
}
if {$roles_found != [llength $macros]} {
    lappend faults "[llength $macros] macros, $roles_found with a role"
}
verdict macros $faults

# a vdd and a vss metal5 strap across each sram supply band
set faults {}
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5"} {
                lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach inst $macros {
    set flipped [expr {[$inst getOrient] in {MX R180}}]
    set macro_height [[$inst getMaster] getHeight]
    set base [[$inst getBBox] yMin]
    foreach pin_name {VDD! VDDARRAY!} {
        set low {}
        set high {}
        foreach mpin [[[$inst getMaster] findMTerm $pin_name] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {$pin_name eq "VDD!" && [$geometry yMax] - [$geometry yMin] >= $macro_height - 10 * $dbu} {
                    continue
                }
                if {$flipped} {
                    lappend low [expr {$base + $macro_height - [$geometry yMax]}]
                    lappend high [expr {$base + $macro_height - [$geometry yMin]}]
                } else {
                    lappend low [expr {$base + [$geometry yMin]}]
                    lappend high [expr {$base + [$geometry yMax]}]
                }
            }
        }
        if {$low eq {}} {
            continue
        }
        set y1 [tcl::mathfunc::min {*}$low]
        set y2 [tcl::mathfunc::max {*}$high]
        foreach net_name {VDD VSS} {
            set crossed 0
            foreach {strap_net strap} $straps {
                lassign $strap sx1 sy1 sx2 sy2
                set across [expr {min($sx2, [[$inst getBBox] xMax]) - max($sx1, [[$inst getBBox] xMin])}]
                if {$strap_net eq $net_name && $sy1 >= $y1 && $sy2 <= $y2 && $across >= [[$inst getMaster] getWidth] / 2} {
                    set crossed 1
                    break
                }
            }
            if {!$crossed} {
                lappend faults [format "%s: no %s strap across the %s band %.1f-%.1f" [$inst getName] $net_name $pin_name [um $y1] [um $y2]]
            }
        }
    }
}
verdict bands $faults

# scan chains
set faults {}
set scan_masters [dict values $scan_flops]

proc loads_through_buffers {net {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_buf_* { set flip 0 }
            sg13g2_inv_* { set flip 1 }
            default {
                lappend loads [list $iterm $inverted]
                continue
            }
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend loads {*}[loads_through_buffers [$out getNet] [expr {$inverted ^ $flip}]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        lappend loads [list $bterm $inverted]
    }
    return $loads
}

proc clock_edge {inst} {
    set rising 1
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $rising]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq {}} { break }
        switch -glob [[$driver getMaster] getName] {
            sg13g2_*lgcp_* { set net [[$driver findITerm CLK] getNet] }
            sg13g2_buf_* { set net [[$driver findITerm A] getNet] }
            sg13g2_inv_* { set net [[$driver findITerm A] getNet]; set rising [expr {!$rising}] }
            default { set net NULL }
        }
    }
    return {none 1}
}

set in_chain {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
        set next {}
        set ended 0
        foreach load [loads_through_buffers $net] {
            lassign $load object inverted
            if {[string match *BTerm* $object]} {
                if {[$object getName] eq "scan_out\[$chain\]"} { set ended 1 }
            } elseif {[[$object getMTerm] getName] eq "SCD"} {
                lappend next [$object getInst]
                if {$inverted} { lappend faults "chain $chain inverts before [[$object getInst] getName]" }
            }
        }
        if {$ended || [llength $next] != 1} {
            break
        }
        set inst [lindex $next 0]
        if {[dict exists $in_chain [$inst getName]]} {
            lappend faults "[$inst getName] stitched twice"
            break
        }
        dict set in_chain [$inst getName] $chain
        lappend flops $inst
        set net [[$inst findITerm Q] getNet]
    }
    if {!$ended} {
        lappend faults "chain $chain does not reach scan_out\[$chain\] ([llength $flops] flops, [llength $next] next)"
        continue
    }
    dict set lengths $chain [llength $flops]
    set falling_done 0
    foreach inst $flops {
        lassign [clock_edge $inst] source rising
        if {$chain < $scan_clock_chains && ($source ne "clk" || !$rising)} {
            lappend faults "chain $chain holds [$inst getName] on [expr {$rising ? "" : "inverted "}]$source"
        }
        if {$chain >= $scan_clock_chains} {
            if {$source ne "jtag_tck"} {
                lappend faults "chain $chain holds [$inst getName] on $source"
            }
            if {$rising} { set falling_done 1 } elseif {$falling_done} { lappend faults "chain $chain has a falling-edge flop after a rising one" }
        }
    }
    if {[llength $flops] && [regexp $sync_first_stage [plain_name [lindex $flops end]]]} {
        lappend faults "chain $chain ends on synchronizer stage [[lindex $flops end] getName]"
    }
}
set clock_lengths [dict values [dict filter $lengths script {chain length} {expr {$chain < $scan_clock_chains}}]]
if {[llength $clock_lengths] && [tcl::mathfunc::max {*}$clock_lengths] - [tcl::mathfunc::min {*}$clock_lengths] > 1} {
    lappend faults "clk chains unbalanced: $clock_lengths"
}
set scan_enable [$block findNet scan_en]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master]} {
        lappend faults "[$inst getName] is a plain flop"
    }
    if {$master ni $scan_masters} {
        continue
    }
    if {![dict exists $in_chain [$inst getName]]} {
        lappend faults "[$inst getName] is in no chain"
    }
}
set enable_loads [loads_through_buffers $scan_enable]
set enabled {}
foreach load $enable_loads {
    lassign $load object inverted
    if {![string match *BTerm* $object] && [[$object getMTerm] getName] eq "SCE" && !$inverted} {
        dict set enabled [[$object getInst] getName] 1
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $enabled [$inst getName]]} {
        lappend faults "[$inst getName] shifts without scan_en"
    }
}
set direct 0
foreach iterm [$scan_enable getITerms] {
    if {![$iterm isOutputSignal]} { incr direct }
}
if {$direct > $max_fanout} {
    lappend faults "scan_en drives $direct pins with no buffer tree"
}
puts "     chains [join [dict values $lengths] " "]"
verdict scan $faults

# routing layers
set faults {}
set top [$tech findLayer TopMetal2]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[$via getTopLayer] eq $top} { lappend faults "via to TopMetal2 on [$net getName]" }
            } elseif {[$box getTechLayer] eq $top} {
                lappend faults "supply shape on TopMetal2"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $top} {
                lappend faults "pin [$bterm getName] on TopMetal2"
            }
        }
    }
}
foreach grid [$block getTrackGrids] {
    if {[$grid getTechLayer] eq $top} {
        lappend faults "tracks on TopMetal2"
    }
}
if {[$block getMaxRoutingLayer] > [[$tech findLayer TopMetal1] getRoutingLevel]} {
    lappend faults "routing reaches routing level [$block getMaxRoutingLayer]"
}
verdict layers $faults

if {$failures} {
    puts "floorplan check: $failures of 8 groups failed"
    exit 1
}
puts "floorplan check: all 8 groups passed"
