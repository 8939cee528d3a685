# a routed layout with four spare modules broken: one without its xor2, one with a nand2 input
# left open, one whose first flop has its scan input on a tie-low net, out of its chain, and one
# whose gate has its enable tied low, which leaves its flops without a clock at sign-off

set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_xor2_0$} [$inst getName] -> module]} {
        lappend names $module
    }
}
set names [lsort -dictionary $names]
if {[llength $names] < 4} {
    error "[llength $names] spare modules, four needed"
}
lassign $names short open unchained closed

# the flow marks spare cells and tie nets do-not-touch
set xor [$block findInst ${short}_xor2_0]
$xor setDoNotTouch 0
foreach iterm [$xor getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}
odb::dbInst_destroy $xor
puts "planted: ${short}_xor2_0 removed"

set nand [$block findInst ${open}_nand2_0]
$nand setDoNotTouch 0
set pin [$nand findITerm A]
[$pin getNet] setDoNotTouch 0
$pin disconnect
puts "planted: ${open}_nand2_0/A open"

# the tie-low net of a module with the fewest loads, so that the fanout limit still holds
proc least_low {module} {
    set low {}
    foreach net [[ord::get_db_block] getNets] {
        if {[string match "${module}_low_*" [$net getName]]
                && ($low eq {} || [llength [$net getITerms]] < [llength [$low getITerms]])} {
            set low $net
        }
    }
    $low setDoNotTouch 0
    return $low
}

set low [least_low $unchained]
set scan_pin [[$block findInst ${unchained}_flop_0] findITerm SCD]
$scan_pin disconnect
$scan_pin connect $low
puts "planted: ${unchained}_flop_0/SCD on [$low getName]"

set low [least_low $closed]
set enable [[$block findInst ${closed}_gate_0] findITerm GATE]
[$enable getNet] setDoNotTouch 0
$enable disconnect
$enable connect $low
puts "planted: ${closed}_gate_0/GATE on [$low getName]"
