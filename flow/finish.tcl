source flow/config.tcl
source flow/libraries.tcl
set out $::env(STAGE_DIR)

read_db $::env(INPUT)
set block [ord::get_db_block]

# every cell placed and every net routed
check_placement -verbose
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "[llength $unrouted] nets without wires, such as [lrange $unrouted 0 4]"
}

# netlist of the routed design, fillers left out
write_verilog -remove_cells $fill_cells $out/$design.v
