Congo-FPE floorplan and power
=============================

The block is a rectangle 1.6 times as wide as it is tall. Its SRAMs stand in
three columns with their signal pins on the south edge of each macro, and the
logic of each unit sits in the channels that those pins face. The layout
scripts find every macro, channel and pin by query on the synthesized netlist,
so the outline, the macro places and the channel heights follow the RTL. The
figures below come from run r76, which ``make signoff`` built from a clean
clone of commit 4aee658 with ``CC_LANES`` at 4 (12 macros) and the flow
constraints, unless a figure names another run. Run r77 built the same layout
again from commit 5b2d4e6, with a routed DEF identical byte for byte, and its
layout is release 2.0. Release 2.1 is a functional ECO on that routed
database and keeps its outline, macros, pins, grid and clock tree. Its 307 new
cells stand in rows freed of fillers, most of them south of ``prot_tab`` in
the northeast and around the middle column's LSP and PW tables, where the
configuration response path runs, and the 84 cells
that it removed leave their rows to fillers (picture ``doc/layout_eco.png``,
run r83).
The floorplan and tap figures are recomputed at every run and are written to
``build/floorplan/floorplan.rpt`` and ``build/grid/taps.rpt``. The supply
current, density and power figures come from the database of record, which the
ECO stage writes after routing. The grid is that of release 1.0 with two
changes for the four-lane outline, both recorded in *Supply EM at the taps*.
The SRAM straps stay off a tap's strap over the whole first macro under the
tap, and the edge bands carry a strap in every row near each tap.

Release 3.0 is a new layout of release 2.1's function on release 2.0's
floorplan. Its floorplan stage takes the outline from release 2.0's floorplan
DEF, because release 2.1's synthesized cells are 745 um2 smaller and would
give a die one site narrower. The macro places, taps, grid and clock plan
then follow from the same scripts unchanged. The pins do not, since the pin
placer orders them by the netlist: every signal pin, the cells on each port's
net and the port nets' wires are placed from ``flow/pin_table.tsv``, which is
generated from release 2.0's routed layout, and the roots of both clock trees
and the sram feeder take their places from it after the tree is built. The
hand-off abstract of release 3.0 equals release 2.0's in size, obstructions,
395 pins, 10 taps and the antenna figures (run r97). After the grid, ``flow/spares.tcl`` places 68
spare modules at fixed sites on a diagonal lattice with a 240 um pitch, each
two rows tall (44.64 x 7.56 um), clear of the macros, their halos and the
keep-out. The lattice and the coverage pass are derived in *Congo-FPE
specification*, section *Release 3.0*, and the picture ``doc/layout_v3.png``
marks the modules (run r97).

Outline
-------

The core is sized for 54% utilization, counted as standard cells and macros
over the core less its part of the keep-out. The cell area is taken from
synthesis and grown by two allowances. Every flop is later swapped for its scan
twin, which adds its exact area difference (``sg13g2_dfrbpq_1`` to
``sg13g2_sdfrbpq_1`` adds 14.5 um2). The clock tree and timing repair are given
20% of the cells and scan flops together. This allowance was 15% up to release
1.0. The tree and repair took 17.8% in r61, and 19.1% in r64, the first
four-lane layout, whose placed utilization of 54.6% then failed the layout
check's bound of 54.5%. The core is then rounded up to whole rows and sites,
which brings the planned utilization just under 54%.

========================================  ==================
quantity                                  value
========================================  ==================
standard cells from synthesis             546,367 um2
scan flop growth (7,133 flops)            103,537 um2
allowance for tree and repair (20%)       129,980 um2
planned cells                             779,884 um2
macros (12)                               1,623,459 um2
keep-out inside the core                  57,259 um2
core                                      2693.76 x 1674.54 um
die                                       2713.92 x 1697.22 um
planned utilization                       54.0%
placed utilization, before the tree       not measured
placed utilization, after the ECO stage   53.8%
========================================  ==================

The placed figures count the cells of the database without fillers. The one
after the ECO stage is the layout check's on the database of record. The
floorplan check, which measures the placed design before the tree, is not part
of ``make signoff`` and was not run on r76. The planned utilization is 53.96%.
The database of record holds 773,214 um2 of standard cells in 40,501 cells,
0.9% under the plan, because the tree and repair took 19.0% of the cells and
scan flops against the allowance of 20%. Sign-off counts cells and macros over
the whole core, keep-out included, and reads 53.1%. Its die area is
4,606,119 um2.

The core sits 10.08 um inside the die on the east and west and 11.34 um on
the north and south. The east and west margin is a multiple of the site width
and of the vertical track pitch (0.48 um), and the north and south margin a
multiple of the row height (3.78 um) and of the horizontal track pitch
(0.42 um), so the rows, the tracks and the cell pins all start on one grid.

Macros
------

Each column is listed from north to south. A macro placed ``MX`` has its pin
edge turned north. The banks of lanes 0 and 1 face each other across one
channel, and so do the banks of lanes 2 and 3, the two LSP tables and the two
PW tables. The fourth bank stands in the west column below the third, above
the actions queue. Back-to-back macros are given two halos (20 um) between
them, which comes to 24.1 to 25.9 um once both are placed on the row grid. A
halo of 10 um around every macro is kept free of rows. The banks of lanes that
``CC_LANES`` leaves out (lanes 2 and 3) are dropped from the west column.

======  ========  ==============================================  ======  ================
column  macro     instance                                        orient  location (um)
======  ========  ==============================================  ======  ================
west    cc_bank0  ``u_lane[0].u_cc_lane.u_bank.u_macro``          R0      142.08, 1338.12
west    cc_bank1  ``u_lane[1].u_cc_lane.u_bank.u_macro``          MX      142.08, 960.12
west    cc_bank2  ``u_lane[2].u_cc_lane.u_bank.u_macro``          R0      142.08, 744.66
west    cc_bank3  ``u_lane[3].u_cc_lane.u_bank.u_macro``          MX      142.08, 336.42
west    actq_ram  ``u_act.u_actq_ram.u_macro``                    R0      142.08, 90.72
centre  sec_tab   ``u_walker.u_section.g_section.u_ram.u_macro``  R0      1084.80, 1515.78
centre  lsp_tab0  ``u_walker.u_lsp0.g_entry.u_ram.u_macro``       R0      1084.80, 1205.82
centre  lsp_tab1  ``u_walker.u_lsp1.g_entry.u_ram.u_macro``       MX      1084.80, 895.86
centre  pw_tab0   ``u_walker.u_pw0.g_entry.u_ram.u_macro``        R0      1084.80, 680.40
centre  pw_tab1   ``u_walker.u_pw1.g_entry.u_ram.u_macro``        MX      1084.80, 370.44
centre  evq_ram   ``u_seq.u_evq_ram.u_macro``                     R0      1134.24, 124.74
east    prot_tab  ``u_prot.u_table.u_macro``                      R0      2027.52, 1462.86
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
pins. The walker's logic is shared evenly by its three strips, and the logic of
``cc_rx`` goes with lanes 2 and 3. A channel then needs its logic area, with
the 20% allowance, over its width at a fill of 0.55. The width runs to the
middle of the gaps beside the column. A channel is at least 80 um tall, so
that two facing pin edges have room for their pin access, and at least 100 um
where a supply tap stands above it on the north or south edge (see Taps). When
a column is short of height, every channel gives up the same share of its room
above its minimum. The height left over goes to one channel of each column:
above the west macros, to the south channel of the centre column, and to the
open rows of the east column.

==============  ============  ===========  ========
channel         logic (um2)   height (um)  fill
==============  ============  ===========  ========
west_top        0             151.6        0.00
lanes_01        100,262       183.1        0.55
lanes_23        117,558       214.7        0.55
actions         28,359        100.0        0.28
sections        28,265        100.0        0.30
section_strip   60,004        115.7        0.55
lsp_strip       60,004        115.7        0.55
pw_strip        60,004        115.7        0.55
events          17,592        137.9        0.14
east_top        0             100.0        0.00
control         307,835       1455.8       0.28
==============  ============  ===========  ========

The logic column gives each channel's logic with the 20% allowance. No column
is short of height in r76, so every channel with logic runs at the fill of 0.55
or at its minimum, and the spare height goes to ``west_top``, ``events`` and
``control``. The channels only set the macro places. Placement is not fenced,
and the layout routes without fences.

Keep-out
--------

The keep-out is the 250 x 250 um square at the southeast corner of the die,
from x = 2463.92 um. It holds a placement blockage, a routing obstruction on
every routing and cut layer from Cont to TopVia2, and a fill obstruction on
every routing layer. The rows that crossed it end one site (0.48 um) short of
its west edge. A row cut back to the edge itself let the fillers at its end
put NWell 0.16 um into the keep-out, because the NWell of a cell reaches past
its outline. The grid generator trims every strap at its edge, and no pin is
placed on the parts of the south and east edges that border it. In r76 the
layout check finds nothing of the GDS inside it on any of its 33 layers.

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
the east edge. In r76 ``clk`` stands at x = 1356.96 um and ``rst_n`` at
1358.88 um, the ``cc_rx_*`` pins span y = 529.20 to 1338.12 um and the
``cfg_*`` pins end at x = 2443.92 um. The supply pins are described under Taps.

Power grid
----------

==========  ===========  =========  ==============  ===========================================
layer       direction    width      pitch           use
==========  ===========  =========  ==============  ===========================================
Metal1      east-west    0.44 um    row             rails of the cell rows
Metal5      east-west    2.6 um     30.24 um        core straps, VDD and VSS 11.34 um apart
Metal5      east-west    2.6 um     15.12 um        within 120 um of the north and south edges
Metal5      east-west    2.6 um     row             in those bands near each tap, see below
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
removed, and deeper below a tap that has a macro under it (see below). The
rails there join the neighbouring straps of their net, so the sideways spread
of the tap current is carried by the Metal5 straps and not by the rails.

Edge bands near the taps
~~~~~~~~~~~~~~~~~~~~~~~~

The tap's TopMetal1 strap hands its current to the Metal5 straps of the edge
band, which carry it sideways to the next TopMetal1 straps of the net. On the
first four-lane layout (r64) the band straps in the first pitch on either side
of the north taps at one sixth and one half carried 0.80 to 0.93 mA, and the
south band started 28 um above the core, so the rows nearest the south pins
held no strap. A band strap cannot be made wider. A Metal5 strap between two
rails is at most 2.6 um wide, because the rail stacks of the other net need
their pads beside it (*Metal5 strap spacing*). The band is made denser
instead.

Near each tap the grid stage puts a 2.6 um strap of the tap's net in every free
row of that net within 120 um of the edge. The rows run VDD, VSS, VSS, VDD
upwards from the bottom row, so each band strap gains a twin in the row beside
it, and at the south edge the rows below the band are filled down to the first
row. Each added strap runs from the tap's strap out to the TopMetal1 straps of
its net within the reach, joins every one that it crosses, and stops at a
macro's halo and at the keep-out. The reach is 100 um at the north edge (one
TopMetal1 pitch on either side) and 200 um at the south edge (two pitches). In
r64 the north band carried at most 0.22 mA in its second pitch, so the north
reach stays at one pitch. At the south edge the band is the only Metal5 below
``actq_ram``, and in r64 the south VDD tap fed that area with 0.76 mA through
the band's second pitch. The trials of other reaches are recorded in *Supply EM
at the taps*. The grid stage added 80 straps in r76.

In r76 the most loaded band strap is the filled VSS strap of the lowest VSS
row beside the south VSS tap (x = 650 to 1068 um, y = 17 um). It carries
0.68 mA at the MBIST peak, 37.6% of its limit, which it reaches at 205 mW. The
most loaded north band strap carries 0.56 mA (30.8%). These two figures come
from the element list that ``scripts/grid_em.py`` writes with its option
``--elements``, run on the currents of r76.

SRAM straps
~~~~~~~~~~~

Over each SRAM, Metal5 straps cross the macro's own ``VDD!``, ``VDDARRAY!``
and ``VSS!`` pins on Metal4 and join the TopMetal1 straps above them. The first
pair stands 12 um from the macro's south edge and the pairs repeat every 38 um.
This puts a VDD and a VSS strap across the ``VDD!`` band along the pin edge
(38.8 um, 47 um in the two-port macros) and across the ``VDDARRAY!`` band of
every macro, down to the 18.9 um band of ``sec_tab`` (pair at 50 and 60 um).
The floorplan check holds every macro to this in its placed orientation.

A tap's own TopMetal1 strap carries the whole current of the tap into the die,
up to 18.7 mA at the south VDD tap in r76. Where it crosses a macro near the
tap, two SRAM straps of one net joined to it at two heights, together with the
macro's Metal4 pins between them, form a shunt beside it. In r16 this shunt put
1.79 mA on a 3 um VSS strap over ``sec_tab`` and 1.34 mA on the Metal4 pin
under the VDD tap strap. The SRAM straps of the first macro under a tap's strap
therefore join only the other TopMetal1 straps that they cross, over the whole
height of that macro. A macro counts as under a tap when its near edge lies
within 250 um of the tap's edge of the die.

Up to release 1.0 the straps stayed off the tap's strap only within a fixed
250 um of the tap. On the four-lane floorplan the first macro under the taps at
one sixth is ``cc_bank0``, 167.8 to 359.1 um below the north edge, so three of
its five strap pairs stayed joined to the tap straps. In r64 a Via4 array of
36 cuts over ``cc_bank0``, 251 um below the north edge, carried 1.034 mA, and
Via4 reached its limit at 378 mW. With the reach taken from the placed macro
(r67) the layer reached it at 431 mW. Both figures are those of the magnitude
method of that time. In
r76 the rule takes 20 SRAM via arrays off six tap straps:

========================  ============  ======================  ================  =================
taps                      macro         macro below the edge    arrays removed    rail stacks to
========================  ============  ======================  ================  =================
north, one sixth          ``cc_bank0``  167.8 to 359.1 um       10                369.1 um
north, one half           ``sec_tab``   117.1 to 181.4 um       4                 191.4 um
north, five sixths        ``prot_tab``  115.6 to 234.4 um       6                 244.4 um
south, both               none          -                       0                 100.0 um
========================  ============  ======================  ================  =================

Below such a macro the spread reaches the rails of the next channel, so the
rail stacks on the tap's strap are removed down to the macro's far edge plus
its 10 um halo, or to 100 um where no macro is under the tap. The grid stage
removed 138 rail stacks in r76. No macro starts within 250 um of a south tap.
``cc_bank3`` starts 336.4 um above the south edge and reaches 0.48 um under the
strap of the south VDD tap, so its VDD straps stay joined to that strap. Its
first VDD strap carries the layer's largest current in r76 (see Current
limits).

The grid over the macros takes few Metal5 tracks. Over ``sec_tab`` the four
3 um straps close 34 of the 153 Metal5 tracks and leave 119, against 64 for a
table bus that would cross the macro. Wider straps at half the pitch were tried
instead (*Supply EM over the SRAMs*). They closed 81 tracks and drew more
current into the Metal4 pins.

Where an SRAM strap ends on a TopMetal1 strap above the rails, its TopVia1
array overlaps a rail stack with the cuts out of step, which breaks the TopVia1
width and space rules. The grid stage removes the SRAM array there. The SRAM
strap still joins every other TopMetal1 strap that it crosses, while a short
rail beside the macro may have no other stack. Where the rail stack lies
wholly under the array, on the SRAM strap itself, the stack's single TopVia1
cut is removed instead and the array stays, because a single cut on a Metal5
strap wider than 1.4 um breaks the minimum cut rule. The rail still reaches the
strap through its Metal5 pad. In r76 the grid stage removed 10 SRAM arrays and
4 rail cuts this way.

Current limits
~~~~~~~~~~~~~~

The grid is sized for a peak of 150 mW, which is 125 mA in each rail at 1.2 V.
Each grid segment and via array must stay under 70% of half the direct current
limit of the technology LEF.

==========  ====================  ==================
layer       LEF limit             limit used (35%)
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
the most, which is why the edge bands are doubled and filled near each tap. A
macro under a tap would carry part of the tap current through its SRAM straps
and its own Metal4 pins, which are not sized for it. The channels under the
taps are therefore at least 100 um tall, and the SRAM straps of the first
macro under a tap stay off the tap's strap (see SRAM straps).

``make em-check`` reads the current of every resistor of the grid from the
sign-off IR analysis of the routed layout, at sign-off's power figure. The
current file gives magnitudes, and the voltage file lists only the supply
terminals of the cells. A resistor is oriented from the higher to the lower
voltage where both of its nodes are listed. Elsewhere it is oriented by
Kirchhoff's current law, starting at the middle of each tap pin, where current
enters VDD and leaves VSS, and working through the grid nodes that no cell,
macro pin or tap joins. A resistor whose direction stays unknown counts at its
full current wherever that raises a figure. A cross-section of a strap, taken
between neighbouring nodes, carries the larger of its net flow and its largest
resistor, judged on the strap's width, so current that circulates within a
strap is not hidden by the net flow. A via array is judged by its largest
resistor over the cuts that the resistor stands for, not by the average over
the array. A tap carries the net flow across the edge of its pin.

The Metal1 rails are judged on a model of their own. The IR analysis ties the
supply pin rectangles of each cell to one node through links that the current
file leaves out, so the cells bridge the rail, and a solved rail conducts far
better than its metal (0.8 ohm against 29 ohm of metal between x = 1762 and
1857 um under scan flops in r61). The rail model places each cell's draw at its
pin on a one-dimensional rail of Metal1 at 0.135 ohm a square, fed at the
rail's stacks, each stack held at the terminal voltage of the nearest cell on
its rail. The solved network's worst Metal1 piece is printed beside it and is
not judged.

The currents scale with the power, so the power at which an element reaches its
limit is the measured power over its share of the limit. The check fails when
an element is over its limit at the measured peak, when a layer reaches its
limit below the 150 mW design point, when the listed currents do not add up at
a grid node that nothing else joins, when the stacks of a rail do not deliver
the draw of its cells within 1%, or when the tap pins of a net do not carry the
net's current within 1%.

This method settled two misses of release 1.0. The worst Metal1 piece of r61,
0.12 mA on the VSS rail at x = 1844 um, y = 1040 um, failed the design point
at 84.8 mW. It was an error of the solved network and not the draw of a cell.
At each end of that piece the only other listed branch was the next rail piece
(0.013 and 0.016 mA), the cells with a pin there drew 0.1 to 0.6 nA, and the
whole rail added up (its 1,145 cells drew 0.301 mA and its 26 stacks delivered
0.301 mA). The VSS taps of r61 carried 60.97 mA by magnitudes, 9.5% more than
the 55.67 mA drawn. A strap node inside each north VSS pin, 9 um below its
middle, collects current from the straps below and passes it out of the pin to
a strap node outside, from which it returns to the pin's middle. Magnitudes
counted this current twice, 2.66 mA over the three north pins. The net flow
across the pin's edge counts it once, and the VSS taps of r61 then add up to
55.65 mA.

``make em-network`` runs the check on a small network for each net
(``tests/cases/em_network.py``) whose currents are worked out by hand, and
compares 72 figures, all of which agree. The network holds a Metal5 strap with
current both ways (its cross-section reads 0.090 mA against a net flow of
0.060 mA, and would read 0.120 mA if taken at a node), a Via1 array with
current up and down (0.005 mA a cut against 0.00125 mA from the net flow), a
strap node inside a tap pin, and two rails fed from their stacks.
``make em-network-fails`` plants four faults in that network (a tap current
that does not add up, a counterflow strap, a two-way via array and a rail
whose stacks do not deliver its draw) and passes only if the check fails each
with its own line. ``make em-check-fails`` plants three faults in the currents
of the routed layout (an overloaded Metal5 strap, a TopMetal1 strap that fails
only at the design point, and north VSS taps that feed nothing). The three
targets pass on commit 4aee658, ``em-check-fails`` with the currents of r76.

In r76 the grid was solved at 77.2 mW, the power of the MBIST run (see IR
drop). The worst element of each layer is given below.

==========  =============================================  ========  ===========  ========  ========
layer       worst element                                  current   density      of limit  limit at
==========  =============================================  ========  ===========  ========  ========
TopMetal1   VDD strap of the south tap at one third,       17.49 mA  0.97 mA/um   18.5%     416.9 mW
            inside the pin
TopVia1     VDD rail stack of 4 cuts at (840.84, 98.28)    0.236 mA  0.236 a cut  48.1%     160.4 mW
Metal5      first VDD strap of ``cc_bank3``, east end      0.94 mA   0.31 mA/um   44.9%     171.9 mW
Metal4      VDD pin of ``lsp_tab0`` under the middle       0.43 mA   0.15 mA/um   21.7%     355.1 mW
            north VDD tap
Via4        VDD array of 54 cuts over ``evq_ram``          0.286 mA  0.021 a cut  15.1%     510.6 mW
Via1-3      VDD rail stack of 4 cuts at (435.08, 1323.00)  0.066 mA  0.017 a cut  11.8%     652.8 mW
Metal1      VSS rail at y = 26.46 um, rail model           0.073 mA  0.17 mA/um   47.5%     162.4 mW
==========  =============================================  ========  ===========  ========  ========

Every element stays under its limit at the peak, and the first reaches it at
160.4 mW, above the design point. The worst TopVia1 array is the rail stack on
the VDD strap at x = 835 um, one pitch west of the south VDD tap and beside the
east halo of ``actq_ram``. The worst Metal5 piece is the end of the first VDD
strap of ``cc_bank3`` (y = 348.42 um), where it joins the strap of the south
VDD tap. The worst Via1 to Via3 stack is the first one left on the VDD strap of
the north tap at one sixth, 374 um below the edge, just below the freed zone.
The Metal1 figure lies on a VSS rail 15 um above the south edge of the core,
between its stacks on the VSS straps at x = 1359 and 1459 um. The solved
network's own worst Metal1 piece (0.11 mA at x = 1174 um, y = 102 um) would
reach its limit at 103.7 mW, and is not judged. The currents rest on the same
typical-corner power as the IR drop.

Metal density
~~~~~~~~~~~~~

``make density-check`` steps a 200 um window by 100 um over the GDS. In the
worst window of r76 Metal5 is 43.8% full (x = 900 to 1100 um, y = 0 to 200 um,
around the south taps at one third) and TopMetal1 54.0% (x = 1300 to 1500 um,
y = 1200 to 1400 um), supply and signal wires together, against the kit's
maximum densities of 60% and 70%. The GDS has no metal fill, and over the
whole block Metal1 to Metal5 lie under the kit's minimum densities.

IR drop
~~~~~~~

The static drop must stay under 2% at 1.25 times the peak power, so under
1.6% at the peak power. Sign-off analysed the database of record of r76 over
the window of the MBIST run (25,818 to 76,700 ns), with the ten tap pins as
ideal sources.

===============================  =============  ================  ================
workload, window                 power          VDD drop          VSS drop
===============================  =============  ================  ================
MBIST on all 12 macros           77.2 mW        5.23 mV (0.44%)   5.03 mV (0.42%)
MBIST scaled by 1.25             96.5 mW        0.54%             0.52%
functional workload              54.7 mW (r77)  not measured      not measured
===============================  =============  ================  ================

Of the 77.2 mW, the macros draw 66.2 mW, the clock network 5.3 mW, the flops
4.4 mW and the other logic 1.3 mW. The functional figure comes from sign-off's
power check alone, run on the bench run ``workload`` on the result of r77,
whose layout is that of r76. The worst VDD drop is at a leaf clock buffer in
the channel below ``evq_ram`` (x = 1501 um, y = 105 um), and the worst VSS drop
is at the SRAM clock feeder of the middle third, in the channel between
``pw_tab0`` and ``pw_tab1`` (x = 1479 um, y = 669 um). Both power figures use
the typical Liberty (1.2 V, 25 C) and activity from a simulation without cell
delays, which leaves out glitch power, so they and the drop are estimates.

The window is the whole MBIST run, which the bench marks from the ports. On
r64 the clear of the memories alone (70.0 to 74.5 us) drew 80.1 mW, 3% more
than the 77.6 mW of the whole run on that layout. Over that window the drop
and the current ratios at the peak would read about 3% higher. The 150 mW
design point does not depend on the window.

``make ir-estimate`` repeats the analysis at 150 mW on the placed design, with
the activity of every net scaled alike (0.407). On the placed design of r76 it
reads 1.46% on VDD and 1.48% on VSS, within the 1.6% limit. The worst cells
are clock gates in the gaps beside the centre column (VDD at x = 2009 um,
y = 1520 um, VSS at x = 1884 um, y = 812 um). On r71, a layout of the first
four-lane outline (2696.16 x 1685.88 um) with the filled edge bands, it read
1.58% on VDD and 2.10% on VSS, over the limit, with the worst cell a clock gate
at x = 1874 um. The cause of the difference was not examined.

Taps
~~~~

VDD and VSS each enter at five TopMetal1 pins of 20 um at the ends of
TopMetal1 straps. Each pin is on the strap of its net nearest its planned
position. The north pins reach from y = 1677.22 um to the north edge at
1697.22 um, and the south pins from the south edge to y = 20 um. The planned
position of the last south tap is 80 um west of the keep-out's west edge. The
current of each pin is that of r76 at the MBIST peak, which ``make em-check``
reads as the net flow across the pin's edge.

=====  =====  =====================  ===================  ========  =====
net    edge   planned x (um)         pin x (um)           current   share
=====  =====  =====================  ===================  ========  =====
VDD    north  452.41 (1/6)           426.08 to 444.08     16.79 mA  26.1%
VDD    north  1356.96 (1/2)          1326.08 to 1344.08   16.88 mA  26.2%
VDD    north  2261.51 (5/6)          2226.08 to 2244.08   6.25 mA   9.7%
VDD    south  904.55 (1/3)           926.08 to 944.08     18.73 mA  29.1%
VDD    south  2383.92 (keep-out)     2326.08 to 2344.08   5.65 mA   8.8%
VSS    north  452.41 (1/6)           450.08 to 468.08     17.05 mA  26.5%
VSS    north  1356.96 (1/2)          1350.08 to 1368.08   17.90 mA  27.8%
VSS    north  2261.51 (5/6)          2250.08 to 2268.08   7.14 mA   11.1%
VSS    south  904.55 (1/3)           850.08 to 868.08     16.83 mA  26.2%
VSS    south  2383.92 (keep-out)     2350.08 to 2368.08   5.38 mA   8.4%
=====  =====  =====================  ===================  ========  =====

The pins of each net add up to 64.30 mA, against the 64.33 mA that the net
draws at 77.2 mW. The taps at one sixth, one half and one third carry 26% to
29% of their net each, and the two taps of each net near the east edge 8% to
11%.

Clock tree
----------

``clk`` enters at the middle of the south edge. The router builds the tree
with ``sg13g2_buf_16`` at the root and ``sg13g2_buf_4`` to ``sg13g2_buf_16``
below it, at most 8 sinks a buffer (the Liberty fanout limit) and a skew bound
of 0.15 ns. Clock nets route on Metal2 to Metal4 (see Routing layers). The
runs that led to the tree through the clock gates are recorded in *Clock tree
through the clock gates*.

Clock gates
~~~~~~~~~~~

All but six of the 7,068 ``clk`` flops are clocked through one of 181 gates,
and 46 of the 65 ``jtag_tck`` flops through two more. The gating report of
r76 counts 7,108 of the 7,133 flops behind its 183 gates (99.6%). The sinks of
the tree above the gates are mostly the gates themselves. The tree is built in
one pass through the gates. Each gate is a sink of the tree above it and
drives a subtree of its own, two buffers or more in r76, and the tree is
balanced so that the registers behind every gate and the free registers have
the same latency. A gate's clock pin therefore leads its registers by the gate
and its subtree (0.57 ns in the median, 1.09 ns at most after the ECO stage),
and its enable has that much less time than a D input. No gate enable may
depend on a ready input, as the specification requires, and the tree, route
and ECO stages stop when a ready input reaches one.

=================================  ======================  ======================
figure                             after the tree          after the ECO stage
=================================  ======================  ======================
``clk`` latency, registers, slow   1.84 to 1.99 ns         1.83 to 2.21 ns
skew, as the tree builder reads    113 ps                  not measured
buffers and wire of ``clk`` tree   1,408, 258 mm           not measured
``jtag_tck`` latency and skew      0.99 to 1.03 ns, 40 ps  not measured
worst enable setup slack, slow     1.677 ns                1.746 ns
worst enable hold slack, fast      0.338 ns                0.356 ns
=================================  ======================  ======================

Each gate's subtree spans the registers of its group, which lie where their
data paths put them, up to a few hundred micrometres apart. The stages write
the lead and enable slack of every gate to ``clock_gates.rpt``, from which the
``clk`` latencies above are taken. The tree builder reads 1.81 to 1.92 ns on
its own estimate of the wires. The ``jtag_tck`` tree has 37 buffers and 5.7 mm
of wire.

The placer leaves a gate beside the logic of its enable, 138 um from the
centroid of its registers in the median and up to 1,054 um in r76. The tree
builder then moves each gate towards its registers, to 15 um in the median and
369 um at most (``build/cts/gate_places.rpt`` and ``gate_places_tree.rpt``).
A trial that moved every gate to its centroid before the tree (r52) gave 21 ps
more skew and 99 more buffers at the same wire length, so the flow leaves the
placement of gates to the tree builder.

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
(0.75 ns is required). None was needed in r76, where the latest SRAM led by
0.86 ns when the branch was built. The branch and any delay buffers are fixed
before timing repair.

================================  ===============  ===============  ===================
figure                            after the tree   after routing    after the ECO stage
================================  ===============  ===============  ===================
mean flop latency, slow           1.93 ns          1.97 ns          1.97 ns
SRAM clock lead, slow             0.99 to 1.05 ns  0.76 to 1.04 ns  0.76 to 1.04 ns
mean flop latency, fast           0.86 ns          0.86 ns          0.86 ns
SRAM clock lead, fast             0.38 to 0.42 ns  0.21 to 0.43 ns  0.21 to 0.43 ns
fast lead over slow lead          0.37 to 0.41     0.28 to 0.41     0.28 to 0.41
================================  ===============  ===============  ===================

The figures after the tree are on estimated wires
(``build/cts/sram_clock.rpt``), and the others on extracted wires
(``build/route/sram_clock.rpt`` and ``build/eco/sram_clock.rpt``). After
routing the lead of ``lsp_tab0``, ``lsp_tab1`` and ``sec_tab`` is 0.76 ns at
the slow corner and 0.21 ns at the fast, above the required 0.75 ns but under
the planned 0.85 ns. No SRAM leads by more than the 1.1 ns upper bound.

The fast lead is 0.28 to 0.41 times the slow one, not the 0.52 of a clock
buffer's Liberty delays at a fixed input slew. The lead is the mean latency of
the flops less that of an SRAM clock pin. After the ECO stage the register tree
has 1.01 ns more cell delay than the branch at the slow corner (1.712 against
0.702 ns), and the branch 0.09 ns more wire delay than the tree (0.347 against
0.258 ns). The cells take 0.39 times as long at fast as at slow, because every
input slew in the tree shrinks with the corner as well and the 5% derates, late
at slow and early at fast, take a further 0.95 / 1.05 off. The wires take about
0.75 times as long. At fast this leaves 0.39 ns of cells less 0.06 ns of wire,
so the part of the lead that the branch's wire takes back shrinks less than the
rest. The derivation is recorded in *SRAM clock offset at the fast corner*.

``build/eco/sram_hold.rpt`` times every SRAM input that has a path at the fast
corner, 2,052 pins, and gives the fast lead at which each would meet hold with
its hold cells taken out. It reads the flow constraints, whose hold
uncertainty on the SRAM clock pins is 0.2 ns, 0.15 ns more than the
specification's 0.05 ns.

=========  =====  ==========  ==========  ===========  ==========
pins       timed  worst (ns)  with hold   hold cells   lead
                              cells       on paths     needed (ns)
=========  =====  ==========  ==========  ===========  ==========
address    122    0.128       102         198          0.389
bist       848    0.158       833         1,972        0.503
control    38     0.378       7           8            0.037
data       626    0.095       501         905          0.521
mask       418    0.136       418         1,007        0.490
=========  =====  ==========  ==========  ===========  ==========

At the flow's uncertainty every macro needs more than its own fast lead, and
hold repair covers the difference with 1,159 hold cells on the worst paths of
the SRAM inputs. At the specification's uncertainty the pins would need about
0.15 ns less. The worst hold slack at an SRAM input after the ECO stage is
0.095 ns at the fast corner, as the flow times it. Sign-off finds no hold miss
at any corner, with 0.077 ns or more at the fast corner (a register path of
``cfg``), and its worst setup slack is 0.234 ns at the slow corner, from
``u_walker.s2_valid`` into ``sec_tab``.

Trunk
~~~~~

The nets from the root through the second level of each clock's tree are
routed with a non-default rule of double width and double spacing. This holds
for ``clk`` and for ``jtag_tck``, the two ports of ``clock_trunk_ports``. The
levels are counted from the clock port. Its net is level 0, and so are the
nets of any delay buffers between the pin and the register tree, which count
as part of the root. Every buffer, inverter or clock gate whose clock input is
on a net of level n drives a net of level n + 1, so a gate counts as a level
like a buffer, and a gate on a level 0 or level 1 net makes its own net a trunk
net. The tree stage gives the rule to these nets, the ECO stage draws their
narrowed pieces again, and the layout check holds them to the rule, all three
from the same derivation (``flow/clock_trunk.tcl``). In r76 no gate sits on
the first two levels and the branch has no delay buffer. The ``clk`` trunk is
the port's net, the root buffer's net and its two children, and the four nets
of the SRAM branch. The ``jtag_tck`` trunk is the port's net, the root
buffer's net and its two children. The table gives the layout check of r76.

========  =====  ===========================  ===========  ============
clock     level  net                          wire (um)    narrow (um)
========  =====  ===========================  ===========  ============
clk       0      ``clk``                      135.7        0
clk       1      ``clknet_0_clk``             1,205.1      0
clk       1      ``sram_clock_feeder_net``    3,679.8      0
clk       2      ``clknet_1_0_0_clk``         709.2        0
clk       2      ``clknet_1_1_0_clk``         1,077.6      0
clk       2      ``sram_clock_feeder_1_net``  3,231.3      1.16 at pins
clk       2      ``sram_clock_feeder_2_net``  7.8          0
clk       2      ``sram_clock_feeder_0_net``  2,582.8      1.16 at pins
jtag_tck  0      ``jtag_tck``                 370.3        0.62 at pins
jtag_tck  1      ``clknet_0_jtag_tck``        437.9        0
jtag_tck  2      ``clknet_leaf_0_jtag_tck``   13.2         0
jtag_tck  2      ``clknet_leaf_1_jtag_tck``   87.3         0
========  =====  ===========================  ===========  ============

The rule holds on every routed piece of these 13,538 um, except 2.94 um at
pins. The router draws a trunk wire at the default width near a pin. Where a
trunk leaves or joins the Metal3 track over a supply rail, it turns beside a
rail via stack and draws the turn at the default width to pass the stack's
pad. The ECO stage therefore draws every such piece again at the rule's
width, wherever the rule's spacing to other metal holds. A piece is widened
in place, a single turn is moved along its wires by up to 2 um, and a jog of
several turns between two wide wires is drawn as one wide turn at the nearest
place that has room, the wires growing or shrinking to meet it. Where only
signal wires are in the way, whether of a piece or of such a turn, they are
taken away and routed again, and the redraw runs once more. In r76 the first
pass widened 46 pieces, six of them in place of signal wires, and drew one jog
as one turn, and the second pass widened one more piece
(``build/eco/trunk.rpt``). The three pieces left narrow end at pins. The
layout check counts a narrow piece as pin access only if it reaches within
0.5 um of a pin of its net and is at most 2 um long, and every wide piece keeps
0.42 um or more from the metal of other nets. The rule on ``jtag_tck`` and the
2 um bound are recorded in *Trunk rule on jtag_tck*.

Scan
----

Every flop is swapped for its scan twin after the floorplan, pin for pin, with
its scan enable on ``scan_en``. After global placement the flops are stitched
into eight chains by place, along a serpentine over bands of 40 um. Chains 0 to
6 take the 7,068 ``clk`` flops in seven even shares (1,009 flops in chains 0
and 3, 1,010 in the others). Chain 7 takes the 65 ``jtag_tck`` flops, with
the falling-edge flops at its head. The 7,133 flops are all in a chain. No
chain ends on a synchronizer's first stage (a register named ``meta``). Each
chain starts at its ``scan_in`` pin and ends at the buffer that synthesis put
before its ``scan_out`` pin. Repair then builds a buffer tree on ``scan_en``.
The scan shift simulation of the routed netlist passes on r76 (8 chains, 1,310
shift cycles at 40 ns).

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
TopMetal1. In r76 seven leaf nets below the gates reach Metal5, six of them
across one SRAM (``sec_tab``, ``lsp_tab0`` or ``pw_tab1``) over at most about
240 um. No track is made on TopMetal2, and no supply shape, pin or via of the
block reaches it.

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

The routed layout has four more checks, and the supply current check has a
test of its own. Each has a ``-fails`` target that runs it on planted faults.

==================  ===========================================================
target              what is held
==================  ===========================================================
``em-check``        every grid segment and via array under its limit at
                    the peak power, no layer at its limit below the design
                    point, the listed currents adding up at every grid node
                    that no cell, macro pin or tap joins, the stacks of each
                    rail delivering its cells' draw within 1%, and the tap
                    pins carrying each net's current within 1%
``em-network``      the same check on a network worked out by hand, figure
                    for figure, and with ``em-network-fails`` its four planted
                    faults (tap, counterflow strap, two-way via array, rail)
``layout-check``    cells and macros from 53.5% to 54.5% of the core less
                    the keep-out, spare cells counted, the trunk rule's
                    width and spacing on every routed piece of the ``clk``
                    and ``jtag_tck`` trunk nets, with a narrow piece counted
                    as pin access only up to 2 um, and no shape of any layer
                    in the keep-out of the GDS
``density-check``   Metal5 and TopMetal1 under the kit's maximum density in
                    every window
``spare-check``     on a layout with spare modules, every standard cell
                    within 250 um of a module centre, each module complete
                    and held in place, its inputs on its own tie-lows within
                    the fanout limit, its logic outputs open, its gate on the
                    ``clk`` tree, closed in function and clocking its two
                    flops alone, and the flops reset from the reset bypass
                    and each in a ``clk`` scan chain
==================  ===========================================================

The flow stops on an unconstrained endpoint (floorplan and global placement),
on a constraint that matches nothing (every stage that reads the SDC), on an
illegal macro place (floorplan), on a supply shape that reaches no tap
(power grid and placement), on a tap strap missing from the straps that an
edge band joins (power grid), and on a ready input that reaches a clock gate's
enable (tree, route and ECO stages). ``make gate-enable-fails`` runs the last
check on the placed tree with ``act_ready`` planted into the enable of the
response gate of ``cfg`` and passes only if the check fails there.

Status
------

Run r76 built the layout of record from a clean clone of commit 4aee658 into
an empty build folder and went through every stage to the merged GDS.
Detailed routing ended with no violation and no antenna violation, and so did
the ECO stage after it. The ECO stage read setup on the extracted wires three
times (0.055, 0.276 and 0.342 ns) and repaired after the first two readings,
adding 2 buffers, resizing 17 cells and rerouting 40 nets in all. Sign-off
passed on r76 (SIGNOFF PASS, 29 checks passed, lock, frozen, rebuilt, levels
and record not applicable), with 0.234 ns of setup slack at the slow corner and
0.077 ns of hold slack at the fast corner. Its DRC did not check density.

Of the project's own checks that ``make signoff`` runs after sign-off, the scan
shift, four-state simulation, MBIST fault, supply current, layout, density and
gating checks passed on r76. The hand-off check failed its IR group alone,
because it compared the rounded percentages of the IR report (0.54% at 1.25
times the peak against 1.25 times 0.44%). It now compares the millivolt
figures. Run r77 rebuilt the same layout from a clean clone of commit 5b2d4e6,
and on it sign-off passed again and all eight own checks passed, the hand-off
check with all 16 groups (*Sign-off of the four-lane design*).

``make em-network`` and ``make em-network-fails`` pass on commit 4aee658,
``make em-check-fails`` passes with the currents of r76, and ``make
ir-estimate`` reads 1.46% and 1.48% on the placed design of r76. The floorplan
check was not run on r76. The GDS has no metal fill, the functional workload
was analysed for power alone (on the result of r77), the drop over the MBIST clear window
was not analysed on r76, and the skew and buffers of the tree after the ECO
stage were not measured.
