Congo-FPE floorplan and power
=============================

The block is a rectangle 1.6 times as wide as it is tall. Its SRAMs stand in
three columns with their signal pins on the south edge of each macro, and the
logic of each unit sits in the channels that those pins face. The layout
scripts find every macro, channel and pin by query on the synthesized netlist,
so the outline, the macro places and the channel heights follow the RTL. The
figures below come from the run of the RTL with ``CC_LANES`` at 3 (11 macros)
and the flow constraints. They are recomputed at every run and are written to
``build/floorplan/floorplan.rpt``, ``build/grid/taps.rpt`` and
``build/ir/ir.rpt``.

Outline
-------

The core is sized for 54% utilization, counted as standard cells and macros
over the core less its part of the keep-out. The cell area is taken from
synthesis and grown by two allowances. Every flop is later swapped for its scan
twin, which adds its exact area difference (``sg13g2_dfrbpq_1`` to
``sg13g2_sdfrbpq_1`` adds 14.5 um2). The clock tree and timing repair are given
15% of the cells and scan flops together.

========================================  ==================
quantity                                  value
========================================  ==================
standard cells from synthesis             512,299 um2
scan flop growth (6,346 flops)            92,113 um2
allowance for tree and repair (15%)       90,662 um2
planned cells                             695,075 um2
macros (11)                               1,473,356 um2
keep-out inside the core                  57,259 um2
core                                      2561.28 x 1591.38 um
die                                       2581.44 x 1614.06 um
planned utilization                       54.0%
placed utilization, before the tree       53.3%
========================================  ==================

The core sits 10.08 um inside the die on the east and west and 11.34 um on
the north and south. The east and west margin is a multiple of the site width
and of the vertical track pitch (0.48 um), and the north and south margin a
multiple of the row height (3.78 um) and of the horizontal track pitch
(0.42 um), so the rows, the tracks and the cell pins all start on one grid.

Macros
------

Each column is listed from north to south. A macro placed ``MX`` has its pin
edge turned north. The banks of lanes 0 and 1 face each other across one
channel, and so do the two LSP tables and the two PW tables. Back-to-back
macros stand 20 um apart. A halo of 10 um around every macro is kept free of
rows. The banks of lanes that ``CC_LANES`` leaves out are dropped from the
west column.

======  ========  ==============================================  ======  ================
column  macro     instance                                        orient  location (um)
======  ========  ==============================================  ======  ================
west    cc_bank0  ``u_lane[0].u_cc_lane.u_bank.u_macro``          R0      108.96, 1092.42
west    cc_bank1  ``u_lane[1].u_cc_lane.u_bank.u_macro``          MX      108.96, 695.52
west    cc_bank2  ``u_lane[2].u_cc_lane.u_bank.u_macro``          R0      108.96, 480.06
west    actq_ram  ``u_act.u_actq_ram.u_macro``                    R0      108.96, 94.50
centre  sec_tab   ``u_walker.u_section.g_section.u_ram.u_macro``  R0      1011.84, 1432.62
centre  lsp_tab0  ``u_walker.u_lsp0.g_entry.u_ram.u_macro``       R0      1011.84, 1130.22
centre  lsp_tab1  ``u_walker.u_lsp1.g_entry.u_ram.u_macro``       MX      1011.84, 827.82
centre  pw_tab0   ``u_walker.u_pw0.g_entry.u_ram.u_macro``        R0      1011.84, 612.36
centre  pw_tab1   ``u_walker.u_pw1.g_entry.u_ram.u_macro``        MX      1011.84, 309.96
centre  evq_ram   ``u_seq.u_evq_ram.u_macro``                     R0      1061.28, 64.26
east    prot_tab  ``u_prot.u_table.u_macro``                      R0      1914.72, 1379.70
======  ========  ==============================================  ======  ================

The columns are 784.48 um wide (west and centre) and 596.48 um wide (east).
The width left over is shared by the gaps: a quarter at the west edge, three
tenths between the west and centre columns, three tenths between the centre and
east columns, and the rest at the east edge. The east macro is pushed to the
east edge of its column, the centre column's two-port macro is centred under
the others, and the west column is aligned to its west side.

The protection table stands at the top of the east column with its pins facing
south. The protection logic then shares the open rows below it with the
configuration unit, the MBIST controller and the TAP, and only the port
register paths of ``prot_*`` cross the macro.

Channels
--------

The height of each channel follows the logic that it holds. Each register is
given to a channel by the unit in its name. A cell that synthesis named (such
as ``_40255_``) follows the nearest named register through nets of at most 16
pins. The walker's logic is shared evenly by its three strips. A channel then
needs its logic area, with the 15% allowance, over its width at a fill of 0.55.
The width runs to the middle of the gaps beside the column. A channel is at
least 80 um tall, so that two facing pin edges have room for their pin access,
and at least 100 um where a supply tap stands above it on the north or south
edge (see Taps). When a column is short of height, every channel gives up the
same share of its room above its minimum. The height left over goes to one
channel of each column: above the west macros, which puts the west column's
back-to-back pair lower than the centre column's, to the south channel of the
centre column, and to the open rows of the east column.

==============  ============  ===========  ========
channel         logic (um2)   height (um)  fill
==============  ============  ===========  ========
west_top        0             317.5        0.00
lanes_01        105,115       202.8        0.55
lanes_23        71,189        137.3        0.55
actions         27,006        100.0        0.29
sections        25,285        100.0        0.28
section_strip   56,888        107.3        0.59
lsp_strip       56,888        107.3        0.59
pw_strip        56,888        107.3        0.59
events          16,617        80.0         0.23
east_top        0             100.0        0.00
control         279,198       1372.6       0.28
==============  ============  ===========  ========

The centre column is short by a few micrometres, so its strips run at a fill
of 0.59. The channels only set the macro places. Placement is not fenced,
because in trial runs fences for the lanes alone raised the share of the die
over routing capacity from 22% to 36%, and fences for every unit to 60%.

Keep-out
--------

The keep-out is the 250 x 250 um square at the southeast corner of the die. It
holds a placement blockage, a routing obstruction on every routing and cut
layer from Cont to TopVia2, and a fill obstruction on every routing layer. The
rows that crossed it are cut back to its west edge, so no filler can be placed
there. The grid generator trims every strap at its edge, and no pin is placed
on the parts of the south and east edges that border it.

Pins
----

=======  =========================================  ==================================
edge     ports                                      span
=======  =========================================  ==================================
west     ``cc_rx_*``                                height of the lane channels
west     ``act_*``                                  height of the actions channel
north    ``sec_fault*``                             width of the centre column
north    ``prot_*``                                 width of the east column
south    ``acf_*``                                  width of the west column
south    ``clk``, ``rst_n``                         middle of the edge, 4 tracks apart
south    ``scan_*``, ``test_mode``, ``jtag_*``      width of the centre column
south    ``cfg_*``                                  east column, to 20 um west of the keep-out
=======  =========================================  ==================================

North and south pins are on Metal2 and west pins on Metal3. No signal pin is on
the east edge. The supply pins are described under Taps.

Power grid
----------

==========  ===========  =========  ==============  ===========================================
layer       direction    width      pitch           use
==========  ===========  =========  ==============  ===========================================
Metal1      east-west    0.44 um    row             rails of the cell rows
Metal5      east-west    4.0 um     30.24 um        core straps, VDD and VSS 11.34 um apart
Metal5      east-west    4.0 um     15.12 um        within 120 um of the north and south edges
Metal5      east-west    3.0 um     38.0 um         over each SRAM, VDD and VSS 10 um apart
TopMetal1   north-south  18.0 um    100.0 um        VDD and VSS 24 um apart, to the die edge
==========  ===========  =========  ==============  ===========================================

The core straps on Metal5 lie over rails of their own net, centred on a rail
(VDD on odd row boundaries, VSS on even ones), so they join the rails without
covering a rail of the other net. The rails join the TopMetal1 straps through
via stacks of at most four cuts, and the Metal5 straps over them through via
arrays along the rail. Over each SRAM, Metal5 straps cross the macro's own
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on Metal4. The first pair stands
12 um from the macro's south edge and the pairs repeat every 38 um. This puts a
VDD and a VSS strap across the ``VDD!`` band along the pin edge (38.8 um, 47 um
in the two-port macros) and across the ``VDDARRAY!`` band of every macro, down
to the 18.9 um band of ``sec_tab`` (pair at 50 and 60 um). The floorplan check
confirms this for every macro in its placed orientation.

Current limits
~~~~~~~~~~~~~~

The block draws 150 mW at its peak workload, which is 125 mA in each rail at
1.2 V. Each grid segment and via array must stay under 70% of half the direct
current limit of the technology LEF.

==========  ====================  ==================
layer       LEF limit             budget (35%)
==========  ====================  ==================
TopMetal1   15 mA/um              5.25 mA/um
Metal2-5    2 mA/um               0.70 mA/um
Metal1      1 mA/um               0.35 mA/um
TopVia1     1.4 mA a cut          0.49 mA a cut
Via1-4      0.4 mA a cut          0.14 mA a cut
==========  ====================  ==================

With five taps on each net a tap carries about a fifth of the rail, 25 mA, and
more where the taps crowd. At 33 mA a TopMetal1 strap must be at least 6.3 um
wide. The straps are 18 um wide because the static drop sets their width (see
IR drop). Metal5 carries the current sideways from each tap strap to the other
TopMetal1 straps, and the straps nearest the tap carry the most. With one
Metal5 pair every 30.24 um, the strap beside a north tap carried 3.7 mA, which
is 0.92 mA/um on 4 um. Halving the strap pitch within 120 um of the north and
south edges brought the worst strap to 2.2 mA. The first run also showed that
over an SRAM the 3 um macro straps take the tap current when a macro stands
under a tap, which is why the channels under the taps are at least 100 um
tall.

The grid was analysed at 150 mW on the placed design (``make ir-estimate``),
with every cell's activity raised until the block drew that power and with the
taps as the only sources. ``scripts/grid_em.py`` divides the current of each
segment by its strap width and sums the current of each via array over its
cuts.

=================  ============  ============  ==========
element            worst (mA)    density       of budget
=================  ============  ============  ==========
TopMetal1 strap    33.0          1.84 mA/um    35%
Metal5 core strap  2.2           0.54 mA/um    77%
Metal5 SRAM strap  1.8           0.59 mA/um    85%
Metal4 SRAM pin    0.41          0.14 mA/um    21%
Metal1 rail        0.024         0.055 mA/um   16%
TopVia1 array      5.0           0.063 a cut   13%
Via1 to Via4       0.083         0.021 a cut   15%
=================  ============  ============  ==========

Metal density
~~~~~~~~~~~~~

In the worst 200 um window the supply takes 38% of TopMetal1 and 35% of
Metal5. Signal wires may add up to 32 points on TopMetal1 and 25 points on
Metal5 before the density limits of 70% and 60% are reached.

IR drop
~~~~~~~

The static drop must stay under 2% at 1.25 times the peak power, so under
1.6% at the peak power. At 150 mW the worst drop is 14.9 mV (1.24%) on VDD and
13.8 mV (1.15%) on VSS. In a trial run with four lanes and 14 um TopMetal1
straps the VDD drop was 1.80%.
These figures rest on estimated wires, the slow-corner Liberty and the SRAM
power of its Liberty, so they are estimates. Sign-off repeats the analysis on
the routed layout.

Taps
~~~~

VDD and VSS each enter at five TopMetal1 pins of 20 um at the ends of
TopMetal1 straps. Each pin is on the strap of its net nearest its planned
position.

=====  =====  =====================  ===================
net    edge   planned x (um)         pin x (um)
=====  =====  =====================  ===================
VDD    north  430.33 (1/6)           426.08 to 444.08
VDD    north  1290.72 (1/2)          1326.08 to 1344.08
VDD    north  2151.11 (5/6)          2126.08 to 2144.08
VDD    south  860.39 (1/3)           826.08 to 844.08
VDD    south  2251.44 (keep-out)     2226.08 to 2244.08
VSS    north  430.33 (1/6)           450.08 to 468.08
VSS    north  1290.72 (1/2)          1250.08 to 1268.08
VSS    north  2151.11 (5/6)          2150.08 to 2168.08
VSS    south  860.39 (1/3)           850.08 to 868.08
VSS    south  2251.44 (keep-out)     2250.08 to 2268.08
=====  =====  =====================  ===================

The planned position of the last south tap is 80 um west of the keep-out's
west edge at x = 2331.44 um.

Clock tree
----------

``clk`` enters at the middle of the south edge. The router builds the tree
with ``sg13g2_buf_16`` at the root and ``sg13g2_buf_4`` to ``sg13g2_buf_16``
below it, at most 8 sinks a buffer (the Liberty fanout limit) and a skew bound
of 0.15 ns. The nets from the root through the second buffer level get a
non-default rule of double width and double spacing on Metal2 to TopMetal1.

================  ====================  ==============
clock             latency (slow)        skew
================  ====================  ==============
clk               1.57 to 1.67 ns       95 ps
jtag_tck          0.78 ns               5 ps
================  ====================  ==============

The SRAM clock pins are left out of the tree while it is built. Each SRAM then
gets a buffer near its clock pins, fed from the tree net whose arrival leaves
the planned offset of 0.85 ns against the mean latency of the flops (window
0.75 to 1.0 ns). The choice is corrected over several rounds by the arrival
that each SRAM shows. At the slow corner every SRAM clock is between 0.83 and
0.96 ns ahead of the flops, whose mean latency is 1.64 ns. The SRAM input pins
meet hold by 0.24 ns or more at the fast corner and by 0.48 ns or more at the
slow corner, where their setup slack is 1.38 ns or more. These are figures on
estimated wires after the tree, written to ``build/cts/sram_clock.rpt``.

Scan
----

Every flop is swapped for its scan twin after the floorplan, pin for pin, with
its scan enable on ``scan_en``. After global placement the flops are stitched
into eight chains by place, along a serpentine over bands of 40 um. Chains 0 to
6 take the ``clk`` flops in seven even shares (897 or 898 flops each). Chain 7
takes the 64 ``jtag_tck`` flops, with the falling-edge flops at its head. No
chain ends on a synchronizer's first stage (a register named ``meta``). Each
chain starts at its ``scan_in`` pin and ends at the buffer that synthesis put
before its ``scan_out`` pin. Repair then builds a buffer tree on ``scan_en``.

Routing layers
--------------

Signals and clocks route on Metal2 to TopMetal1. No track is made on
TopMetal2, and no supply shape, pin or via of the block reaches it.

Checks
------

``make check-floorplan`` holds the placed design and the settings of
``flow/config.tcl`` to the floorplan. It fails if any group fails or the
script does not reach its end.

==========  ====================================================================
group       what is held
==========  ====================================================================
settings    utilization 0.54, aspect 1.6, keep-out 250 um, TopMetal1 as top
            layer, 8 chains with 7 on ``clk``
outline     aspect within 1%, placed utilization from 44% to 54.5%
keep-out    no cell, row, pin, supply shape or wire inside, an obstruction on
            every routing and cut layer, and a placement blockage
pins        each port on its edge and layer, ``clk`` and ``rst_n`` within 20 um
            of the middle, ``cfg_*`` west of the keep-out, five taps a net
macros      role, orientation, fixed status, grid, core, no overlap, rows
            facing the pin edge
bands       a VDD and a VSS Metal5 strap across each supply band of each SRAM
scan        chains traced from ``scan_in`` to ``scan_out`` through buffers,
            every scan flop in one chain, balance, clock edges, last stages,
            scan enable on every flop through a buffer tree
layers      nothing of the block on TopMetal2
==========  ====================================================================

``make check-floorplan-fails`` runs the same check on a floorplan with planted
faults (``tests/cases/floorplan_bad.tcl``) and passes only if the check fails
the settings, keep-out, pins, macros and scan groups.

The flow stops on an unconstrained endpoint (floorplan and global placement),
on a constraint that matches nothing (every stage that reads the SDC), on an
illegal macro place (floorplan) and on a supply shape that reaches no tap
(power grid and placement).

Status
------

Placement, the clock tree and the grid analysis above were run. Global routing
does not close at this outline. Its last run left 33% of the die over capacity
on vertical tracks, mostly over the back-to-back pairs of the west and centre
columns, where 4,503 nets cross a band that gives 1,075 vertical tracks. The
via arrays that join the rails to the Metal5 straps lay bars of Metal2 to Metal4
along the rail, which halves the vertical capacity of Metal2 and Metal4. With
arrays of four cuts the capacity doubled, but the rails under the straps then
hung on single vias and the drop rose to 77% of the supply. The finishing
stage (fill, hand-off views and the GDS merge) is not yet written.
