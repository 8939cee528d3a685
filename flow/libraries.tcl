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
    foreach master $macro_masters {
        set lib $platform_dir/lib/${master}_[dict get $macro_corners $corner].lib
        if {![file exists $lib]} {
            set lib $kit_dir/sg13g2_sram/lib/${master}_[dict get $macro_corners $corner].lib
        }
        read_liberty -corner $corner $lib
    }
}
