# a metal change line applied to the database in memory: the pin leaves its net and joins the
# named net, which is made when the database has none
proc eco_connect {inst_name pin_name net_name} {
    set block [ord::get_db_block]

    # the database holds bus bits escaped, as u_prot.cfg_held_data\[36\]
    set inst_name [string map {\\[ \\[ \\] \\] [ \\[ ] \\]} $inst_name]
    set net_name [string map {\\[ \\[ \\] \\] [ \\[ ] \\]} $net_name]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco_connect: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco_connect: $inst_name has no pin $pin_name"
    }

    # the flow marks spare cells and tie nets do-not-touch
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
    }
    $net setDoNotTouch 0
    $iterm connect $net
    puts "connected: $inst_name/$pin_name from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
}
