# a routed layout with its first macro taken out, which lowers the utilization by over 3 points

set block [ord::get_db_block]
set macro {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro $inst
        break
    }
}
if {$macro eq {}} {
    error "no macro to take out"
}
$macro setDoNotTouch 0
foreach iterm [$macro getITerms] {
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
    }
}
puts "removed the macro [$macro getName]"
odb::dbInst_destroy $macro
