# a floorplan with one fault planted in each of five check groups

# signal routing up to the chip's own layer
set signal_layers {Metal2 TopMetal2}

# a cell inside the keep-out
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setLocation [expr {[$die xMax] - 100000}] [expr {[$die yMin] + 100000}]
        break
    }
}

# a configuration pin on the east edge
place_pin -pin_name cfg_in_valid -layer Metal3 -location [list [expr {[$die xMax] / 1000.0}] 600] -force_to_die_boundary

# a lane bank turned with its pins away from its channel
foreach inst [$block getInsts] {
    if {[string match {u_lane\\\[0\\\]*} [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setPlacementStatus FIRM
    }
}

# a broken chain
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        [$inst findITerm SCD] disconnect
        break
    }
}
