# A metal-only change applied to a routed database's connections alone, written as a netlist for
# the equivalence check before any routing. Inputs: INPUT, CHANGE, NETLIST_OUT.
source flow/config.tcl
source flow/libraries.tcl

read_db $::env(INPUT)

proc eco_connect {inst pin net} {
    set block [ord::get_db_block]
    set instance [$block findInst $inst]
    if {$instance eq "NULL"} {
        error "no instance $inst"
    }
    set iterm [$instance findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $inst/$pin"
    }
    set target [$block findNet $net]
    if {$target eq "NULL"} {
        set target [odb::dbNet_create $block $net]
    }
    $instance setDoNotTouch 0
    $target setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $target
}
source $::env(CHANGE)
write_verilog $::env(NETLIST_OUT)
