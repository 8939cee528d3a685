Congo-FPE floorplan and power
=============================

The block is a rectangle 1.6 times as wide as it is tall. Its SRAMs stand in
three columns with their signal pins on the south edge of each macro, and the
logic of each unit sits in the channels that those pins face. The layout
scripts find every macro, channel and pin by query on the synthesized netlist,
so the outline, the macro places and the channel heights follow the RTL. The
figures below come from run r61, the layout of record in *Sign-off of the gated
design*, made from a clean checkout of the gated RTL with ``CC_LANES`` at 3
(11 macros) and the flow constraints, unless a figure names another run. The
floorplan and tap figures are recomputed at every run and are written to
``build/floorplan/floorplan.rpt`` and ``build/grid/taps.rpt``. The supply
current, density and power figures come from the database of record, which the
ECO stage writes after routing, as Power grid describes. The grid is that of
run r33 (*Supply EM over the SRAMs*), laid on the outline of the gated RTL.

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
standard cells from synthesis             510,692 um2
scan flop growth (6,602 flops)            95,829 um2
allowance for tree and repair (15%)       90,978 um2
planned cells                             697,499 um2
macros (11)                               1,473,356 um2
keep-out inside the core                  57,259 um2
core                                      2562.72 x 1591.38 um
die                                       2582.88 x 1614.06 um
planned utilization                       54.0%
placed utilization, before the tree       not measured
placed utilization, after the ECO stage   54.4%
========================================  ==================

The placed figures count the cells of the database without fillers, measured by
the floorplan check on the placed design and by the layout check on the
database of record. The floorplan check is not part of ``make signoff`` and was
not run on r61. The planned utilization is 53.99%, just under 54%. The database
of record holds 714,507 um2 of standard cells in 36,860 cells, 2.4% over the
plan, because the tree and repair took 17.8% of the cells and scan flops
against the allowance of 15%. Sign-off counts cells and macros over the whole
core, keep-out included, and reads 53.65%.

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
west    cc_bank0  ``u_lane[0].u_cc_lane.u_bank.u_macro``          R0      108.96, 1058.40
west    cc_bank1  ``u_lane[1].u_cc_lane.u_bank.u_macro``          MX      108.96, 680.40
west    cc_bank2  ``u_lane[2].u_cc_lane.u_bank.u_macro``          R0      108.96, 464.94
west    actq_ram  ``u_act.u_actq_ram.u_macro``                    R0      108.96, 94.50
centre  sec_tab   ``u_walker.u_section.g_section.u_ram.u_macro``  R0      1012.32, 1432.62
centre  lsp_tab0  ``u_walker.u_lsp0.g_entry.u_ram.u_macro``       R0      1012.32, 1130.22
centre  lsp_tab1  ``u_walker.u_lsp1.g_entry.u_ram.u_macro``       MX      1012.32, 827.82
centre  pw_tab0   ``u_walker.u_pw0.g_entry.u_ram.u_macro``        R0      1012.32, 612.36
centre  pw_tab1   ``u_walker.u_pw1.g_entry.u_ram.u_macro``        MX      1012.32, 309.96
centre  evq_ram   ``u_seq.u_evq_ram.u_macro``                     R0      1061.76, 64.26
east    prot_tab  ``u_prot.u_table.u_macro``                      R0      1915.68, 1379.70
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
west_top        0             349.5        0.00
lanes_01        95,414        184.0        0.55
lanes_23        64,364        124.1        0.55
actions         27,157        100.0        0.29
sections        26,835        100.0        0.30
section_strip   57,380        107.3        0.59
lsp_strip       57,380        107.3        0.59
pw_strip        57,380        107.3        0.59
events          16,736        80.0         0.23
east_top        0             100.0        0.00
control         294,852       1372.6       0.30
==============  ============  ===========  ========

The logic column gives each channel's logic with the 15% allowance. The centre
column is short of height, so its strips run at a fill of 0.59 and its south
channel keeps its minimum. The channels only set the macro places. Placement is
not fenced, and the layout routes without fences.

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
grid stage removed 141 stacks in r61, as in r33. With the stacks near the taps
in place the worst Metal1 rail reached 82% of its budget at 99.7 mW, but see
Current limits on how far the Metal1 figures can be trusted.

Over each SRAM, Metal5 straps cross the macro's own ``VDD!``, ``VDDARRAY!``
and ``VSS!`` pins on Metal4 and join the TopMetal1 straps above them. The first
pair stands 12 um from the macro's south edge and the pairs repeat every 38 um.
This puts a VDD and a VSS strap across the ``VDD!`` band along the pin edge
(38.8 um, 47 um in the two-port macros) and across the ``VDDARRAY!`` band of
every macro, down to the 18.9 um band of ``sec_tab`` (pair at 50 and 60 um).
The floorplan check confirms this for every macro in its placed orientation.

A tap's own TopMetal1 strap carries the whole current of the tap down into the
die, up to 18.7 mA at the middle north taps in r61. Where it crosses a macro
near the tap, two SRAM straps of one net joined to it at two heights, together
with the macro's Metal4 pins between them, form a shunt beside it. In r16 this
shunt put 1.79 mA on a 3 um VSS strap over ``sec_tab`` and 1.34 mA on the
Metal4 pin under the VDD tap strap. The SRAM straps of a macro therefore do not
join the tap's own strap within 250 um of the tap, and they join every other
TopMetal1 strap that they cross. The 250 um reach the first macro below each
edge channel, whose straps stand 121 to 222 um from the north edge, and stop
short of the next, whose top edge is 293 um from it. In r61, as in r33, this
takes 10 arrays off the middle north taps over ``sec_tab`` and off the north
taps at five sixths over ``prot_tab``. Below such a macro the spread then
reaches the rails of the next channel, which is why the rail stacks on these
tap straps go down to the same depth. No macro crosses the strap of a south
tap within 250 um of the tap.

The grid over the macros takes no more Metal5 tracks than in r16. Over
``sec_tab`` the four 3 um straps close 34 of the 153 Metal5 tracks and leave
119, against 64 for a table bus that would cross the macro. The routed layout
uses at most 8 tracks across any north-south line through the macro in r33 (10
in r16) and one in r61. Wider straps at half the pitch were tried instead
(*Supply EM over the SRAMs*). They closed 81 tracks and drew more current into
the Metal4 pins.

Where an SRAM strap ends on a TopMetal1 strap above the rails, its TopVia1
array overlaps a rail stack with the cuts out of step, which breaks the TopVia1
width and space rules. The grid stage removes the SRAM array there (2 arrays in
r16, none in r61). The SRAM strap still joins every other TopMetal1 strap that
it crosses, while a short rail beside the macro may have no other stack. Where
the rail stack lies wholly under the array, on the SRAM strap itself, the
stack's single TopVia1 cut is removed instead and the array stays, because a
single cut on a Metal5 strap wider than 1.4 um breaks the minimum cut rule. The
rail still reaches the strap through its Metal5 pad. This happened twice in r61
and never in r16.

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
when an element is over its budget at the measured peak, when a layer reaches
its budget below the 150 mW design point, or when the tap pins of a net do not
carry the net's current. In r61 the grid was solved at 66.8 mW, the peak of
the MBIST run (see IR drop). The worst element of each layer is given below.

==========  ===========================  ========  ===========  =========  =========
layer       worst element                current   density      of budget  budget at
==========  ===========================  ========  ===========  =========  =========
TopMetal1   VSS strap of the middle      17.85 mA  0.99 mA/um   18.9%      354 mW
            north tap
TopVia1     VSS array of 2 cuts          0.299 mA  0.150 a cut  30.5%      219 mW
Metal5      VDD core strap, south band   0.90 mA   0.35 mA/um   49.3%      135.4 mW
Metal4      VDD pin of ``lsp_tab0``      0.60 mA   0.21 mA/um   30.7%      218 mW
Via1-4      VDD rail stack, 4 cuts a     0.070 mA  0.018 a cut  12.5%      535 mW
            layer
Metal1      VSS rail                     0.12 mA   0.28 mA/um   78.8%      84.8 mW
==========  ===========================  ========  ===========  =========  =========

The worst Metal5 element is a core strap of the south edge band, just west of
the VDD tap at one third of the width (x = 742 um, y = 40 um), where the tap
current crowds. It reaches its budget at 135.4 mW, under the 150 mW design
point. In r33 the worst strap of that band, beside the VSS tap at one third,
reached its budget at 150.4 mW, so the band had no margin then either, and the
grid has not been changed for it since. The worst Metal4 pin is on
``lsp_tab0`` under the middle north VDD tap (x = 1333 um, y = 1249 um). The
worst via stack is the first rail stack left on the VDD strap of the north tap
at five sixths, 251 um below the tap.

The Metal1 figure does not follow from the current of the cells around it. In
r33 the worst piece carried 0.146 mA along 3.2 um of rail (x = 1831 um,
y = 529 um), yet at the node where that piece ends every other branch carried
under 0.001 mA, and the cells within 50 um on either side drew 0.03 mA in all.
The worst pieces of r16, r30 to r33 and r61 all lie between x = 1817 and
1844 um, beside a rail via stack. In r61 it carries 0.12 mA on the 0.44 um
rail at x = 1844 um, y = 1040 um. Whether such current is the draw of a cell
attached at the node or an error of the solved network was not settled. The
check counts it, and it fails the design point on Metal1 at 84.8 mW, on Metal5
at 135.4 mW and on the VSS tap pins (see Taps). This miss stands in
``signoff/pending``. Every other layer reaches its budget at 217.5 mW or more.
The currents rest on the same typical-corner power as the IR drop.

Metal density
~~~~~~~~~~~~~

``make density-check`` steps a 200 um window by 100 um over the GDS. In the
worst window of r61 Metal5 is 31.8% full and TopMetal1 53.8%, supply and signal
wires together, against the kit's maximum densities of 60% and 70%. The GDS has
no metal fill.

IR drop
~~~~~~~

The static drop must stay under 2% at 1.25 times the peak power, so under
1.6% at the peak power. Sign-off analysed the database of record of r61 at the
peak window of the MBIST run (25,731 to 77,620 ns), with the ten tap pins as
ideal sources.

===============================  ========  ================  ================
workload, peak window            power     VDD drop          VSS drop
===============================  ========  ================  ================
MBIST on all 11 macros           66.8 mW   6.49 mV (0.54%)   5.87 mV (0.49%)
section failure during CC sweep  46.5 mW   not measured      not measured
===============================  ========  ================  ================

Of the 66.8 mW, the macros draw 57.0 mW, the clock tree 4.7 mW, the flops
3.9 mW and the other logic 1.2 mW. The functional figure comes from
sign-off's power check alone, run on the bench run ``workload`` with a build of
commit 070123d, whose layout is that of r61. The worst VDD drop is at a cell in
the channel below ``pw_tab0`` (x = 1479 um, y = 598 um), and the worst VSS drop
is at the SRAM clock feeder of the middle third, in the same channel
(x = 1404 um, y = 601 um). Both power figures use the typical Liberty (1.2 V,
25 C) and activity from a simulation without cell delays, which leaves out
glitch power, so they and the drop are estimates. ``make ir-estimate`` repeats
the analysis at 150 mW on the placed design, with the activity of every net
scaled alike. On r33 it read 1.51% on VDD and 1.60% on VSS, just within the
limit, where the placed design of r16 read 1.77% on VSS. It was not run on
r61.

Taps
~~~~

VDD and VSS each enter at five TopMetal1 pins of 20 um at the ends of
TopMetal1 straps. Each pin is on the strap of its net nearest its planned
position. The north pins reach from y = 1594.06 um to the north edge at
1614.06 um, and the south pins from the south edge to y = 20 um. The current
of each pin is the current in r61 at the MBIST peak, which ``make em-check``
reads from the resistors that cross the pin's edge.

=====  =====  =====================  ===================  ========
net    edge   planned x (um)         pin x (um)           current
=====  =====  =====================  ===================  ========
VDD    north  430.57 (1/6)           426.08 to 444.08     14.57 mA
VDD    north  1291.44 (1/2)          1326.08 to 1344.08   15.73 mA
VDD    north  2152.31 (5/6)          2126.08 to 2144.08   6.15 mA
VDD    south  860.87 (1/3)           826.08 to 844.08     14.35 mA
VDD    south  2252.88 (keep-out)     2226.08 to 2244.08   4.85 mA
VSS    north  430.57 (1/6)           450.08 to 468.08     16.87 mA
VSS    north  1291.44 (1/2)          1250.08 to 1268.08   18.65 mA
VSS    north  2152.31 (5/6)          2150.08 to 2168.08   7.52 mA
VSS    south  860.87 (1/3)           850.08 to 868.08     13.32 mA
VSS    south  2252.88 (keep-out)     2250.08 to 2268.08   4.60 mA
=====  =====  =====================  ===================  ========

The planned position of the last south tap is 80 um west of the keep-out's
west edge at x = 2332.88 um. The VDD pins add up to 55.65 mA, the current of
the net at 66.8 mW. The VSS pins add up to 60.97 mA, 9.5% more than the
55.67 mA that the net draws. The cause was not found, and the supply current
check fails on it.

Clock tree
----------

``clk`` enters at the middle of the south edge. The router builds the tree
with ``sg13g2_buf_16`` at the root and ``sg13g2_buf_4`` to ``sg13g2_buf_16``
below it, at most 8 sinks a buffer (the Liberty fanout limit) and a skew bound
of 0.15 ns. Clock nets route on Metal2 to Metal4 (see Routing layers). The
figures in this section come from run r61, the layout of record. The runs that
led to the tree through the clock gates are recorded in *Clock tree through
the clock gates*.

Clock gates
~~~~~~~~~~~

All but six of the 6,538 ``clk`` flops are clocked through one of 171 gates,
so the sinks of the tree above the gates are mostly the gates themselves. The
tree is built in one pass through the gates. Each gate is a sink of the tree
above it and drives a subtree of its own, two buffers or more in r61, and the
tree is balanced so that the registers behind every gate and the free
registers have the same latency. A gate's clock pin therefore leads its
registers by the gate and its subtree (0.60 ns in the median, 1.02 ns at
most), and its enable has that much less time than a D input. No gate enable
may depend on a ready input, as the specification requires, and the tree,
route and ECO stages stop when a ready input reaches one.

=================================  ======================  ======================
figure                             after the tree          after the ECO stage
=================================  ======================  ======================
``clk`` latency, registers, slow   1.79 to 1.94 ns         1.79 to 2.14 ns
skew, as the tree builder reads    121 ps                  not measured
buffers and wire of the tree       1,272, 245 mm           not measured
``jtag_tck`` latency and skew      0.69 to 0.73 ns, 40 ps  not measured
worst enable setup slack, slow     2.023 ns                1.983 ns
worst enable hold slack, fast      0.290 ns                0.276 ns
=================================  ======================  ======================

The tree before the gates had 1,005 buffers and 139 mm of wire. Each gate's
subtree now spans the registers of its group, which lie where their data
paths put them, up to a few hundred micrometres apart. The stages write the
lead and enable slack of every gate to ``clock_gates.rpt``, from which the
``clk`` latencies above are taken. The tree builder reads 1.63 to 1.76 ns on
its own estimate of the wires.

The placer leaves a gate beside the logic of its enable, 120 um from the
centroid of its registers in the median and up to 1,319 um. The tree builder
then moves each gate towards its registers, to 14 um in the median
(``build/cts/gate_places.rpt`` and ``gate_places_tree.rpt``). The gates that
stay far, up to 979 um, drive groups whose registers lie in two clusters. A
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
(0.75 ns is required). One was needed in r61, which raised the lead of the
latest SRAM from 0.77 to 0.89 ns. The branch and the delay buffers are fixed
before timing repair.

===========================  ==================  ==================
figure                       after the tree      after routing
===========================  ==================  ==================
mean flop latency, slow      1.88 ns             1.90 ns
SRAM clock lead, slow        1.02 to 1.11 ns     0.84 to 1.13 ns
mean flop latency, fast      0.83 ns             0.81 ns
SRAM clock lead, fast        0.39 to 0.46 ns     0.26 to 0.47 ns
===========================  ==================  ==================

The figures after the tree are on estimated wires
(``build/cts/sram_clock.rpt``), and those after routing on extracted wires
(``build/route/sram_clock.rpt``). After the tree every endpoint meets hold by
the 0.15 ns margin that hold repair keeps, and every setup path has 1.76 ns
or more at the slow corner. In the database of record the worst setup slack
is 1.245 ns at the slow corner, from the ``acf_ready`` input into the AC-fault
output register of ``act``, and the worst hold slack is 0.073 ns at the fast
corner, from the core reset synchronizer into the scan input of a collar
register of ``seq``. The hold figures include the 0.2 ns of hold uncertainty
that the flow constraints put on the SRAM clock pins. After routing the lead
of ``lsp_tab1``, ``lsp_tab0`` and ``sec_tab`` is 0.84 to 0.85 ns at the slow
corner and 0.26 ns at the fast, within the required 0.75 ns at slow but
under the planned 0.85 ns and under the 0.44 ns that the specification
derives at fast. Sign-off finds no hold miss at either corner, with 0.074 ns
or more at the fast corner (see *Congo-FPE integration notes*).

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
from the same derivation (``flow/clock_trunk.tcl``). In r61 no gate sits on
the first two levels. The trunk is the ``clk`` net, the net of the one delay
buffer, the root buffer's net and its two children, and the four nets of the
SRAM branch.

=======  ===========================  ===========
level    net                          wire (um)
=======  ===========================  ===========
0        ``clk``                      41
0        ``clock_delay_0_net``        60
1        ``clknet_0_clk``             1,228
1        ``sram_clock_feeder_net``    3,411
2        ``clknet_1_0_0_clk``         357
2        ``clknet_1_1_0_clk``         610
2        ``sram_clock_feeder_0_net``  2,192
2        ``sram_clock_feeder_1_net``  3,223
2        ``sram_clock_feeder_2_net``  8
=======  ===========================  ===========

The rule holds on every routed piece of these 11,129 um, except 6.9 um at
pins. The router draws a trunk wire at the default width near a pin. Where a
trunk leaves or joins the Metal3 track over a supply rail, it turns beside a
rail via stack and draws the turn at the default width to pass the stack's
pad. The ECO stage therefore draws every such piece again at the rule's
width, wherever the rule's spacing to other metal holds. A piece is widened
in place, a single turn is moved along its wires by up to 2 um, and a jog of
several turns between two wide wires is drawn as one wide turn at the nearest
place that has room, the wires growing or shrinking to meet it. Where only
signal wires are in the way of such a turn, they are taken away and routed
again, and the redraw runs once more. In r61 it widened 33 pieces, moved two
turns and drew one jog as one turn, with no signal wire in the way
(``build/eco/trunk.rpt``). The seven pieces left narrow end at pins, and the
layout check counts a narrow piece that ends within 0.5 um of a pin as pin
access. Every wide piece keeps 0.42 um or more from the metal of other nets.

Only the ``clk`` trunk is derived and held to the rule. The ``jtag_tck`` tree,
of 16 buffers and 2.8 mm of wire in r61, has no trunk rule, and none of its
nets is routed at double width and spacing. The rule that clock nets from
the root through the second buffer level have double width and spacing is
therefore not met on ``jtag_tck``, and no check covers it.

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
TopMetal1, and in r61 seven leaf nets below the gates do, each across one
SRAM (``cc_bank0`` or ``sec_tab``) over at most 193 um. No track is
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

Run r61 built the layout of record from a clean checkout of commit ae63e2b
and went through every stage to the merged GDS. Detailed routing ended with
no violation and no antenna violation, and so did the ECO stage after it,
which added 8 buffers, resized 5 cells and rerouted 18 nets. Sign-off passed
on r61, with 30 checks passed and the rest not applicable. Its DRC did not
check density.

The scan shift, four-state reset, layout, density and gating checks pass on
r61. The supply current check passes every element at the measured peak and
fails the 150 mW design point on Metal1, on Metal5 and on the VSS tap pins
(see Current limits and Taps), which stands in ``signoff/pending``. The
hand-off check fails its EM group on that report alone. The floorplan check
was not run on r61. The GDS has no metal fill, the drop at the planned 150 mW
was not measured on this layout, the functional workload was analysed for
power alone, and the ``jtag_tck`` tree has no trunk rule (see Trunk).
