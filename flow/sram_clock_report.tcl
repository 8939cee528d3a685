# clock pins of each sram, as a dict by instance
proc sram_clock_pins {block} {
    set sram_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                dict lappend sram_pins $inst $iterm
            }
        }
    }
    return $sram_pins
}

# offset of each sram clock pin against the mean clk latency of the flops, at both corners
proc report_sram_clock {file sram_pins} {
    global sram_clock_offset_min sram_clock_offset_required sram_clock_offset_max
    set late {}
    set early {}
    set flop_pins {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin is_register_clock] && [get_name [get_property $pin clocks]] eq "clk"} {
            lappend late [get_property $pin arrival_max_rise]
            lappend early [get_property $pin arrival_min_rise]
            lappend flop_pins $pin
        }
    }
    set late [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set early [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
    set report [open $file w]
    puts $report [format "flops %.3f ns late (slow), %.3f ns early (fast); offset planned %.2f ns, required %.2f ns, at most %.2f ns" \
        $late $early $sram_clock_offset_min $sram_clock_offset_required $sram_clock_offset_max]
    set short 0
    set sram_clock_pins {}
    dict for {macro pins} $sram_pins {
        set pin [get_pins [$macro getName]/[[[lindex $pins 0] getMTerm] getName]]
        lappend sram_clock_pins $pin
        set slow [expr {$late - [get_property $pin arrival_max_rise]}]
        set fast [expr {$early - [get_property $pin arrival_min_rise]}]
        set flag ""
        if {$slow < $sram_clock_offset_required} {
            set flag "  short"
            incr short
        } elseif {$slow > $sram_clock_offset_max} {
            set flag "  over"
        }
        puts $report [format "%-50s slow %.3f ns, fast %.3f ns, fast/slow %.2f%s" [$macro getName] $slow $fast \
            [expr {$fast / $slow}] $flag]
    }

    # The offset is a difference of latencies whose cells and wires scale apart between the corners.
    puts $report "\nmean latency          cells slow   cells fast   wires slow   wires fast"
    foreach {name pins} [list flops $flop_pins srams $sram_clock_pins] {
        set sums {0.0 0.0 0.0 0.0}
        foreach pin $pins {
            set sums [lmap sum $sums part [clock_latency_parts $pin] {expr {$sum + $part}}]
        }
        puts $report [format "%-20s %10.3f %12.3f %12.3f %12.3f" $name {*}[lmap sum $sums {expr {$sum / [llength $pins]}}]]
    }
    close $report
    puts "sram clock: $short of [dict size $sram_pins] srams short of the required offset"
    return $short
}

# latency of a clock pin split into cell and wire delay, as {cells_slow cells_fast wires_slow
# wires_fast}, traced back through the buffers, inverters and gates of its tree to the port
proc clock_latency_parts {pin} {
    set parts {0.0 0.0 0.0 0.0}
    while {1} {
        set in_slow [get_property $pin arrival_max_rise]
        set in_fast [get_property $pin arrival_min_rise]
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] == 0} {
            lset parts 2 [expr {[lindex $parts 2] + $in_slow}]
            lset parts 3 [expr {[lindex $parts 3] + $in_fast}]
            return $parts
        }
        set out_slow [get_property $driver arrival_max_rise]
        set out_fast [get_property $driver arrival_min_rise]
        lset parts 2 [expr {[lindex $parts 2] + $in_slow - $out_slow}]
        lset parts 3 [expr {[lindex $parts 3] + $in_fast - $out_fast}]
        set cell [get_property $driver instance]
        set input [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $input] == 0} {
            set input [get_pins -of_objects $cell -filter "direction == input"]
        }
        if {[llength $input] != 1} {
            error "clock cell [get_full_name $cell] has no single clock input"
        }
        set pin $input
        lset parts 0 [expr {[lindex $parts 0] + $out_slow - [get_property $pin arrival_max_rise]}]
        lset parts 1 [expr {[lindex $parts 1] + $out_fast - [get_property $pin arrival_min_rise]}]
    }
}

# Hold at the sram inputs at the fast corner, by macro and by kind of pin: the worst slack, the
# hold cells that repair put on the worst path into each pin, and the offset at which every pin
# would meet hold without them. Pins tied to a constant have no path and are not counted.
proc report_sram_hold {file sram_pins} {
    set early {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin is_register_clock] && [get_name [get_property $pin clocks]] eq "clk"} {
            lappend early [get_property $pin arrival_min_rise]
        }
    }
    set early [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
    set rows {}
    set hold_cells {}
    dict for {macro clock_pins} $sram_pins {
        set name [$macro getName]
        set offset [expr {$early - [get_property [get_pins $name/[[[lindex $clock_pins 0] getMTerm] getName]] arrival_min_rise]}]
        foreach iterm [$macro getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
                continue
            }
            set port [[$iterm getMTerm] getName]
            set pin [get_pins $name/$port]
            regsub {\[.*} $port {} bus
            switch -glob $bus {
                *_BIST_* { set kind bist }
                *_ADDR { set kind address }
                *_DIN { set kind data }
                *_BM { set kind mask }
                default { set kind control }
            }

            # path ends do not outlive the next search, so each is read at once
            foreach path [find_timing_paths -path_delay min -to $pin -corner fast] {
                set cells 0
                set delay 0.0
                set previous {}
                foreach point [get_property $path points] {
                    set cell [get_full_name [get_property [get_property $point pin] instance]]
                    set arrival [get_property $point arrival]
                    if {$previous ne {} && [lindex $previous 0] eq $cell && [string match hold* $cell]} {
                        incr cells
                        set delay [expr {$delay + $arrival - [lindex $previous 1]}]
                        dict set hold_cells $cell 1
                    }
                    set previous [list $cell $arrival]
                }
                set slack [get_property $path slack]
                lappend rows [list $name $kind $slack $cells $delay [expr {$offset - $slack + $delay}] $offset]
            }
        }
    }

    set report [open $file w]
    puts $report [format "%d sram input pins timed, %d hold cells on their worst paths at the fast corner" [llength $rows] \
        [dict size $hold_cells]]
    puts $report "held: pins with hold cells on the path, cells: hold cells summed over the paths,"
    puts $report "needed: fast offset at which every pin would meet hold without its hold cells\n"
    foreach {index title} {0 macro 1 pins} {
        puts $report [format "%-45s %5s %7s %9s %6s %6s %8s" $title timed offset "worst ns" "held" cells "needed"]
        foreach key [lsort -unique [lmap row $rows {lindex $row $index}]] {
            set group [lsearch -all -inline -exact -index $index $rows $key]
            set held [llength [lsearch -all -inline -not -exact -index 3 $group 0]]
            set cells [tcl::mathop::+ {*}[lmap row $group {lindex $row 3}]]
            set offsets [lsort -unique [lmap row $group {format %.3f [lindex $row 6]}]]
            set offset -
            if {[llength $offsets] == 1} {
                set offset [lindex $offsets 0]
            }
            puts $report [format "%-45s %5d %7s %9.3f %6d %6d %8.3f" $key [llength $group] $offset \
                [tcl::mathfunc::min {*}[lmap row $group {lindex $row 2}]] $held $cells \
                [tcl::mathfunc::max {*}[lmap row $group {lindex $row 5}]]]
        }
        puts $report ""
    }
    close $report
}
