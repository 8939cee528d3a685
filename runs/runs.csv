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
