# offset of each sram clock pin against the mean clk latency of the flops, at both corners
proc report_sram_clock {file sram_pins} {
    global sram_clock_offset_min sram_clock_offset_required
    set late {}
    set early {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin is_register_clock] && [get_name [get_property $pin clocks]] eq "clk"} {
            lappend late [get_property $pin arrival_max_rise]
            lappend early [get_property $pin arrival_min_rise]
        }
    }
    set late [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set early [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
    set report [open $file w]
    puts $report [format "flops %.3f ns late (slow), %.3f ns early (fast); offset planned %.2f ns, required %.2f ns" \
        $late $early $sram_clock_offset_min $sram_clock_offset_required]
    set short 0
    dict for {macro pins} $sram_pins {
        set pin [get_pins [$macro getName]/[[[lindex $pins 0] getMTerm] getName]]
        set slow [expr {$late - [get_property $pin arrival_max_rise]}]
        set fast [expr {$early - [get_property $pin arrival_min_rise]}]
        set flag [expr {$slow < $sram_clock_offset_required ? "  short" : ""}]
        if {$flag ne ""} {
            incr short
        }
        puts $report [format "%-50s slow %.3f ns, fast %.3f ns%s" [$macro getName] $slow $fast $flag]
    }
    close $report
    puts "sram clock: $short of [dict size $sram_pins] srams short of the required offset"
    return $short
}
