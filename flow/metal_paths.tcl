# Worst setup path at the slow corner and worst hold path at the fast corner through each net that
# a metal-only change touches, on a sign-off run's parasitics. Inputs: INPUT (database), SDC,
# CHANGE (the change file), RUN (the sign-off run), REPORT. A net that the database lacks, as a
# new net in the layout before the change, is reported as absent.
source flow/config.tcl
source flow/libraries.tcl

read_db $::env(INPUT)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RUN)/parasitics/slow_1p08V_125C.spef
read_spef -corner fast $::env(RUN)/parasitics/fast_1p32V_m40C.spef
set block [ord::get_db_block]

set nets {}
proc eco_connect {inst pin net} {
    global nets block
    set iterm [[$block findInst $inst] findITerm $pin]
    foreach name [list $net [expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL" ? [[$iterm getNet] getName] : ""}]] {
        # the database escapes bus brackets in some names, a change file never does
        set name [string map {\\ {}} $name]
        if {$name ne "" && [lsearch -exact $nets $name] < 0} {
            lappend nets $name
        }
    }
}
source $::env(CHANGE)

set report [open $::env(REPORT) w]
puts $report [format "%-28s %9s %-44s %9s %-44s" net setup endpoint hold endpoint]
foreach name [lsort $nets] {
    set net [$block findNet $name]
    set driver {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {$driver eq ""} {
        puts $report [format "%-28s %9s" $name absent]
        continue
    }
    set row [list $name]
    foreach {corner delay} {slow max fast min} {
        set path [find_timing_paths -through [get_pins $driver] -corner $corner -path_delay $delay]
        if {$path eq ""} {
            lappend row - -
        } else {
            lappend row [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]
        }
    }
    puts $report [format "%-28s %9s %-44s %9s %-44s" {*}$row]
}
close $report
puts [exec cat $::env(REPORT)]
