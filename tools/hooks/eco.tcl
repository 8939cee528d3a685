# Options of the router's own for the ECO on a routed database, which the OpenROAD commands of
# flow/nonrev_eco.tcl leave out.

# The nets given are routed first and give way last. Without timing the router holds them to their
# guides' layers and keeps them apart from other wires. Bridges cure antennas without diodes, which
# the router places by pushing placed cells aside.
proc eco_detailed_route {report first_nets} {
    detailed_route -output_drc $report -first_nets $first_nets -no_timing -bridge_antennas
}

# setup repair that moves no cell
proc eco_repair_setup {margin args} {
    repair_timing -setup -setup_margin $margin -skip_cell_moves {*}$args
}

# spreads the unlocked cells alone, without swelling cells for routes
proc eco_spread {density} {
    global_placement -incremental -density $density -keep_resize_below_overflow 0 -skip_routability
}
