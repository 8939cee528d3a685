# Options of the router's own for the metal-only ECO, which routes the changed nets of a scratch
# design where every other net is held.

# Without timing the router needs no parasitics, and bridges cure antennas without diodes, which
# would be new cells. The layers bound the branches and the vias up to them.
proc metal_detailed_route {report nets bottom top} {
    detailed_route -output_drc $report -first_nets $nets -no_timing -bridge_antennas \
        -bottom_routing_layer $bottom -top_routing_layer $top
}
