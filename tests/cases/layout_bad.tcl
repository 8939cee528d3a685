# a routed layout with a spare macro, a clock trunk net of each clock stripped of its rule, a clock
# gate on the trunk, a narrow piece on each clock's trunk and each clock's trunk crowded

# one more 512x64 bank, unplaced, which adds 3.7% of the core to the utilization
set block [ord::get_db_block]
set bank [[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
odb::dbInst_create $block $bank spare_bank

# the first level of the sram branch loses its double width and spacing
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match clock_delay_* [$inst getName]]} {
        set stripped [[$inst findITerm X] getNet]
        $stripped setNonDefaultRule NULL
        puts "stripped the rule of [$stripped getName]"
    }
}

# so does the net of the jtag_tck root buffer
foreach iterm [[[$block findBTerm jtag_tck] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set stripped [[[$iterm getInst] findITerm X] getNet]
        $stripped setNonDefaultRule NULL
        puts "stripped the rule of [$stripped getName]"
    }
}

# a clock gate on the root buffer's output, so that its own net joins the trunk at level 2
set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_slgcp_1] planted_gate]
[$gate findITerm CLK] connect [$block findNet clknet_0_clk]
[$gate findITerm GCLK] connect [odb::dbNet_create $block planted_gate_clk]

# 10 um pieces on Metal4 at the default width, of clk far from any pin and of jtag_tck from its
# port pin, which is longer than pin access
set metal4 [[[ord::get_db] getTech] findLayer Metal4]
set middle_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set middle_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set port_box [[lindex [[$block findBTerm jtag_tck] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
foreach {name x y} [list clk $middle_x $middle_y jtag_tck $port_x [$port_box yMax]] {
    set encoder [odb::dbWireEncoder]
    $encoder append [[$block findNet $name] getWire]
    $encoder newPath $metal4 ROUTED
    $encoder addPoint $x $y
    $encoder addPoint $x [expr {$y + 10000}]
    $encoder end
}

# a 1 um piece of another net 0.3 um beside the first wide piece of a trunk net that runs 2 um
proc crowd {trunk other} {
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$trunk getWire]
    set found 0
    while {[$iterator next $shape]} {
        if {![$shape isVia] && min([$shape getDX], [$shape getDY]) >= 400 && max([$shape getDX], [$shape getDY]) >= 2000} {
            set found 1
            break
        }
    }
    if {!$found} {
        return 0
    }
    set encoder [odb::dbWireEncoder]
    $encoder append [$other getWire]
    $encoder newPath [$shape getTechLayer] ROUTED
    if {[$shape getDX] > [$shape getDY]} {
        $encoder addPoint [expr {[$shape xMin] + 500}] [expr {[$shape yMax] + 400}]
        $encoder addPoint [expr {[$shape xMin] + 1500}] [expr {[$shape yMax] + 400}]
    } else {
        $encoder addPoint [expr {[$shape xMax] + 400}] [expr {[$shape yMin] + 500}]
        $encoder addPoint [expr {[$shape xMax] + 400}] [expr {[$shape yMin] + 1500}]
    }
    $encoder end
    puts "[$other getName] runs beside [$trunk getName] at [expr {[$shape xMin] / 1000.0}] [expr {[$shape yMin] / 1000.0}]"
    return 1
}

crowd [$block findNet clknet_0_clk] [$block findNet rst_n]

# jtag_tdi beside a level 2 net of the jtag_tck trunk
set crowded 0
foreach {clock level net} [clock_trunk_nets $block] {
    if {$clock eq "jtag_tck" && $level == 2 && [crowd $net [$block findNet jtag_tdi]]} {
        set crowded 1
        break
    }
}
if {!$crowded} {
    error "no level 2 net of the jtag_tck trunk has a wide piece of 2 um"
}
