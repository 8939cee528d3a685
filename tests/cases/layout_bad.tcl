# a routed layout with a spare macro, a clock trunk net stripped of its rule, a clock gate on the
# trunk and a trunk crowded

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

# a clock gate on the root buffer's output, so that its own net joins the trunk at level 2
set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_slgcp_1] planted_gate]
[$gate findITerm CLK] connect [$block findNet clknet_0_clk]
[$gate findITerm GCLK] connect [odb::dbNet_create $block planted_gate_clk]

# a 10 um piece of clk on Metal4 at the default width, far from any pin
set metal4 [[[ord::get_db] getTech] findLayer Metal4]
set middle_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set middle_y [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [[$block findNet clk] getWire]
$encoder newPath $metal4 ROUTED
$encoder addPoint $middle_x $middle_y
$encoder addPoint $middle_x [expr {$middle_y + 10000}]
$encoder end

# a 1 um piece of rst_n 0.3 um beside a wide piece of the root buffer's output net
set trunk [$block findNet clknet_0_clk]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
$iterator begin [$trunk getWire]
while {[$iterator next $shape]} {
    if {![$shape isVia] && min([$shape getDX], [$shape getDY]) >= 400 && max([$shape getDX], [$shape getDY]) >= 2000} {
        break
    }
}
set encoder [odb::dbWireEncoder]
$encoder append [[$block findNet rst_n] getWire]
$encoder newPath [$shape getTechLayer] ROUTED
if {[$shape getDX] > [$shape getDY]} {
    $encoder addPoint [expr {[$shape xMin] + 500}] [expr {[$shape yMax] + 400}]
    $encoder addPoint [expr {[$shape xMin] + 1500}] [expr {[$shape yMax] + 400}]
} else {
    $encoder addPoint [expr {[$shape xMax] + 400}] [expr {[$shape yMin] + 500}]
    $encoder addPoint [expr {[$shape xMax] + 400}] [expr {[$shape yMin] + 1500}]
}
$encoder end
puts "rst_n runs beside clknet_0_clk at [expr {[$shape xMin] / 1000.0}] [expr {[$shape yMin] / 1000.0}]"
