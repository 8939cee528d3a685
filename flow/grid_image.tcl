source flow/config.tcl
source flow/libraries.tcl
source flow/clock_trunk.tcl
read_def $::env(DEF)
set block [ord::get_db_block]

# only the supply grid, the tap pins and the wires of both clock trunks are drawn
set trunk {}
foreach {clock level net} [clock_trunk_nets $block] {
    dict set trunk [$net getName] 1
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $trunk [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

save_image -width 1200 \
    -display_option {Nets/Signal true} -display_option {Nets/Clock true} \
    -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false} \
    -display_option {Instances/StdCells/* false} -display_option {Instances/Physical/* false} \
    -display_option {Layers/Metal1 false} -display_option {Layers/Via1 false} -display_option {Layers/Via2 false} \
    -display_option {Layers/Via3 false} -display_option {Layers/Via4 false} -display_option {Layers/TopVia1 false} \
    $::env(IMAGE)
