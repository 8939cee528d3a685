# design and kit
set design congo_fpe
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_2P_512x32_c2_bm_bist
}
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
set timing_corner slow
set site CoreSite
set row_height 3.78
set site_width 0.48

# floorplan
set utilization 0.54
set aspect_ratio 1.6
# the tree and timing repair added 17.8% to the cells and scan flops of r61, and 19.1% with four lanes
# in r64
set repair_allowance 0.20
set core_margin {10.08 11.34}
# release 2.0's outline in um, which later layouts keep so that pins, taps and macros stay where the
# chip has them
set die_outline {2713.92 1697.22}
set keepout_size 250.0
set macro_halo 10.0
set channel_min 80.0
set edge_channel_min 100.0
set channel_fill 0.55
set column_gaps {west 0.25 west_centre 0.30 centre_east 0.30 east 0.15}

# macro roles by instance name and master
set macro_roles {
    cc_bank0 {^u_lane\[0\]\.}        RM_IHPSG13_1P_512x64_c2_bm_bist
    cc_bank1 {^u_lane\[1\]\.}        RM_IHPSG13_1P_512x64_c2_bm_bist
    cc_bank2 {^u_lane\[2\]\.}        RM_IHPSG13_1P_512x64_c2_bm_bist
    cc_bank3 {^u_lane\[3\]\.}        RM_IHPSG13_1P_512x64_c2_bm_bist
    sec_tab  {^u_walker\.}           RM_IHPSG13_1P_64x64_c2_bm_bist
    lsp_tab0 {^u_walker\.u_lsp0\.}   RM_IHPSG13_1P_512x64_c2_bm_bist
    lsp_tab1 {^u_walker\.u_lsp1\.}   RM_IHPSG13_1P_512x64_c2_bm_bist
    pw_tab0  {^u_walker\.u_pw0\.}    RM_IHPSG13_1P_512x64_c2_bm_bist
    pw_tab1  {^u_walker\.u_pw1\.}    RM_IHPSG13_1P_512x64_c2_bm_bist
    prot_tab {^u_prot\.}             RM_IHPSG13_1P_256x48_c2_bm_bist
    evq_ram  {^u_seq\.}              RM_IHPSG13_2P_512x32_c2_bm_bist
    actq_ram {^u_act\.}              RM_IHPSG13_2P_512x32_c2_bm_bist
}

# banks of lanes 2 and 3 are left out when CC_LANES is smaller
set lane_roles {cc_bank2 cc_bank3}

# columns from north to south, with MX turning a pin edge north
set columns {
    west {
        {channel west_top}
        {macro cc_bank0 R0}
        {channel lanes_01}
        {macro cc_bank1 MX}
        {gap}
        {macro cc_bank2 R0}
        {channel lanes_23}
        {macro cc_bank3 MX}
        {gap}
        {macro actq_ram R0}
        {channel actions}
    }
    centre {
        {channel sections}
        {macro sec_tab R0}
        {channel section_strip}
        {macro lsp_tab0 R0}
        {channel lsp_strip}
        {macro lsp_tab1 MX}
        {gap}
        {macro pw_tab0 R0}
        {channel pw_strip}
        {macro pw_tab1 MX}
        {gap}
        {macro evq_ram R0}
        {channel events}
    }
    east {
        {channel east_top}
        {macro prot_tab R0}
        {channel control}
    }
}

# spare height of each column: above the west macros, below the centre macros, and to the open
# rows of the east column
set spare_channel {west west_top centre events east control}

# logic groups by register name, the first match counting, and the channels they fill
set label_fanout 16
set logic_groups {
    lanes_01      {^u_lane\[[01]\]\.}
    lanes_23      {^u_lane\[[23]\]\.|^u_cc_rx\.}
    actions       {^u_act\.|^g_out_port\[[01]\]}
    sections      {^u_sec_mon\.|^sec_fault_q}
    walker        {^u_walker\.}
    events        {^u_seq\.}
    protection    {^u_prot\.|^g_out_port\[2\]}
    control       {.}
}
set group_channels {walker {section_strip lsp_strip pw_strip} protection control}

# pins by edge
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
# Every signal pin and the cells on each port's net stand where release 2.0's routed layout has
# them, as generated into this table.
set pin_table flow/pin_table.tsv
set pin_groups {
    {left   {slots lanes_01 lanes_23} {cc_rx_*}}
    {left   {slots actions}           {act_*}}
    {top    {column centre}           {sec_fault*}}
    {top    {column east}             {prot_*}}
    {bottom {column west}             {acf_*}}
    {bottom {column centre}           {scan_* test_mode jtag_*}}
    {bottom {keepout_west}            {cfg_*}}
}
set centre_pins {clk rst_n}

# power grid
set rail_width 0.44
set rail_via_columns 4
set metal5_width 2.6
set metal5_pitch 30.24
set metal5_offset 28.35
set metal5_net_distance 11.34
set metal5_edge_band 120.0
# The tap current leaves the edge band within one topmetal1 pitch of the tap's strap at the north
# edge. At the south edge the band is the only metal5 below the actions queue macro, and the south
# vdd tap fed that macro through the band's second pitch, so the band there is doubled further.
set tap_band_reach {north 100.0 south 200.0}
set topmetal1_width 18.0
set topmetal1_pitch 100.0
set topmetal1_net_distance 24.0
set macro_strap_width 3.0
set macro_strap_pitch 38.0
set macro_strap_offset 12.0
set macro_strap_net_distance 10.0
set tap_length 20.0
set tap_rail_free 100.0
set tap_macro_free 250.0
set peak_power 0.150
set supply_voltage 1.2
set ir_limit 1.6
set north_taps {0.1667 0.5 0.8333}
set south_taps {0.3333 keepout}
set south_tap_keepout_distance 80.0

# scan
set scan_chains 8
set scan_clock_chains 7
set scan_flops {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_band 40.0
set sync_first_stage {\.meta(\[[0-9]+\])?(\$|$)}

# spare modules of a base layout: every standard cell within reach of a module centre, measured
# Manhattan, from a diagonal lattice whose pitch leaves room for the module itself
set spare_reach 250.0
set spare_pitch 240.0
set spare_logic {
    inv   sg13g2_inv_2   2
    nand2 sg13g2_nand2_2 2
    nor2  sg13g2_nor2_2  2
    aoi21 sg13g2_a21oi_1 1
    oai21 sg13g2_o21ai_1 1
    mux2  sg13g2_mux2_1  1
    xor2  sg13g2_xor2_1  1
    buf   sg13g2_buf_4   1
}
set spare_flop sg13g2_sdfrbp_1
set spare_flops 2
set spare_gate sg13g2_slgcp_1
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_reset_driver u_rst_ctrl.u_bypass
set spare_sample 10.0

# placement
set place_density 0.5
set dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_* sg13g2_einvn_*
}
set max_fanout 8

# clock tree
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_max_skew 0.15
set clock_gate_masters {sg13g2_slgcp_* sg13g2_lgcp_*}
set clock_trunk_levels 2
set clock_trunk_ports {clk jtag_tck}
# SRAM lead window at 7.142 ns: the queue reads need 0.63 ns and the lsp_tab address path leaves
# room for 0.96 ns, with launch late and capture early on the unshared branches. The tree reaches
# 0.765 ns with no delay buffer, and a buffer on the clk port net would change release 2.0's port
# cells and wire, so the floor stays under that.
set sram_clock_offset_required 0.65
set sram_clock_offset_min 0.75
set sram_clock_offset_max 0.95
set sram_clock_buffer sg13g2_buf_8
set sram_clock_feeder sg13g2_buf_16
set clock_delay_buffer sg13g2_buf_8
set sram_clock_rounds 10
# Clearance between an sram branch buffer's input pin and a rail via stack's column, in um. At 0.98
# um the trunk reached a feeder at the rule's width (r119), and under the stack it did not (r131).
set sram_stack_clearance 1.0
# Clock buffers that share no rail piece, and how many rows one may move for it. Three drive-16
# clock buffers on one VSS rail piece took it to the EM limit at 114 mW (r113).
set rail_spread_masters {sg13g2_buf_16}
set rail_spread_rows 8
# Hold repair on the global routes may trade setup slack down to this margin. At 0 it turned two
# buffers on an SRAM address path into delay cells and left 0.065 ns after routing.
set setup_margin 0.3
# Hold is repaired where the wires are best known. After the tree, on placement estimates, only the
# ends that miss are repaired: from there to the extraction the flops' clock arrivals at the fast
# corner moved by -0.25 to -0.09 ns (r119), so a margin there pads ends that the routes change
# again. On the global routes the ends get a small margin, and the ECO rounds on the extraction,
# scaled as sign-off scales it, repair what is left: there a flop's hold read within 0.045 ns of
# sign-off's (r119). The constraints' own hold uncertainty, and its extra share at the SRAM clock
# pins, come on top of each margin.
set cts_hold_margin 0.0
set hold_margin 0.05
set eco_hold_margin 0.05
# Hold uncertainty at the SRAM clock pins before extraction, against the constraints' 0.2 ns on the
# extracted wires. On one routed database, global routes read an SRAM input's hold 0.12 ns worse
# than the extraction at the median, and 0.10 ns better at most (r119), so the stages before
# extraction take 0.1 ns off and the ECO rounds repair what is left.
set sram_hold_uncertainty_estimated 0.1

# parasitics: cut resistance in ohms, the technology LEF's figures
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# routing
set signal_layers {Metal2 TopMetal1}
# Clock nets stay below Metal5, where the supply straps left the router no room to keep the trunk
# rule and it tapered 20 um pieces to the default width.
set clock_layers {Metal2 Metal4}
set layer_adjustments {Metal2 0.4 Metal3 0.2}
set slew_margin 10
set cap_margin 10
set eco_slew_margin 10
set eco_cap_margin 10
set eco_setup_margin 0.3
set eco_rounds 3
# The ECO rounds time each corner on the extraction scaled as sign-off scales it, since at 7.142 ns
# the 12% more capacitance of sign-off's slow corner is no longer inside the setup margin.
set eco_cap_scales {slow 1.12 fast 0.88}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set track_pitch_x 0.48
set track_pitch_y 0.42

