Congo-FPE floorplan and power
=============================

The block is a rectangle 1.6 times as wide as it is tall. Its SRAMs stand in
three columns with their signal pins on the south edge of each macro, and the
logic of each unit sits in the channels that those pins face. The layout
scripts find every macro, channel and pin by query on the synthesized netlist,
so the outline, the macro places and the channel heights follow the RTL. The
figures below come from run r16, the layout recorded in *Sign-off of the routed
design*, made from the RTL with ``CC_LANES`` at 3 (11 macros) and the flow
constraints. The floorplan and tap figures are recomputed at every run and are
written to ``build/floorplan/floorplan.rpt`` and ``build/grid/taps.rpt``. The
supply current, density and power figures come from the database of record,
which the ECO stage writes after routing, as Power grid describes. The power
grid figures come from run r33 (*Supply EM over the SRAMs*), which changed
only the grid stage of r16.

Outline
-------

The core is sized for 54% utilization, counted as standard cells and macros
over the core less its part of the keep-out. The cell area is taken from
synthesis and grown by two allowances. Every flop is later swapped for its scan
twin, which adds its exact area difference (``sg13g2_dfrbpq_1`` to
``sg13g2_sdfrbpq_1`` adds 14.5 um2). The clock tree and timing repair are given
15% of the cells and scan flops together. The core is then rounded up to whole
rows and sites, which brings the planned utilization just under 54%.

========================================  ==================
quantity                                  value
========================================  ==================
standard cells from synthesis             538,385 um2
scan flop growth (6,602 flops)            95,829 um2
allowance for tree and repair (15%)       95,132 um2
planned cells                             729,347 um2
macros (11)                               1,473,356 um2
keep-out inside the core                  57,259 um2
core                                      2580.96 x 1606.50 um
die                                       2601.12 x 1629.18 um
planned utilization                       53.9%
placed utilization, before the tree       not measured
placed utilization, after the ECO stage   53.6%
========================================  ==================

The placed figures count the cells of the database without fillers, measured
by the floorplan check on the placed design and by the layout check on the
database of record. The floorplan check was not run on r16. The database of
record holds 718,822 um2 of standard cells, 1.4% under the plan. Sign-off
counts cells and macros over the whole core, keep-out included, and reads
52.87%.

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
macros are given two halos (20 um) between them, which comes to 24.1 to
25.9 um once both are placed on the row grid. A halo of 10 um around every
macro is kept free of rows. The banks of lanes that ``CC_LANES`` leaves out are dropped
from the west column.

======  ========  ==============================================  ======  ================
column  macro     instance                                        orient  location (um)
======  ========  ==============================================  ======  ================
west    cc_bank0  ``u_lane[0].u_cc_lane.u_bank.u_macro``          R0      113.76, 1084.86
west    cc_bank1  ``u_lane[1].u_cc_lane.u_bank.u_macro``          MX      113.76, 687.96
west    cc_bank2  ``u_lane[2].u_cc_lane.u_bank.u_macro``          R0      113.76, 472.50
west    actq_ram  ``u_act.u_actq_ram.u_macro``                    R0      113.76, 90.72
centre  sec_tab   ``u_walker.u_section.g_section.u_ram.u_macro``  R0      1022.88, 1447.74
centre  lsp_tab0  ``u_walker.u_lsp0.g_entry.u_ram.u_macro``       R0      1022.88, 1141.56
centre  lsp_tab1  ``u_walker.u_lsp1.g_entry.u_ram.u_macro``       MX      1022.88, 835.38
centre  pw_tab0   ``u_walker.u_pw0.g_entry.u_ram.u_macro``        R0      1022.88, 619.92
centre  pw_tab1   ``u_walker.u_pw1.g_entry.u_ram.u_macro``        MX      1022.88, 313.74
centre  evq_ram   ``u_seq.u_evq_ram.u_macro``                     R0      1072.32, 68.04
east    prot_tab  ``u_prot.u_table.u_macro``                      R0      1932.00, 1394.82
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
west_top        0             336.9        0.00
lanes_01        104,950       200.8        0.55
lanes_23        70,580        135.0        0.55
actions         26,937        100.0        0.28
sections        25,562        100.0        0.28
section_strip   57,375        112.3        0.56
lsp_strip       57,375        112.3        0.56
pw_strip        57,375        112.3        0.56
events          16,584        80.0         0.23
east_top        0             100.0        0.00
control         312,608       1387.7       0.31
==============  ============  ===========  ========

The logic column gives each channel's logic with the 15% allowance. The centre
column is short by a few micrometres, so its strips run at a fill of 0.56 and
its south channel keeps its minimum. The channels only set the macro places.
Placement is not fenced, and the layout routes without fences.

Keep-out
--------

The keep-out is the 250 x 250 um square at the southeast corner of the die. It
holds a placement blockage, a routing obstruction on every routing and cut
layer from Cont to TopVia2, and a fill obstruction on every routing layer. The
rows that crossed it end one site (0.48 um) short of its west edge. A row cut
back to the edge itself let the fillers at its end put NWell 0.16 um into the
keep-out, because the NWell of a cell reaches past its outline. The grid
generator trims every strap at its edge, and no pin is placed on the parts of
the south and east edges that border it.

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
Metal5      east-west    2.6 um     30.24 um        core straps, VDD and VSS 11.34 um apart
Metal5      east-west    2.6 um     15.12 um        within 120 um of the north and south edges
Metal5      east-west    3.0 um     38.0 um         over each SRAM, VDD and VSS 10 um apart
TopMetal1   north-south  18.0 um    100.0 um        VDD and VSS 24 um apart, to the die edge
==========  ===========  =========  ==============  ===========================================

The core straps on Metal5 lie between the rails, in the middle of a row, and
join only the TopMetal1 straps. A Metal5 strap over a rail would take a via
array along the whole rail, whose Metal2 to Metal4 pads close every vertical
track that crosses it (*Global routing congestion*). Within 120 um of the north
and south edges a second pair stands halfway between the core pairs, because
the tap current spreads sideways there.

Each rail joins every TopMetal1 strap of its net through one via stack of four
cuts from Via1 to TopVia1, which leaves most vertical tracks under the strap
open. Within 100 um of each tap the rail stacks on the tap's own strap are
removed, and within 250 um of a tap that has a macro under it (see below). The
rails there join the neighbouring straps of their net, so the sideways spread
of the tap current is carried by the Metal5 straps and not by the rails. The
grid stage removed 141 stacks in r33. With the stacks near the taps in place
the worst Metal1 rail reached 82% of its budget at 99.7 mW, but see Current
limits on how far the Metal1 figures can be trusted.

Over each SRAM, Metal5 straps cross the macro's own ``VDD!``, ``VDDARRAY!``
and ``VSS!`` pins on Metal4 and join the TopMetal1 straps above them. The first
pair stands 12 um from the macro's south edge and the pairs repeat every 38 um.
This puts a VDD and a VSS strap across the ``VDD!`` band along the pin edge
(38.8 um, 47 um in the two-port macros) and across the ``VDDARRAY!`` band of
every macro, down to the 18.9 um band of ``sec_tab`` (pair at 50 and 60 um).
The floorplan check confirms this for every macro in its placed orientation.

A tap's own TopMetal1 strap carries the whole current of the tap down into the
die, 22 mA near the middle north taps. Where it crosses a macro near the tap,
two SRAM straps of one net joined to it at two heights, together with the
macro's Metal4 pins between them, form a shunt beside it. In r16 this shunt
put 1.79 mA on a 3 um VSS strap over ``sec_tab`` and 1.34 mA on the Metal4
pin under the VDD tap strap. The SRAM straps of a macro therefore do not join
the tap's own strap within 250 um of the tap, and they join every other
TopMetal1 strap that they cross. The 250 um reach the first macro below each
edge channel, whose straps stand 121 to 222 um from the north edge, and stop
short of the next, whose top edge is 296 um from it. In r33 this takes 10
arrays off the middle north taps over ``sec_tab`` and off the north taps at
five sixths over ``prot_tab``. No macro stands within 250 um of a south tap.
Below such a macro the spread then reaches the rails of the next channel, which
is why the rail stacks on these tap straps go down to the same depth.

The grid over the macros takes no more Metal5 tracks than in r16. Over
``sec_tab`` the four 3 um straps close 34 of the 153 Metal5 tracks and leave
119, against 64 for a table bus that would cross the macro, and the routed
layout of r33 uses at most 8 tracks across any north-south line through the
macro (10 in r16).
Wider straps at half the pitch were tried instead (*Supply EM over the SRAMs*).
They closed 81 tracks and drew more current into the Metal4 pins.

Where an SRAM strap ends on a TopMetal1 strap above the rails, its TopVia1
array overlaps a rail stack with the cuts out of step, which breaks the TopVia1
width and space rules. The grid stage removes the SRAM array there (2 arrays in
r16). The SRAM strap still joins every other TopMetal1 strap that it crosses,
while a short rail beside the macro may have no other stack. Where the rail
stack lies wholly under the array, on the SRAM strap itself, the stack's
single TopVia1 cut is removed instead and the array stays, because a single
cut on a Metal5 strap wider than 1.4 um breaks the minimum cut rule. The rail
still reaches the strap through its Metal5 pad. This happened twice over
``evq_ram`` in r59 and never in r16.

Current limits
~~~~~~~~~~~~~~

The grid is sized for a peak of 150 mW, which is 125 mA in each rail at 1.2 V.
Each grid segment and via array must stay under 70% of half the direct current
limit of the technology LEF.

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
wide. The straps are 18 um wide, a width set by the static drop at the planned
150 mW and not by the current. Metal5 carries the current sideways from each
tap strap to the other TopMetal1 straps, and the straps nearest the tap carry
the most, which is why the Metal5 straps are doubled in the edge bands. A macro
under a tap would carry part of the tap current through its SRAM straps and its
own Metal4 pins, which are not sized for it. The channels under the taps are
therefore at least 100 um tall, and the SRAM straps near a tap stay off the
tap's strap (see Power grid).

``make em-check`` reads the current of every grid segment from the sign-off IR
analysis of the routed layout, at sign-off's power figure.
``scripts/grid_em.py`` divides the current of each segment by its strap width
and shares the current of each via array evenly over its cuts. Because the
currents scale with the power, the power at which an element reaches its
budget is the measured power over its share of the budget. The check fails
when an element is over its budget at the measured peak, or when a layer
reaches its budget below the 150 mW design point. In r33 the grid was solved
at 99.6 mW, the peak of the MBIST run (see IR drop).

==================  ==========  ============  =========  ==========
worst element       current     density       of budget  budget at
==================  ==========  ============  =========  ==========
TopMetal1 strap     22.2 mA     1.23 mA/um    23.5%      425 mW
TopVia1 array       2.15 mA     0.054 a cut   11.0%      907 mW
Metal5 core strap   1.21 mA     0.46 mA/um    66.2%      150.4 mW
Metal5 SRAM strap   0.78 mA     0.26 mA/um    37.1%      269 mW
Metal4 SRAM pin     0.75 mA     0.27 mA/um    38.3%      260 mW
Via1 to Via4 stack  0.108 mA    0.027 a cut   19.3%      516 mW
Metal1 rail         0.146 mA    0.33 mA/um    94.5%      105.4 mW
==================  ==========  ============  =========  ==========

The worst Metal5 element is a core strap of the south edge band, just west of
the VSS tap at one third of the width (x = 766 um, y = 51 um). It stood between
63.4% and 66.2% of its budget in the five layouts of *Supply EM over the
SRAMs*, whose placements differ slightly, so the grid meets the design point
there with no margin. In r33 the worst Metal5 strap over ``sec_tab`` is at
21.7%, the worst Metal4 pin at 16.4% and the worst Via4 array at 6.4%. The
worst SRAM strap and pin of the whole grid are those of ``lsp_tab0``, the next
macro under the middle north taps.

The Metal1 figure does not come from the current of the cells. Its worst piece
carries 0.146 mA along 3.2 um of rail (x = 1831 um, y = 529 um), yet at the
node where that piece ends every other branch carries under 0.001 mA, and the
cells within 50 um on either side draw 0.03 mA in all. Such unbalanced pieces
lie between x = 1817 and 1831 um in each of those five layouts, at 66% to 95%
of the budget, and the worst rail stack (x = 859 um, y = 110 um) ends in one as
well. They are an error of the solved network rather than of the rails, but the
check counts them, and it fails the design point on Metal1 alone. Every other
layer reaches its budget at 150.4 mW or more. The currents rest on the same
typical-corner power as the IR drop.

Metal density
~~~~~~~~~~~~~

``make density-check`` steps a 200 um window by 100 um over the GDS. In the
worst window Metal5 is 28.0% full and TopMetal1 52.6%, supply and signal wires
together, against the kit's maximum densities of 60% and 70%. The GDS has no
metal fill.

IR drop
~~~~~~~

The static drop must stay under 2% at 1.25 times the peak power, so under
1.6% at the peak power. Sign-off analysed the database of record of r33 at the
peak window of the MBIST run, with the ten tap pins as ideal sources.

===============================  ========  ================  ================
workload, peak window            power     VDD drop          VSS drop
===============================  ========  ================  ================
MBIST on all 11 macros           99.6 mW   7.06 mV (0.59%)   7.30 mV (0.61%)
section failure during CC sweep  74.3 mW   not measured      not measured
===============================  ========  ================  ================

Of the 99.6 mW, the macros draw 57.0 mW, the flops 29.8 mW and the clock tree
11.8 mW. The functional figure was measured on r14 only and was not repeated
on later runs. The worst VSS drop is at the SRAM clock feeder beside the
``clk`` pin, in the middle of the south edge between two taps (x = 1306 um,
y = 19 um). The worst VDD drop is at a cell in the channel below ``pw_tab0``
(x = 1416 um, y = 604 um). Both power figures use the typical Liberty (1.2 V,
25 C) and activity from a simulation without cell delays, which leaves out
glitch power, so they and the drop are estimates. ``make ir-estimate`` repeats
the analysis at 150 mW on the placed design, with the activity of every net
scaled alike. On r33 it reads 1.51% on VDD and 1.60% on VSS, just within the
limit, where the placed design of r16 read 1.77% on VSS.

Taps
~~~~

VDD and VSS each enter at five TopMetal1 pins of 20 um at the ends of
TopMetal1 straps. Each pin is on the strap of its net nearest its planned
position. The current of each pin is the current in r33 at the MBIST peak,
which ``make em-check`` reads from the resistors that cross the pin's edge. The
pins of each net add up to its 83.0 mA.

=====  =====  =====================  ===================  ========
net    edge   planned x (um)         pin x (um)           current
=====  =====  =====================  ===================  ========
VDD    north  433.61 (1/6)           426.08 to 444.08     20.8 mA
VDD    north  1300.56 (1/2)          1326.08 to 1344.08   21.7 mA
VDD    north  2167.51 (5/6)          2126.08 to 2144.08   12.0 mA
VDD    south  866.95 (1/3)           826.08 to 844.08     18.7 mA
VDD    south  2271.12 (keep-out)     2226.08 to 2244.08   9.9 mA
VSS    north  433.61 (1/6)           450.08 to 468.08     21.4 mA
VSS    north  1300.56 (1/2)          1250.08 to 1268.08   22.2 mA
VSS    north  2167.51 (5/6)          2150.08 to 2168.08   12.8 mA
VSS    south  866.95 (1/3)           850.08 to 868.08     18.0 mA
VSS    south  2271.12 (keep-out)     2250.08 to 2268.08   8.8 mA
=====  =====  =====================  ===================  ========

The planned position of the last south tap is 80 um west of the keep-out's
west edge at x = 2351.12 um.

Clock tree
----------

``clk`` enters at the middle of the south edge. The router builds the tree
with ``sg13g2_buf_16`` at the root and ``sg13g2_buf_4`` to ``sg13g2_buf_16``
below it, at most 8 sinks a buffer (the Liberty fanout limit) and a skew bound
of 0.15 ns. Clock nets route on Metal2 to Metal4 (see Routing layers). The
figures in this section come from run r59, on the RTL with its clock gates
(*Clock tree through the clock gates*), whose outline is 2582.88 x 1614.06 um.

Clock gates
~~~~~~~~~~~

All but six of the 6,538 ``clk`` flops are clocked through one of 171 gates,
so the sinks of the tree above the gates are mostly the gates themselves. The
tree is built in one pass through the gates. Each gate is a sink of the tree
above it and drives a subtree of its own, two buffers or more in r59, and the
tree is balanced so that the registers behind every gate and the free
registers have the same latency. A gate's clock pin therefore leads its
registers by the gate and its subtree (0.59 ns in the median, 1.10 ns at
most), and its enable has that much less time than a D input. No gate enable
may depend on a ready input, as the specification requires, and the tree,
route and ECO stages stop when a ready input reaches one.

=================================  ======================  ======================
figure                             after the tree          after the ECO stage
=================================  ======================  ======================
``clk`` latency, registers, slow   1.73 to 1.86 ns         1.81 to 2.18 ns
skew, as the tree builder reads    134 ps                  not measured
buffers and wire of the tree       1,290, 251 mm           not measured
``jtag_tck`` latency and skew      0.81 to 0.83 ns, 25 ps  not measured
worst enable setup slack, slow     2.345 ns                1.967 ns
worst enable hold slack, fast      0.322 ns                0.317 ns
=================================  ======================  ======================

The tree before the gates had 1,005 buffers and 139 mm of wire. Each gate's
subtree now spans the registers of its group, which lie where their data
paths put them, up to a few hundred micrometres apart. The stages write the
lead and enable slack of every gate to ``clock_gates.rpt``.

The placer leaves a gate beside the logic of its enable, 111 um from the
centroid of its registers in the median and up to 1,390 um. The tree builder
then moves each gate towards its registers, to 15 um in the median
(``build/cts/gate_places.rpt`` and ``gate_places_tree.rpt``). The gates that
stay far, up to 936 um, drive groups whose registers lie in two clusters. A
trial that moved every gate to its centroid before the tree (r52) gave 21 ps
more skew and 99 more buffers at the same wire length, so the flow leaves
the placement of gates to the tree builder.

SRAM branch
~~~~~~~~~~~

The SRAM clock pins are left out of the tree while it is built, and the SRAM
branch stays ungated. The tree stage fails if a macro takes its clock from
anywhere but the ``clk`` pin. The branch leaves the pin ahead of the register
tree. A feeder beside the pin drives one feeder in each third of the die
width, placed among the SRAMs of that third, and each of these drives a buffer
12 um outside the pin edge of each of its SRAMs. Buffers are then added one at
a time between the pin and the register tree, until the latest SRAM leads the
mean latency of the flops, gated ones included, by the planned 0.85 ns
(0.75 ns is required). None was needed in r59. The branch and the delay
buffers are fixed before timing repair.

===========================  ==================  ==================
figure                       after the tree      after routing
===========================  ==================  ==================
mean flop latency, slow      1.87 ns             1.93 ns
SRAM clock lead, slow        0.98 to 1.08 ns     0.91 to 1.14 ns
mean flop latency, fast      0.83 ns             0.82 ns
SRAM clock lead, fast        0.38 to 0.45 ns     0.32 to 0.47 ns
===========================  ==================  ==================

The figures after the tree are on estimated wires
(``build/cts/sram_clock.rpt``), and those after routing on extracted wires
(``build/route/sram_clock.rpt``). After the tree every endpoint meets hold by
the 0.15 ns margin that hold repair keeps, and every setup path has 1.58 ns
or more at the slow corner. In the database of record the worst setup slack
is 1.001 ns at the slow corner, into ``sec_tab``, and the worst hold slack is
0.092 ns at the fast corner, from the ``cfg_out_ready`` input into the
response register of ``cfg``. The hold figures include the 0.2 ns of hold
uncertainty that the flow constraints put on the SRAM clock pins.

Trunk
~~~~~

The nets from the root through the second level of the tree are routed with a
non-default rule of double width and double spacing. The levels are counted
from the ``clk`` port. Its net is level 0, and so are the nets of the delay
buffers between the pin and the register tree, which count as part of the
root. Every buffer, inverter or clock gate whose clock input is on a net of
level n drives a net of level n + 1, so a gate counts as a level like a
buffer, and a gate on a level 0 or level 1 net makes its own net a trunk
net. The tree stage gives the rule to these nets, the ECO stage draws their
narrowed pieces again, and the layout check holds them to the rule, all three
from the same derivation (``flow/clock_trunk.tcl``). In r59 no gate sits on
the first two levels, and the trunk is the root buffer's net, its two
children and the five nets of the SRAM branch.

=======  ===========================  ===========
level    net                          wire (um)
=======  ===========================  ===========
0        ``clk``                      101
1        ``clknet_0_clk``             1,437
1        ``sram_clock_feeder_net``    3,480
2        ``clknet_1_0_0_clk``         1,222
2        ``clknet_1_1_0_clk``         931
2        ``sram_clock_feeder_0_net``  2,114
2        ``sram_clock_feeder_1_net``  3,184
2        ``sram_clock_feeder_2_net``  8
=======  ===========================  ===========

The rule holds on every routed piece of these 12,478 um, except 4.3 um at
pins. The router draws a trunk wire at the default width near a pin. Where a
trunk leaves or joins the Metal3 track over a supply rail, it turns beside a
rail via stack and draws the turn at the default width to pass the stack's
pad. The ECO stage therefore draws every such piece again at the rule's
width, wherever the rule's spacing to other metal holds. A piece is widened
in place, a single turn is moved along its wires by up to 2 um, and a jog of
several turns between two wide wires is drawn as one wide turn at the nearest
place that has room, the wires growing or shrinking to meet it. Where only
signal wires are in the way of such a turn, they are taken away and routed
again, and the redraw runs once more. In r59 it widened 33 pieces and drew
two jogs as one turn, one of them in place of a signal wire. The two pieces
left narrow end at pins, and the layout check counts a narrow piece that ends
within 0.5 um of a pin as pin access. Every wide piece keeps 0.42 um or more
from the metal of other nets.

Scan
----

Every flop is swapped for its scan twin after the floorplan, pin for pin, with
its scan enable on ``scan_en``. After global placement the flops are stitched
into eight chains by place, along a serpentine over bands of 40 um. Chains 0 to
6 take the ``clk`` flops in seven even shares (934 flops each). Chain 7 takes
the 64 ``jtag_tck`` flops, with the falling-edge flops at its head. No chain
ends on a synchronizer's first stage (a register named ``meta``). Each chain
starts at its ``scan_in`` pin and ends at the buffer that synthesis put before
its ``scan_out`` pin. Repair then builds a buffer tree on ``scan_en``.

Routing layers
--------------

Signals route on Metal2 to TopMetal1 and clock nets on Metal2 to Metal4. On
Metal5 the supply straps left the router no room to keep the trunk rule, and it
tapered pieces of the trunk up to 20 um long to the default width. The router
keeps to the clock layers only the clock nets that reach no register, and it
counts a gate's clock pin as a register's. The nets into the gates are
therefore given the clock layers one by one. On the signal layers such nets
crossed the SRAMs on TopMetal1, where the detailed router left a loose patch
that stopped the ECO stage. Nets that reach registers may still use Metal5 and
TopMetal1, and in r59 seven leaf nets below the gates do, over spans of up to
322 um. No track is
made on TopMetal2, and no supply shape, pin or via of the block reaches it.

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

The routed layout has three more checks. Each has a ``-fails`` target that
runs it on a planted fault.

==================  ===========================================================
target              what is held
==================  ===========================================================
``em-check``        every grid segment and via array under its budget at
                    the peak power, no layer at its budget below the design
                    point, and the tap pins adding up to each net's current
``layout-check``    cells and macros at most 54.5% of the core less the
                    keep-out, the trunk rule's width and spacing on every
                    routed piece of the trunk nets, and no shape of any
                    layer in the keep-out of the GDS
``density-check``   Metal5 and TopMetal1 under the kit's maximum density in
                    every window
==================  ===========================================================

The flow stops on an unconstrained endpoint (floorplan and global placement),
on a constraint that matches nothing (every stage that reads the SDC), on an
illegal macro place (floorplan), on a supply shape that reaches no tap
(power grid and placement), and on a ready input that reaches a clock gate's
enable (tree, route and ECO stages). ``make gate-enable-fails`` runs the last
check on the placed tree with ``act_ready`` planted into the enable of the
response gate of ``cfg`` and passes only if the check fails there.

Status
------

Run r16 went through every stage to the merged GDS. Detailed routing ended
with no violation and no antenna violation, and so did the ECO stage after it,
which added 5 buffers and rerouted 10 nets. Sign-off passed on r16, with 30
checks passed and the rest not applicable. The supply current and density
checks pass on r16, and the floorplan check was not run on it. In r16 the
layout check failed its clock trunk group on 6.08 um of default-width wire.
Run r20 has the same netlist and placement, with the trunk pieces drawn again
in the ECO stage (see Clock tree). The layout check passes on r20, and so do
sign-off's DRC, LVS, slack, clocks, electrical, antenna and routing checks,
which were the only sign-off checks run on it. The GDS has no metal
fill, the drop at the planned 150 mW was not measured on this layout, and the
power of the functional workload comes from r14.

Run r33 changed the power grid of r16 and was taken to the merged GDS. Its
detailed routing and ECO stage ended with no violation, sign-off's power and IR
checks pass, and the density check passes. The supply current check passes at
the measured peak and fails at the design point on the unbalanced Metal1
pieces alone (see Current limits), which stands in ``signoff/pending``.
