# a routed layout with three spare modules broken: one without its xor2, one with a nand2 input
# left open and one whose first flop has its scan input on a tie-low net, out of its chain

set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_xor2_0$} [$inst getName] -> module]} {
        lappend names $module
    }
}
set names [lsort -dictionary $names]
if {[llength $names] < 3} {
    error "[llength $names] spare modules, three needed"
}
lassign $names short open unchained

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

# the tie-low net with the fewest loads, so that the fanout limit still holds
set low {}
foreach net [$block getNets] {
    if {[string match "${unchained}_low_*" [$net getName]]
            && ($low eq {} || [llength [$net getITerms]] < [llength [$low getITerms]])} {
        set low $net
    }
}
set scan_pin [[$block findInst ${unchained}_flop_0] findITerm SCD]
$low setDoNotTouch 0
$scan_pin disconnect
$scan_pin connect $low
puts "planted: ${unchained}_flop_0/SCD on [$low getName]"
