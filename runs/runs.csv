run,record,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
r01,route-congestion.rst,global route (failed),1.468,0.000,-92.654,33% of the die over capacity,,2142545,flow before this work; setup and hold after the tree; hold fails on scan_en into jtag_tck flops
r02,route-congestion.rst,global route,,,,44637,,,grid with rail via bars under the Metal5 straps and scan chains stitched band by band
r03,route-congestion.rst,global route,,,,7612,,,point via stacks and Metal5 between the rails; scan chains in the old order
r04,route-congestion.rst,global route,,,,0,,,point via stacks and scan chains stitched band by band
r05,route-metal5-spacing.rst,detailed route,,,,0,3225,,Metal5 straps of 2.8 um too close to the TopVia1 pads of the rail stacks
r06,route-first-signoff.rst,detailed route,1.086,0.000,0.051,0,0,,first clean route; sign-off setup +0.714 ns and hold -0.011 ns (shift fast)
r07,route-sram-clock.rst,detailed route,-0.031,-0.031,0.119,0,0,2189278,sram buffers on tree nets with spare fanout; 6 of 11 srams short of the offset
r08,route-sram-clock.rst,detailed route,0.949,0.000,0.103,0,0,,feeders per third of the die tapped by choice; 3 of 11 srams short
r09,route-sram-clock.rst,detailed route,0.725,0.000,0.129,0,0,2184692,fixed sram branch and three delay buffers ahead of the register tree; sign-off read no wire on the new clock nets
r10,signoff-routed.rst,GDS,1.334,0.000,0.127,0,0,2175088,first sign-off of the whole design on its GDS; sign-off hold -0.015 ns at the SRAM BIST pins (fast); 92 DRC markers; two-port SRAM without its layout
r11,signoff-routed.rst,GDS,1.301,0.000,0.067,0,0,2175431,via resistance of the technology LEF in the flow; sign-off hold -0.031 ns (13 endpoints)
r12,signoff-routed.rst,GDS,1.193,0.000,0.088,0,0,2179680,hold into the SRAM pins repaired with 0.15 ns more margin; sign-off setup +0.897 ns and hold +0.115 ns
r13,signoff-routed.rst,GDS,1.193,0.000,0.088,0,0,2179680,two SRAM-grid TopVia1 arrays removed where they overlapped rail stacks; sign-off DRC and LVS clean
r14,signoff-routed.rst,GDS,0.326,0.000,0.077,0,0,2198452,rows short of the keep-out; clock nets on Metal2 to Metal4; no rail stacks within 100 um of a tap; MBIST peak as the power workload
r15,signoff-routed.rst,GDS after ECO,1.153,0.000,0.036,0,0,2191702,kit's SRAM Liberty in every stage; ECO stage added 3 buffers and rerouted 6 nets; figures from the ECO stage; hold with the 0.2 ns SRAM pin margin
r16,signoff-routed.rst,GDS after ECO,0.569,0.000,0.013,0,0,2192178,RTL with the client defect kept on configuration writes; ECO stage added 5 buffers and rerouted 10 nets; hold with the 0.2 ns SRAM pin margin
r20,route-clock-trunk.rst,GDS after ECO,0.569,0.000,0.013,0,0,2192178,ECO stage redraws narrowed clock trunk pieces at the rule's width (28 widened; 3 turns beside rail via stacks moved 0.275 to 0.300 um); layout check passes with 4.05 um narrow at pins; sign-off DRC 0 and LVS clean; sign-off setup +0.556 ns and hold +0.083 ns
r30,grid-sram-em.rst,GDS after ECO,0.952,0.000,0.025,0,0,,SRAM arrays within 250 um of a tap off the tap's strap; sec_tab strap 21.8% and pin 16.3%; a rail below sec_tab read 78.0% on an unbalanced solver node
r31,grid-sram-em.rst,GDS after ECO,0.952,0.000,0.025,0,0,,one SRAM array kept per macro on the tap strap; the strap beside it 98.6% (2.07 mA)
r32,grid-sram-em.rst,GDS after ECO,0.975,0.000,0.095,0,1,,sec_tab and prot_tab straps 5 um at 19 um; Metal4 pin under the tap 117.8% (2.32 mA); 81 of 153 Metal5 tracks closed over sec_tab; one Metal5 spacing violation
r33,grid-sram-em.rst,GDS after ECO,1.183,0.000,0.104,0,0,2193296,r30 plus rail stacks on those tap straps removed to 250 um; every layer but Metal1 at its EM budget at 150.4 mW or more; sign-off DRC clean; Metal1 94.5% from unbalanced solver nodes (pending)
r50,cts-clock-gates.rst,GDS after ECO,0.569,0.000,0.013,0,0,2192178,RTL before the gates (3 in cfg); trunk nets derived in one place with gates as levels and gate reports at each stage; same trunk and figures as r20
r51,cts-clock-gates.rst,ECO (failed),0.804,0.000,0.089,0,1,2185428,trial of the gated RTL before its merge (171 gates); route left a loose patch on TopMetal1 on a clock net into gates and 275 antenna nets; route figures
r52,cts-clock-gates.rst,GDS after ECO,1.410,0.000,0.083,0,0,2192590,as r51 with gates moved to their registers' centroid before the tree; skew 112 ps against 91 and 99 more tree buffers; not adopted
r53,cts-clock-gates.rst,ECO (failed),1.028,0.000,0.116,0,1,2195128,as r51 with leaf clusters of at most 100 um; latency 0.3 ns longer and 1821 tree buffers; loose patch remained
r54,cts-clock-gates.rst,GDS after ECO,1.077,0.000,0.065,0,0,2184646,as r51 with leaf clusters of at most 200 um; closed but three nets into gates still crossed SRAMs on Metal5 and TopMetal1; not adopted
r55,cts-clock-gates.rst,GDS after ECO,0.819,0.000,0.094,0,0,2188504,as r51 with the clock nets into gates held to the clock layers; route closed with no violation
r56,cts-clock-gates.rst,ECO (failed),1.016,0.000,0.092,0,2,2183510,merged gated RTL (27049 cells; die 2582.88 x 1614.06 um); ECO check stopped on two Metal5 minimum cut violations of rail cuts under evq_ram SRAM straps; route figures
r57,cts-clock-gates.rst,GDS after ECO,1.016,0.000,0.092,0,0,2183478,rail cut removed under SRAM arrays; layout check fails the trunk on two jogs (14.9 um at default width off pins)
r58,cts-clock-gates.rst,GDS after ECO,1.015,0.000,0.092,0,0,2183478,narrow trunk jogs drawn as one wide turn (one signal wire rerouted); layout check and gating report pass; sign-off setup +0.874 ns hold +0.104 ns; electrical fails 337 fF on rebuffer1891/X; DRC 0 and LVS clean
r59,cts-clock-gates.rst,GDS after ECO,1.001,0.000,0.092,0,0,2183565,ECO repairs on its read-back extraction (3 buffers 4 resized); sign-off slack clocks electrical routing antenna DRC LVS pass; setup +0.861 ns hold +0.104 ns skew 0.396 ns
r60,signoff-gated.rst,sign-off (failed),1.245,0.000,0.073,0,0,2187863,clean clone of 070123d; SIGNOFF FAIL on ir alone: supply points of the configuration still on the r16 outline's north taps; 29 checks passed; sign-off setup +1.190 ns hold +0.074 ns; MBIST 66.8 mW
r61,signoff-gated.rst,sign-off,1.245,0.000,0.073,0,0,2187863,clean clone of ae63e2b; layout of release 1.0; SIGNOFF PASS with 30 checks; own checks pass but supply EM at the 150 mW design point (Metal1 84.8 mW; Metal5 135.4 mW) and the hand-off EM group; IR 0.68% at 1.25 x peak
r62,signoff-gated.rst,release run (failed),1.245,0.000,0.073,0,0,2187863,signoff --release on r61 at ae63e2b; failed the record check alone against the r16 record that the commit held; 591 s
r63,signoff-gated.rst,release run,1.245,0.000,0.073,0,0,2187863,signoff --release on r61 with its record committed; SIGNOFF PASS with 31 checks; 500 s
r64,route-jtag-trunk.rst,GDS after ECO,1.060,0.000,0.113,0,0,2397220,four-lane RTL of 6023abc before this work; jtag_tck trunk not on the rule (1133 um at default width); layout check fails utilization at 54.6% and with the 2 um pin access bound 9.8 um of clk from its port; SRAM offset fast 0.222-0.415 ns
r65,route-jtag-trunk.rst,GDS after ECO,0.066,0.000,0.111,0,0,,jtag_tck trunk on the rule; 269.7 um of jtag_tck from its port pin left at the default width beside scan_in[4]; setup fell in the route stage where hold repair sized two buffers on a sec_tab address path into delay cells
r66,route-jtag-trunk.rst,GDS after ECO,0.065,0.000,0.111,0,0,2392597,trunk pieces widened in place of signal wires; both trunks on the rule with 2.94 um at pins; sign-off drc lvs slack clocks electrical routing pass with setup +0.047 ns hold +0.105 ns; SRAM offset slow 0.888-1.112 fast 0.298-0.411 ns
r67,grid-tap-bands.rst,GDS after ECO,,,,0,,,SRAM straps of the whole first macro under each tap off the tap's strap (20 arrays off 6 tap straps) and rail stacks freed to its far edge plus 100 um (210 stacks); Via4 at its EM budget at 431 mW and Metal5 at 141.6 mW by the magnitude method
r68,grid-tap-bands.rst,GDS after ECO,0.235,0.000,0.108,0,0,2382506,as r67 with rail stacks freed to the macro's far edge plus the halo or 100 um where no macro (138 stacks); Metal5 141.7 mW and Via1 to Via4 351 mW by the magnitude method; setup on a long weak net to an SRAM address pin; kept
r69,grid-tap-bands.rst,GDS after ECO,0.908,0.000,0.114,0,,,r64 with the edge band filled by a 2.6 um strap in every row within 100 um of each tap strap; Metal5 182.3 mW on the south band in the second pitch west of the south VDD tap (magnitude method)
r70,grid-tap-bands.rst,GDS after ECO,0.764,0.000,0.090,0,,,as r69 with a reach of 200 um; worst band strap 203.6 mW; Metal5 196.7 mW on an SRAM strap over pw_tab1; Via1 to Via4 597.4 mW (magnitude method)
r71,grid-tap-bands.rst,GDS after ECO,1.194,0.000,0.083,0,0,2394335,reach 100 um north and 200 um south (80 straps); Metal5 198.5 mW; worst band strap 201.5 mW (magnitude method); sign-off drc lvs grid ir pass with IR 0.456% and 0.416% at peak; ir-estimate at 150 mW fails on VSS at 2.10%
r72,route-eco-setup.rst,GDS after ECO,-0.571,,,0,,,r66 r68 and r71 on the outline for 20% repair growth (2713.92 x 1697.22 um) with hold repair held to 0.3 ns of setup; weak drivers on long sec_mon nets on both sides of sec_tab; route stage figure
r73,route-eco-setup.rst,GDS after ECO,-1.183,,,0,,,ECO stage repairs setup on the extracted wires in one round at 0.1 ns; net _08433_ rerouted across sec_tab at 0.159 pF
r74,route-eco-setup.rst,GDS after ECO,0.126,0.000,0.084,0,,,ECO round repeated while setup is short of 0.1 ns (+0.055 -0.022 +0.126 ns); sign-off setup +0.047 ns hold +0.077 ns; supply EM passes at 160.4 mW on net flows; same layout at 4 and 8 threads
r75,route-eco-setup.rst,GDS after ECO,0.342,0.000,0.084,0,0,2396672,ECO setup margin 0.3 ns (+0.055 +0.276 +0.342 ns); sign-off setup +0.234 ns hold +0.077 ns; configuration of the layout of record (4aee658)
r76,signoff-four-lanes.rst,sign-off,0.342,0.000,0.084,0,0,2396672,clean clone of 4aee658; layout of release 2.0 also built by r77; SIGNOFF PASS with 29 checks (lock not applicable); sign-off setup +0.234 ns hold +0.077 ns; MBIST 77.2 mW; IR 0.54% at 1.25 x peak; supply EM first at 160.4 mW; own checks pass but the hand-off check's IR group on percentages rounded to two decimals; 33 minutes
r77,signoff-four-lanes.rst,sign-off,0.342,0.000,0.084,0,0,2396672,clean clone of 5b2d4e6 with the corrected hand-off check; layout of record of release 2.0 (DEF identical to r76); SIGNOFF PASS with 29 checks; all 8 own checks pass; sign-off setup +0.234 ns hold +0.077 ns; MBIST 77.2 mW; IR 0.54% at 1.25 x peak; EM first at its limit on TopVia1 at 160.4 mW; 38 min
r78,signoff-four-lanes.rst,release run,0.342,0.000,0.084,0,0,2396672,signoff --release on r77 at edc363d with its record committed; SIGNOFF PASS with 30 checks; record check 19 of 19; the kit's extra DRC rules not run in the release run; 691 s
r79,handoff-signoff-parasitics.rst,hand-off,,,,,,,views of release 2.0 on a full sign-off run of its layout (SIGNOFF PASS with 31 checks; setup +0.234 ns hold +0.077 ns); SPEF and models on sign-off's parasitics with a 2 ps margin; 0 of 1338 model arcs optimistic against sign-off's timer (326 and 333 of 669 before); handoff check 16 of 16; check-handoff-fails 14 groups as planned
r80,eco-nonrev.rst,sign-off,0.326,0.000,0.081,0,0,2398685,nonrev ECO on the routed database of r77 with the draft RTL patch; 307 cells added 84 removed 0 resized 0 moved; 510 nets rerouted by the ECO; sign-off setup +0.217 ns hold +0.079 ns; frozen equiv slack electrical routing LVS pass; bench fails on the id version until the testbench patch; trial bench with version 2 passes 16 of 16
r81,eco-nonrev.rst,sign-off,0.326,0.000,0.081,0,0,2398685,make signoff-nonrev on c1bad24 with the reviewed RTL patch, the testbench patch and 14 planted mutants; same routed DEF as r80; sign-off setup +0.217 ns hold +0.079 ns; 307 cells added 84 removed 0 moved; 822 nets rerouted; faults 15 of 15; own checks 8 of 8 pass; gatesim of the resynthesized netlist fails from two random starts on the bench power-up wait (2000 cycles against an MBIST run of 5650); record not yet written
r82,eco-nonrev.rst,sign-off,0.342,0.000,0.084,0,0,2396672,release 2.0 in one make signoff --record from a clean clone of c8660d6; SIGNOFF PASS with 30 checks; r77's figures (setup +0.234 ns hold +0.077 ns; 77.16 mW); own checks 8 of 8
r83,eco-nonrev.rst,sign-off,0.326,0.000,0.081,0,0,2398685,release 2.1 ECO in the same make signoff; SIGNOFF PASS with 31 checks (frozen; goals 9 of 9; faults 15 of 15); setup +0.217 ns hold +0.079 ns; 307 cells added 84 removed 0 moved; 822 nets rerouted; 77.18 mW; own checks 8 of 8 including the hand-off and the abstract against release 2.0's
r84,eco-nonrev.rst,release run,0.326,0.000,0.081,0,0,2398685,signoff --release on the result of r83 at 4dfb530 with its record committed; SIGNOFF PASS with 32 checks
r85,v3-spares.rst,sign-off (trial),1.461,0.000,0.095,0,,2389438,release 3.0 trial with 4 spare modules to GDS; sign-off --only constrained equiv rtl: equiv and rtl pass; constrained fails 8 endpoints in each mode (the scan inputs after the 8 spare flops; the timer holds the spare gate output at 0); scan shift passes through 8 chains
r86,v3-spares.rst,sign-off without drc,1.088,0.000,0.086,0,,2413815,release 3.0 first whole layout with 68 spare modules; setup +0.597 ns hold +0.106 ns at sign-off; electrical fails port_buffers on rst_n (a repair buffer left the synchronizer's second stage on the pin); constrained fails 92 endpoints as in r85
r87,v3-spares.rst,sign-off,0.924,0.000,0.088,0,0,2419376,release 3.0 after moving stray port loads behind the port buffer; every check passes but constrained (open; tool) and record (not asked); setup +0.729 ns hold +0.101 ns; drc clean; CI then failed the floorplan check on a spare reset buffer in the keep-out at global placement
r88,v3-spares.rst,sign-off,0.342,0.000,0.084,0,0,2396672,release 2.0 from the copy with eco/ reversed in one make signoff --record of a clean clone of 1a1f0eb; routed DEF equal to r82's; SIGNOFF PASS with 30 checks; setup +0.234 ns hold +0.077 ns; 77.16 mW; own checks 8 of 8
r89,v3-spares.rst,sign-off,0.326,0.000,0.081,0,0,2398685,release 2.1 ECO from the sources of record in the same make signoff; routed DEF equal to r83's; SIGNOFF PASS with 31 checks; setup +0.217 ns hold +0.079 ns; 307 added 84 removed 0 moved 822 rerouted; own checks 8 of 8
r90,v3-spares.rst,sign-off,1.118,0.000,0.092,0,0,2410852,release 3.0 in the same make signoff; 68 modules 1292 spare cells; SIGNOFF OPEN with 29 checks passed (constrained open; tool); setup +0.986 ns hold +0.106 ns; 77.68 mW; IR 0.56% at 1.25x; own checks 11 of 12 (run again after a Makefile fix left them without a layout); handoff fails the abstract comparison on 353 moved pins
r91,v3-spares.rst,release run,1.118,0.000,0.092,0,0,2410852,signoff --release on the result of r90 at 5a706e8; SIGNOFF FAIL with 30 passed; constrained fails on the 92 scan inputs after spare flops (pending tool item; the release bars count no pending item)
r92,v3-signoff.rst,GDS (trial),1.676,0.000,0.084,0,0,2410861,release 3.0 with the spare gates' enable tied high and pins port cells and port wires from release 2.0's pin table (d63cb75); early sign-off run: constrained 33 of 33 and sdc 39 of 39; routed: pin table equal in 393 pins 360 cells 3220 wire paths; abstract comparison with release 2.0 passes; walker to sec_tab +2.166 ns after the tree and +1.940 ns routed on the router's extraction
r93,v3-signoff.rst,early sign-off,,,,,,,placed design of fd27ca6 (release 2.0's pins with the enable tied low) built again: chains 0 and 2 start at spare_00_flop_0 and spare_20_flop_0 behind tie-low gates; sdc fails the input delays of scan_in[0] and scan_in[2] alone
r94,v3-signoff.rst,sign-off (part),1.118,0.000,0.092,0,0,2410852,r90's layout built again from 9048d0e; signoff --only constrained gives r90's 94530 timed endpoints and 92 unconstrained scan inputs; --only power gives r90's 77.679 mW; read by make timed-endpoints and make power-groups
r95,v3-signoff.rst,sign-off,0.342,0.000,0.084,0,0,2396672,release 2.0 in one make signoff --record of a clean clone of 330df5a; routed DEF and netlist equal to r88's; SIGNOFF PASS with 30 checks; setup +0.234 ns hold +0.077 ns; 77.16 mW; own checks 8 of 8
r96,v3-signoff.rst,sign-off,0.326,0.000,0.081,0,0,2398685,release 2.1 ECO in the same make signoff; SIGNOFF PASS with 31 checks; setup +0.217 ns hold +0.079 ns; 77.18 mW; own checks 8 of 8
r97,v3-signoff.rst,sign-off,1.676,0.000,0.084,0,0,2410861,release 3.0 in the same make signoff; routed DEF equal to r92's; SIGNOFF PASS with 30 checks; setup +1.544 ns hold +0.072 ns; 78.95 mW; IR 0.56% at 1.25x; first EM limit 157.3 mW; 95986 timed endpoints; abstract comparison with release 2.0 passes; own checks 13 of 13
r98,v3-signoff.rst,release run,1.676,0.000,0.084,0,0,2410861,signoff --release on the result of r97 at a2858e3 with its record committed; SIGNOFF PASS with 31 checks; faults 15 of 15; record 19 of 19
r99,v3-signoff.rst,sign-off,1.676,0.000,0.084,0,0,2410861,one make signoff of a clean clone of 4e2919e (without --record): releases 2.0 2.1 and 3.0 SIGNOFF PASS with 31 32 and 31 checks (record among them); routed DEFs of all three equal to r95 r96 and r97; figures equal; own checks 8 8 and 13 run with none failed
r100,v31-metal.rst,sign-off (trial),1.539,0.000,0.072,0,0,2410861,release 3.1 (first form: inverter and aoi21 for the id term) in the working checkout; 24 nets rerouted 0 cells touched; SIGNOFF FAIL with 30 passed: parasitics partial on _15092_ _15828_ net2697 (branches joined through patches alone) and no record row; setup and slack figures on those partial parasitics; DRC LVS faults 17 of 17 passed
r101,v31-metal.rst,sign-off (trial),1.406,0.000,0.072,0,0,2410861,make signoff of a clean clone of 05a3a61 with four releases side by side: out of memory stopped release 2.1; releases 2.0 and 3.0 stopped by hand; release 3.1 with the branches joined passed 30 checks (DRC and LVS among them) and failed the setup goal (+1.406 ns against +1.420 ns) into second_data[8] through the inverter and aoi21
r102,v31-metal.rst,sign-off (partial),1.313,0.000,0.072,0,0,2410861,release 3.1 with a mux2 for the id term; parasitics slack electrical frozen routing antenna passed and goals failed on setup (+1.313 ns against +1.420 ns; the mux2_1 took 0.52 ns at a 0.42 ns input slew)
r103,v31-metal.rst,sign-off (partial),1.542,0.000,0.072,0,0,2410861,release 3.1 with an inverter and nor2_2 for the id term and the term on the write_command mux; parasitics slack electrical frozen routing antenna passed; 24 nets rerouted; setup +1.542 ns (second_data[15] as on release 3.0; second_data[8] +1.554 ns)
r104,v31-metal.rst,sign-off,0.342,0.000,0.084,0,0,2396672,release 2.0 in one make signoff --record of a clean clone of 84e4f43 with an empty build folder; routed DEF equal to r95's; SIGNOFF PASS with 30 checks; setup +0.234 ns hold +0.077 ns; 77.16 mW; own checks 8 of 8
r105,v31-metal.rst,sign-off,0.326,0.000,0.081,0,0,2398685,release 2.1 ECO in the same make signoff; routed DEF equal to r96's; SIGNOFF PASS with 31 checks; setup +0.217 ns hold +0.079 ns; 77.18 mW; own checks 8 of 8
r106,v31-metal.rst,sign-off,1.676,0.000,0.084,0,0,2410861,release 3.0 in the same make signoff; routed DEF equal to r97's; SIGNOFF PASS with 30 checks; setup +1.544 ns hold +0.072 ns; 78.95 mW; own checks 13 of 13
r107,v31-metal.rst,sign-off,1.542,0.000,0.072,0,0,2410861,release 3.1 in the same make signoff (sign-off figures: no router timing runs in the metal stage); 0 cells added removed resized or moved; 24 nets rerouted; SIGNOFF PASS with 31 checks (frozen and goals among them); setup +1.542 ns hold +0.072 ns; 78.95 mW; IR 0.45% at peak; first EM limit 157.3 mW; masks changed Metal2-4 and Via1-3; own checks 16 of 16
r108,v31-metal.rst,release run,1.542,0.000,0.072,0,0,2410861,signoff --release on the result of r107 at e51f1de with its record committed; SIGNOFF PASS with 32 checks; faults 17 of 17; record 19 of 19
r109,v40-grade.rst,GDS,,,,,,,releases 2.0 2.1 3.0 and 3.1 rebuilt from the folded sources (b5ac44a's tree); each routed DEF byte for byte that of r104 to r107; release 4.0's netlist byte for byte release 3.1's of r107
r110,v40-grade.rst,sign-off (part),0.302,0.000,0.022,0,0,2424375,release 4.0 first layout at 7.142 ns (router's figures after the ECO stage); signoff --only slack electrical clocks: setup -0.007 ns at u_sec_mon.event_section[2] in func capture and mbist; hold +0.097 ns; electrical and clocks passed
r111,v40-grade.rst,sign-off (part),0.318,0.000,-0.023,0,0,2428116,ECO rounds on the extraction scaled as sign-off scales it (router's figures on the scaled extraction); signoff --only slack electrical clocks: all passed; setup +0.342 ns hold +0.094 ns
r112,v40-grade.rst,sign-off,0.318,0.000,-0.023,0,0,2428116,release 4.0 with the specification's lead window (make signoff-v40 --record in the working checkout); SIGNOFF PASS with 30 checks; setup +0.342 ns hold +0.094 ns; 92.72 mW; IR 0.55% at peak; own checks 10 of 14 (em-check layout-check handoff pin-table failed)
r113,v40-grade.rst,sign-off (part),0.279,0.000,-0.053,0,0,2429484,lead floor 0.75 ns (no delay buffer on the clk port net) in a clean clone; signoff --only slack electrical clocks power ir passed; setup +0.195 ns hold +0.094 ns; 92.73 mW; pin table and abstract equal to the table and to release 3.0's; em-check fails (114.1 mW)
r114,v40-grade.rst,sign-off (part),0.299,0.000,-0.040,0,0,2425839,rail spread of the clock tree stage in a trial clone; signoff --only slack electrical clocks power ir passed; setup +0.215 ns hold +0.100 ns; 92.73 mW; em-check passed (limit at 159.1 mW); layout-check passed (54.47%)
r115,v40-grade.rst,sign-off,0.299,0.000,-0.040,0,0,2425839,make signoff --record from a clean clone of 209bba4 outside the folder of the locked files (lock N/A); releases 2.0 to 3.1 byte-equal to r104-r107 and SIGNOFF PASS; release 4.0 SIGNOFF PASS with 29 checks; setup +0.215 ns hold +0.100 ns; 92.73 mW; every own check of the five releases passed; 111 min
r116,v40-grade.rst,sign-off,0.299,0.000,-0.040,0,0,2425839,make signoff --record from a clean clone of 1344869 beside the locked files (run of record); DEFs of 2.0-3.1 byte-equal to r104-r107 and release 4.0's to r114; all five SIGNOFF PASS with every own check passed; release 4.0: 30 checks; setup +0.215 ns hold +0.100 ns; 92.73 mW
r117,v40-grade.rst,release,0.299,0.000,-0.040,0,0,2425839,signoff --release on r116's result: SIGNOFF PASS with 31 checks; record 19 of 19; faults 17 of 17
r118,v41-mends.rst,finish,,,,0,,,the flow without its release switches (outline as a setting and the grade settings alone) on release 4.0's sources: synthesis and the routed DEF byte-equal to release 4.0's rebuilt at d6073a6 (r116's recipe); GDS equal record for record but the library and cell date stamps
r119,v41-mends.rst,sign-off,0.075,0.000,0.075,0,0,2446403,release 4.1 (the mended checkout) in the working tree: both grades SIGNOFF FAIL on the record check alone (figures of the earlier layouts); 140 MHz setup +0.075 ns hold +0.075 ns 93.39 mW; 115 MHz setup +1.628 ns 79.28 mW; own checks 14 of 15 at each grade; layout-check fails utilization 54.9%
r120,v41-mends.rst,sign-off,0.075,0.000,0.075,0,0,2446403,make signoff --record from a clean clone of 9be8a46 beside the locked files (run of record); routed DEF byte-equal to r119; congo_fpe_140 and congo_fpe SIGNOFF PASS with 30 checks each; 140 MHz setup +0.075 ns hold +0.075 ns 93.39 mW; 115 MHz setup +1.628 ns 79.28 mW; own checks 14 of 15 at each grade; layout-check fails utilization 54.9%; 88 min
r121,v41-mends.rst,release,0.075,0.000,0.075,0,0,2446403,signoff --release of congo_fpe_140 on r120's result: SIGNOFF PASS with 31 checks; record 19 of 19; faults 19 of 19
r122,v41-mends.rst,release,1.628,0.000,0.075,0,0,2446403,signoff --release of congo_fpe on r120's result: SIGNOFF PASS with 31 checks; record 19 of 19; faults 19 of 19
r123,v41-layout.rst,eco,,,,,0,2448769,synthesis with release 4.0's operator record (28446 cells) and hold repair as before: 54.98% placed; 4354 hold cells 51680 um2; ECO round 1 added 730 cells
r124,v41-layout.rst,eco,,,,,0,2434976,hold plan alone on release 4.1's own synthesis (no margin after the tree; 0.05 ns on the global routes; hold repair to 0.05 ns in the ECO rounds): 54.67%; 3446 hold cells 41633 um2
r125,v41-layout.rst,eco,,,,,0,2427465,operator record and hold plan: 54.51%; 3166 hold cells 38044 um2
r126,v41-layout.rst,eco,,,,,0,2440381,r125 with 0.1 ns of hold uncertainty at the SRAM clock pins before extraction: 54.80%; 3208 hold cells 37984 um2; ECO rounds added 948 56 and 502 cells
r127,v41-layout.rst,slack,-0.061,,0.103,,,2427465,signoff --only slack electrical on r125 at 140 MHz: setup -0.061 ns on sec_fault[33] into u_sec_mon.sampled[33]
r128,v41-layout.rst,eco,,,,,0,2412715,r126 with the shift ports' delay kept at or above 0: 54.18%; 2740 hold cells 28464 um2
r129,v41-layout.rst,eco,,,,,0,2419732,r125 with the shift ports' delay mended and without the SRAM rule of r126: 54.33%; 2882 hold cells 30607 um2
r130,v41-layout.rst,slack,0.179,0.000,0.097,,,2412715,signoff --only slack electrical on r128 at 140 MHz: PASS
r131,v41-layout.rst,sign-off,0.179,0.000,0.097,,0,2412715,make signoff --record from a clean clone of e2e0fd6 beside the locked files; routed DEF byte-equal to r128; congo_fpe_140 and congo_fpe SIGNOFF PASS with 30 checks each; 140 MHz setup +0.179 ns hold +0.097 ns 93.36 mW; 115 MHz setup +1.732 ns 79.25 mW; own checks 14 of 15 at each grade; layout-check passes utilization 54.2% and fails the clock trunk (4.18 um of sram_clock_feeder_net narrow over sram_clock_feeder_2); 105 min
r132,v41-layout.rst,finish,,,,,0,2421938,SRAM branch buffers' input pins kept 1 um clear of the rail via stacks: three buffers moved; layout check passes both groups; 54.4% placed; 2806 hold cells 29410 um2
r133,v41-layout.rst,slack,0.155,0.000,0.097,,,2421938,signoff --only slack electrical on r132 at 140 MHz: PASS
r134,v41-layout.rst,sign-off,0.155,0.000,0.097,,0,2421938,make signoff --record from a clean clone of 58debf1 beside the locked files (run of record); routed DEF byte-equal to r132; congo_fpe_140 and congo_fpe SIGNOFF PASS with 30 checks each; 140 MHz setup +0.155 ns hold +0.097 ns 93.45 mW; 115 MHz setup +1.708 ns 79.33 mW; own checks 15 of 15 at each grade; layout-check utilization 54.4% with the spare cells; 101 min
r135,v41-layout.rst,release,0.155,0.000,0.097,,0,2421938,signoff --release of congo_fpe_140 on r134's result: SIGNOFF PASS with 31 checks; record 19 of 19; faults 19 of 19
r136,v41-layout.rst,release,1.708,0.000,0.097,,0,2421938,signoff --release of congo_fpe on r134's result: SIGNOFF PASS with 31 checks; record 19 of 19; faults 19 of 19
