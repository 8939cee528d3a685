source flow/config.tcl
source flow/libraries.tcl
read_db $::env(INPUT)
if {[info exists ::env(EDIT)] && $::env(EDIT) ne ""} {
    foreach edit $::env(EDIT) {
        source $edit
    }
}

set block [ord::get_db_block]
set lib [lindex [[ord::get_db] getLibs] 0]
set dbu [$block getDbUnitsPerMicron]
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

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# buffer or inverter by the Liberty of the master
set cell_roles {}
proc cell_role {master} {
    global cell_roles
    set name [$master getName]
    if {![dict exists $cell_roles $name]} {
        set cell [sta::find_liberty_cell $name]
        set role other
        if {$cell ne "" && $cell ne "NULL"} {
            if {[$cell is_buffer]} {
                set role buffer
            } elseif {[$cell is_inverter]} {
                set role inverter
            }
        }
        dict set cell_roles $name $role
    }
    return [dict get $cell_roles $name]
}

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc output_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# inputs of cells and output ports on a net, as pairs of kind and object
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend found pin $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            lappend found port $bterm
        }
    }
    return $found
}

proc load_count {net} {
    return [expr {$net eq "NULL" ? 0 : [llength [loads $net]] / 2}]
}

# The source of a net, followed back through buffers, and through inverters when allowed: a list
# of the kind (port, pin, open, supply or several), the name, the port or pin object and the
# number of inverters passed.
proc source_of {net {inverters 0}} {
    set inverted 0
    for {set step 0} {$step < 1000} {incr step} {
        if {$net eq "NULL"} {
            return [list open "no net" NULL $inverted]
        }
        if {[$net getSigType] in {POWER GROUND}} {
            return [list supply [$net getName] NULL $inverted]
        }
        set drivers {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend drivers port $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers pin $iterm
            }
        }
        if {[llength $drivers] == 0} {
            return [list open "[$net getName] has no driver" NULL $inverted]
        }
        if {[llength $drivers] > 2} {
            return [list several "[$net getName] has [expr {[llength $drivers] / 2}] drivers" NULL $inverted]
        }
        lassign $drivers kind object
        if {$kind eq "port"} {
            return [list port [$object getName] $object $inverted]
        }
        set inst [$object getInst]
        set role [cell_role [$inst getMaster]]
        if {$role eq "buffer" || ($role eq "inverter" && $inverters)} {
            if {$role eq "inverter"} {
                incr inverted
            }
            set net [[lindex [input_pins $inst] 0] getNet]
            continue
        }
        return [list pin [pin_name $object] $object $inverted]
    }
    return [list several "a loop of buffers" NULL $inverted]
}

# spare cells by module, kind and number
set modules {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> module kind number]} {
        dict set modules $module $kind $number $inst
    }
}
set module_names [lsort -dictionary [dict keys $modules]]
puts "     [llength $module_names] spare modules"

# Spare cells that a metal fix uses, one name a line. Their inputs may take signals and their
# outputs must drive loads, and every other spare cell is held as before.
set used {}
set used_faults {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
    set file [open $::env(USED_SPARES)]
    foreach line [split [read $file] "\n"] {
        set name [string trim [lindex [split $line #] 0]]
        if {$name eq ""} {
            continue
        }
        if {![regexp {^(spare_[0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> module kind number]
                || ![dict exists $modules $module $kind $number]} {
            lappend used_faults "$name of $::env(USED_SPARES) is not a spare cell of the database"
        } elseif {$kind in {tielo tiehi}} {
            lappend used_faults "$name of $::env(USED_SPARES) is a tie cell, whose net a fix takes and whose pins stay"
        } else {
            dict set used $name 1
        }
    }
    close $file
    if {[dict size $used] + [llength $used_faults] == 0} {
        lappend used_faults "$::env(USED_SPARES) names no spare cell"
    }
    puts "     [dict size $used] spare cells used: [join [lsort -dictionary [dict keys $used]] {, }]"
}

proc is_used {inst} {
    return [dict exists $::used [$inst getName]]
}

# an input of a used cell on a net with one driver, a tie or a signal
proc on_driven_net {iterm} {
    lassign [source_of [$iterm getNet]] kind name
    if {$kind in {port pin}} {
        return {}
    }
    return "[pin_name $iterm] of a used cell is driven by $name"
}

# loads of a used flop's output past buffers and inverters, other than scan data pins and scan outputs
proc function_loads {iterm} {
    set count 0
    set nets [list [$iterm getNet]]
    set visited 0
    while {[llength $nets] && [incr visited] < 10000} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach {kind load} [loads $net] {
            if {$kind eq "port"} {
                if {![regexp {^scan_out\[[0-9]+\]$} [$load getName]]} {
                    incr count
                }
            } elseif {[[$load getMTerm] getName] eq "SCD"} {
                continue
            } elseif {[cell_role [[$load getInst] getMaster]] in {buffer inverter}} {
                lappend nets [[lindex [output_pins [$load getInst]] 0] getNet]
            } else {
                incr count
            }
        }
    }
    return $count
}

# the kinds of a module, their masters and counts, with the tie-lows counted as the flow counts them
set logic_kinds {}
set expected {}
set tied_inputs [expr {$spare_flops + 1}]
foreach {kind master count} $spare_logic {
    lappend logic_kinds $kind
    dict set expected $kind [list $master $count]
    foreach mterm [[$lib findMaster $master] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            incr tied_inputs $count
        }
    }
}
dict set expected flop [list $spare_flop $spare_flops]
dict set expected gate [list $spare_gate 1]
dict set expected tielo [list $spare_tie_low [expr {($tied_inputs + $max_fanout - 1) / $max_fanout}]]
dict set expected tiehi [list $spare_tie_high 1]

proc cells_of {module kind} {
    global modules
    if {[dict exists $modules $module $kind]} {
        return [dict values [dict get $modules $module $kind]]
    }
    return {}
}

proc module_of {inst} {
    regexp {^(spare_[0-9]+)_} [$inst getName] -> module
    return $module
}

# a pin driven by a tie-low cell of its own module
proc tied_low {iterm} {
    global spare_tie_low
    lassign [source_of [$iterm getNet]] kind name object
    set module [module_of [$iterm getInst]]
    if {$kind eq "pin"} {
        set driver [$object getInst]
        if {[[$driver getMaster] getName] eq $spare_tie_low && [string match "${module}_tielo_*" [$driver getName]]} {
            return {}
        }
    }
    return "[pin_name $iterm] is driven by $name, not a tie-low of $module"
}

# a pin driven by the tie-high of its own module
proc tied_high {iterm} {
    global spare_tie_high
    lassign [source_of [$iterm getNet]] kind name object
    set module [module_of [$iterm getInst]]
    if {$kind eq "pin"} {
        set driver [$object getInst]
        if {[[$driver getMaster] getName] eq $spare_tie_high && [string match "${module}_tiehi_*" [$driver getName]]} {
            return {}
        }
    }
    return "[pin_name $iterm] is driven by $name, not the tie-high of $module"
}

# every standard cell within reach of a module centre
set faults {}
set centres {}
foreach module $module_names {
    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    dict for {kind numbers} [dict get $modules $module] {
        dict for {number inst} $numbers {
            set box [$inst getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
    }
    lappend centres $module [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}
set limit [expr {$spare_reach * $dbu}]
set worst_distance 0
set worst_cell none
set worst_module none
set checked 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    incr checked
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest inf
    set nearest_module none
    foreach {module centre_x centre_y} $centres {
        set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_module $module
        }
    }
    if {$nearest > $limit} {
        lappend faults [format "%s (%s) at (%.2f, %.2f) is %s um from the nearest module %s" [$inst getName] [$master getName] \
            [um $x] [um $y] [expr {$nearest eq "inf" ? "inf" : [format %.1f [um $nearest]]}] $nearest_module]
    }
    if {$nearest > $worst_distance} {
        set worst_distance $nearest
        set worst_cell $inst
        set worst_module $nearest_module
    }
}
if {$checked == 0} {
    lappend faults "no standard cells in the database"
}
if {$worst_cell ne "none"} {
    set box [$worst_cell getBBox]
    puts [format "     %d standard cells, largest distance %s um, %s (%s) at (%.2f, %.2f) to %s, reach %.0f um" $checked \
        [expr {$worst_distance eq "inf" ? "inf" : [format %.1f [um $worst_distance]]}] [$worst_cell getName] \
        [[$worst_cell getMaster] getName] [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
        [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] $worst_module $spare_reach]
}
verdict reach $faults

# every kind of cell at its count and master, placed and held in place
set faults {}
if {[llength $module_names] == 0} {
    lappend faults "no spare modules in the database"
}
set numbers [lmap module $module_names {scan [string range $module 6 end] %d}]
for {set number 0} {$number < [llength $numbers]} {incr number} {
    if {$number ni $numbers} {
        lappend faults [format "spare_%02d is missing from the numbered modules" $number]
    }
}
foreach module $module_names {
    dict for {kind wanted} $expected {
        lassign $wanted master count
        set cells [cells_of $module $kind]
        set right 0
        foreach inst $cells {
            if {[[$inst getMaster] getName] eq $master} {
                incr right
            }
        }
        if {[llength $cells] != $count || $right != $count} {
            lappend faults "$module: $kind has [llength $cells] cells, $right of them $master, against $count planned"
        }
    }
    dict for {kind numbers} [dict get $modules $module] {
        if {![dict exists $expected $kind]} {
            lappend faults "$module: [dict size $numbers] cells of the unknown kind $kind"
        }
        dict for {number inst} $numbers {
            set status [$inst getPlacementStatus]
            if {![$inst isPlaced] || $status ni {FIRM FIXED LOCKED}} {
                lappend faults "[$inst getName] is $status"
            }
        }
    }
}
set faults [concat $faults $used_faults]
verdict modules $faults

# tied inputs on tie-lows of their module, tie-low fanout, the tie-high on the gate's enable
# alone, and no input open or on a supply
set faults {}
foreach module $module_names {
    foreach kind $logic_kinds {
        foreach inst [cells_of $module $kind] {
            foreach iterm [input_pins $inst] {
                set fault [expr {[is_used $inst] ? [on_driven_net $iterm] : [tied_low $iterm]}]
                if {$fault ne ""} {
                    lappend faults $fault
                }
            }
        }
    }
    set tied {}
    foreach inst [cells_of $module flop] {
        lappend tied [$inst findITerm D]
    }
    foreach iterm $tied {
        if {$iterm eq "NULL"} {
            continue
        }
        set fault [expr {[is_used [$iterm getInst]] ? [on_driven_net $iterm] : [tied_low $iterm]}]
        if {$fault ne ""} {
            lappend faults $fault
        }
    }
    foreach inst [cells_of $module tielo] {
        foreach iterm [output_pins $inst] {
            set net [$iterm getNet]
            if {[load_count $net] > $max_fanout} {
                lappend faults "[$net getName] of [pin_name $iterm] has [load_count $net] loads, over the limit of $max_fanout"
            }
        }
    }
    set highs [cells_of $module tiehi]
    if {[llength $highs] != 1} {
        lappend faults "$module has [llength $highs] tie-high cells"
    }
    set enables {}
    foreach inst [cells_of $module gate] {
        if {![is_used $inst]} {
            lappend enables [pin_name [$inst findITerm GATE]]
        }
    }
    foreach inst $highs {
        foreach iterm [output_pins $inst] {
            set net [$iterm getNet]
            set driven {}
            if {$net ne "NULL"} {
                foreach {kind load} [loads $net] {
                    if {$kind eq "pin" && [is_used [$load getInst]]} {
                        continue
                    }
                    lappend driven [expr {$kind eq "pin" ? [pin_name $load] : "port [$load getName]"}]
                }
            }
            if {[lsort $driven] ne [lsort $enables]} {
                lappend faults "[pin_name $iterm] drives [expr {$driven eq {} ? "nothing" : [join [lsort $driven] {, }]}], not [join $enables {, }]"
            }
        }
    }
    dict for {kind numbers} [dict get $modules $module] {
        dict for {number inst} $numbers {
            foreach iterm [input_pins $inst] {
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    lappend faults "[pin_name $iterm] is unconnected"
                } elseif {[$net getSigType] in {POWER GROUND}} {
                    lappend faults "[pin_name $iterm] is on the supply net [$net getName]"
                }
            }
        }
    }
}
verdict ties $faults

# outputs of the spare logic drive nothing, and those of a used cell drive a load
set faults {}
foreach module $module_names {
    foreach inst [cells_of $module flop] {
        if {[is_used $inst] && [tcl::mathop::+ 0 {*}[lmap iterm [output_pins $inst] {function_loads $iterm}]] == 0} {
            lappend faults "[$inst getName] is used but drives no load beside its scan chain"
        }
    }
    foreach kind $logic_kinds {
        foreach inst [cells_of $module $kind] {
            foreach iterm [output_pins $inst] {
                set net [$iterm getNet]
                if {[is_used $inst]} {
                    if {[load_count $net] == 0} {
                        lappend faults "[pin_name $iterm] is used but drives no load[expr {$net eq "NULL" ? ", no net" : " on [$net getName]"}]"
                    }
                } elseif {[load_count $net] > 0} {
                    lappend faults "[pin_name $iterm] drives [load_count $net] loads on [$net getName]"
                }
            }
        }
    }
}
verdict outputs $faults

# clock gate on the clk tree, its enable tied high so that it is open in every mode, its test
# enable on scan_en, clocking the two flops
set faults {}
set clock_port clk
set scan_enable_port scan_en
# Repair buffers scan_en and the reset with pairs of inverters as well, so an even count of
# inverters passes.
proc from_port {iterm port} {
    lassign [source_of [$iterm getNet] 1] kind name - inverted
    if {$kind ne "port" || $name ne $port} {
        return "[pin_name $iterm] comes from $name, not the $port port"
    }
    if {$inverted % 2} {
        return "[pin_name $iterm] takes the $port port through $inverted inverters"
    }
    return {}
}
foreach module $module_names {
    set gates [cells_of $module gate]
    if {[llength $gates] != 1} {
        lappend faults "$module has [llength $gates] clock gates"
        continue
    }
    set gate [lindex $gates 0]
    set fault [from_port [$gate findITerm CLK] $clock_port]
    if {$fault ne ""} {
        lappend faults $fault
    }
    set fault [expr {[is_used $gate] ? [on_driven_net [$gate findITerm GATE]] : [tied_high [$gate findITerm GATE]]}]
    if {$fault ne ""} {
        lappend faults $fault
    }
    set fault [from_port [$gate findITerm SCE] $scan_enable_port]
    if {$fault ne ""} {
        lappend faults $fault
    }
    set gated [[$gate findITerm GCLK] getNet]
    set clocked {}
    if {$gated ne "NULL"} {
        foreach {kind load} [loads $gated] {
            lappend clocked [expr {$kind eq "pin" ? [pin_name $load] : "port [$load getName]"}]
        }
    }
    set flops [lsort [lmap inst [cells_of $module flop] {pin_name [$inst findITerm CLK]}]]
    if {[lsort $clocked] ne $flops} {
        lappend faults "[pin_name [$gate findITerm GCLK]] drives [expr {$clocked eq {} ? "nothing" : [join [lsort $clocked] {, }]}], not [join $flops {, }]"
    }
}
verdict gate $faults

# flops clocked by their gate, reset by the functional reset and shifted in a clk chain

# a chain from a pin back to a scan_in port or forward to a scan_out port, through buffers,
# inverters and the scan data pins of the flops on the way, as {port flops} or {fault}
proc chain_back {iterm} {
    set passed 0
    set start $iterm
    while 1 {
        set at [expr {$passed ? " at [pin_name $iterm]" : ""}]
        lassign [source_of [$iterm getNet] 1] kind name object
        if {$kind eq "port"} {
            if {[regexp {^scan_in\[([0-9]+)\]$} $name -> chain]} {
                return [list $chain $passed]
            }
            return [list "" "[pin_name $start] traces back through $passed flops to the port $name$at, not a scan_in port"]
        }
        if {$kind eq "pin" && [[$object getMTerm] getName] eq "Q" && [[$object getInst] findITerm SCD] ne "NULL"} {
            set iterm [[$object getInst] findITerm SCD]
            if {[incr passed] > 100000} {
                return [list "" "[pin_name $start] is on a loop of scan flops"]
            }
            continue
        }
        return [list "" "[pin_name $start] traces back through $passed flops to $name$at, not a scan_in port"]
    }
}

proc chain_forward {iterm} {
    set passed 0
    set start $iterm
    while 1 {
        set ports {}
        set pins {}
        set nets [list [$iterm getNet]]
        set visited 0
        while {[llength $nets] && [incr visited] < 10000} {
            set nets [lassign $nets net]
            if {$net eq "NULL"} {
                continue
            }
            foreach {kind load} [loads $net] {
                if {$kind eq "port"} {
                    if {[regexp {^scan_out\[[0-9]+\]$} [$load getName]]} {
                        lappend ports $load
                    }
                    continue
                }
                set inst [$load getInst]
                if {[[$load getMTerm] getName] eq "SCD"} {
                    lappend pins $load
                } elseif {[cell_role [$inst getMaster]] in {buffer inverter}} {
                    lappend nets [[lindex [output_pins $inst] 0] getNet]
                }
            }
        }
        if {[llength $ports] + [llength $pins] != 1} {
            set at [expr {$passed ? " from [pin_name $iterm]" : ""}]
            return [list "" "[pin_name $start] reaches [llength $ports] scan_out ports and [llength $pins] scan data pins\
                after $passed flops$at, not one"]
        }
        if {[llength $ports]} {
            regexp {\[([0-9]+)\]$} [[lindex $ports 0] getName] -> chain
            return [list $chain $passed]
        }
        set iterm [[[lindex $pins 0] getInst] findITerm Q]
        if {[incr passed] > 100000 || $iterm eq "NULL"} {
            return [list "" "[pin_name $start] runs into a loop or a flop without Q"]
        }
    }
}

set faults {}
set reset_driver [$block findInst $spare_reset_driver]
set reset_pin [expr {$reset_driver eq "NULL" ? "NULL" : [lindex [output_pins $reset_driver] 0]}]
if {$reset_pin eq "NULL" || $reset_pin eq ""} {
    lappend faults "the functional reset driver $spare_reset_driver is missing"
}
set chained {}
foreach module $module_names {
    set gates [cells_of $module gate]
    foreach flop [cells_of $module flop] {
        set name [$flop getName]
        set missing {}
        foreach pin {CLK RESET_B SCE SCD Q} {
            if {[$flop findITerm $pin] eq "NULL"} {
                lappend missing $pin
            }
        }
        if {$missing ne {}} {
            lappend faults "$name ([[$flop getMaster] getName]) has no pin [join $missing {, }]"
            continue
        }
        lassign [source_of [[$flop findITerm CLK] getNet]] kind source object
        if {[llength $gates] != 1 || $kind ne "pin" || [$object getInst] ne [lindex $gates 0]} {
            lappend faults "$name/CLK comes from $source, not the gate of $module"
        }
        lassign [source_of [[$flop findITerm RESET_B] getNet] 1] kind source object inverted
        if {$kind ne "pin" || $reset_pin in {NULL {}} || [pin_name $object] ne [pin_name $reset_pin]} {
            lappend faults "$name/RESET_B comes from $source, not $spare_reset_driver"
        } elseif {$inverted % 2} {
            lappend faults "$name/RESET_B takes $source through $inverted inverters"
        }
        set fault [from_port [$flop findITerm SCE] $scan_enable_port]
        if {$fault ne ""} {
            lappend faults $fault
        }
        lassign [chain_back [$flop findITerm SCD]] in_chain before
        lassign [chain_forward [$flop findITerm Q]] out_chain after
        if {$in_chain eq ""} {
            lappend faults $before
        }
        if {$out_chain eq ""} {
            lappend faults $after
        }
        if {$in_chain eq "" || $out_chain eq ""} {
            continue
        }
        if {$in_chain != $out_chain} {
            lappend faults "$name runs from scan_in\[$in_chain\] to scan_out\[$out_chain\]"
        } elseif {$in_chain >= $scan_clock_chains} {
            lappend faults "$name is in chain $in_chain, not one of the $scan_clock_chains clk chains"
        } else {
            dict lappend chained $in_chain [list $name [expr {$before + 1}] [expr {$before + $after + 1}]]
        }
    }
}
dict for {chain flops} [lsort -stride 2 -integer $chained] {
    puts [format "     chain %d: %d spare flops of %d" $chain [llength $flops] [lindex $flops 0 2]]
}
verdict flops $faults

if {$failures} {
    puts "spare check: $failures of 6 groups failed"
    exit 1
}
if {[dict size $used]} {
    puts "spare check: all 6 groups passed, [llength $module_names] modules, [dict size $used] cells used:\
        [join [lsort -dictionary [dict keys $used]] {, }]"
    exit 0
}
puts "spare check: all 6 groups passed, [llength $module_names] modules"
