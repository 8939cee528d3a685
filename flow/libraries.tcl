read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
    set lef $platform_dir/lef/$master.lef
    if {![file exists $lef]} {
        set lef $kit_dir/sg13g2_sram/lef/$master.lef
    }
    read_lef $lef
}

set clock_tree_options {}
if {[info exists ::env(ROUTER_HOOK)]} {
    source $::env(ROUTER_HOOK)
}

define_corners {*}[dict keys $corners]
dict for {corner name} $corners {
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$name.lib
    # The kit's own SRAM views, since the platform's copies give the output capacitance limit
    # in farads (6.4e-14) where the library's unit is the picofarad.
    foreach master $macro_masters {
        read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${master}_[dict get $macro_corners $corner].lib
    }
}
