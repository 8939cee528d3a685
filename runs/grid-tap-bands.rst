Supply EM at the taps
=====================

Runs r61, r64 and r67 to r71 in ``runs.csv``, with the figures of r74 and
of the layout of record, r76. The EM figures come from ``make em-check`` on
the currents of sign-off's static IR analysis at the MBIST peak. Each is the
power at which the element reaches its EM budget, and the grid is sized for
150 mW.

Release 1.0 (r61) missed that design point on a Metal1 rail at 84.8 mW and on
a Metal5 band strap beside the south VDD tap at 135.4 mW, and its VSS taps
read 60.97 mA against the 55.67 mA that the net draws. The four-lane layout of
commit 6023abc (r64) read as follows with the same check:

.. code-block:: text

   Metal1     VDD  rail         0.2894 mA/um      0.350 mA/um    82.7%   93.9 mW  0.13 mA on 0.44 um at (1928.57, 650.16)
   Via4       VSS  array        0.0287 mA/cut     0.140 mA/cut   20.5%  378.2 mW  1.034 mA over 36 cuts at (463.29, 1424.78)
   Metal5     VDD  strap        0.3582 mA/um      0.700 mA/um    51.2%  151.7 mW  0.93 mA on 2.60 um at (342.22, 1672.65)
   FAIL supply em: 1 over the limit, under the design point or not read

Three changes followed: the check's method, the reach of the SRAM straps
kept off a tap's strap, and a denser edge band near each tap.

Method on net flows
-------------------

The solved network lists each resistor's current as a magnitude. The check
summed those magnitudes across a cross-section, over a via array and across
a tap pin's edge, so current that crossed one way and back counted twice.
Each resistor is now oriented by its two node voltages where both are
listed, and otherwise by Kirchhoff's current law at the grid nodes that no
cell, macro pin or tap joins, anchored at the middle of each tap pin. A
cross-section, taken between nodes, carries the larger of its net flow and
its largest resistor. A via array's cut carries its largest resistor over
the cuts that the resistor stands for. A resistor whose direction stays
unknown counts at its full current wherever that raises a figure, which
widened the worst element by at most 0.0003 mA on r61 and 0.0045 mA on r64.
A grid node whose currents do not add up fails the check.

The VSS excess of r61 came from the north pins. Inside each north VSS pin, 9
um below its middle, lies a node of the tap's strap. It collects the current of
the straps below and passes it out of the pin to a strap node outside, from
which it returns to the pin's middle. The magnitudes counted these 2.66 mA
twice over the three north pins. With net flows the VSS taps of r61 carry
55.65 mA against 55.67 mA drawn:

============  ================  ================
VSS tap       magnitudes (mA)   net flows (mA)
============  ================  ================
north 459     16.87             14.96
north 1259    18.65             16.31
north 2159    7.52              6.46
south 859     13.32             13.32
south 2259    4.60              4.60
============  ================  ================

Metal1 rail
-----------

The worst Metal1 piece of r61, on the VSS rail at y = 1039.50 um from x =
1844.20 to 1844.82 um, carries 0.1213 mA. At each end the only other listed
branch is the next rail piece (0.0128 and 0.0162 mA), so at least 0.105 mA
passes through branches that the current file does not list, while the cells
with a pin there draw 0.1 to 0.6 nA. The rail as a whole adds up, since its
1,145 cells draw 0.301 mA and its 26 stacks take 0.301 mA. The IR analysis
ties all pin rectangles of a cell's supply pin to one node through 1 mOhm
links and leaves those links out of the current file. The cells therefore
bridge the rail, and the solved rail conducts far better than its metal
(0.8 Ohm against 29 Ohm between x = 1762 and 1857 um under scan flops), so
it carries current past its own stacks in parallel with the straps. On r64
the worst piece (VDD, y = 650.16 um, x = 1928.57 to 1929.62 um) carries
0.127 mA with neighbours under 0.001 mA, where ``clkbuf_leaf_47_clk`` draws
0.036 mA and all cells between the stacks at x = 1835 and 2035 um draw 0.062
mA. The figure is an error of the solved network, not a cell's draw.

The rails are now judged on a model of their own metal. Each followpin rail
is split at its rail stacks, every cell's draw from the power table is placed
at its pin, each stack is held at the terminal voltage of the nearest cell on
its rail, and each segment is solved with the LEF sheet resistance of 0.135
Ohm a square. The stacks of each rail must deliver its cells' draw within 1%
in the model and in the solved network. The solved network's Metal1 figure
stays in the report as one line that is not judged.

``make em-network`` checks the method on a network worked out by hand, and
``make em-network-fails`` plants four faults (tap imbalance, counterflow
strap, two-way via array, rail), each of which must be reported with its own
lines and figures. Per layer, old method against new:

========================  ===========  ===========  ===========  ===========
limit reached at (mW)     r61 old      r61 new      r64 old      r64 new
========================  ===========  ===========  ===========  ===========
MBIST peak                66.8         66.8         77.6         77.6
Metal1                    84.8         126.7        93.9         150.8
Via1 to Via3              534.9        534.9        483.6        483.6
Metal4                    217.5        217.5        268.5        268.5
Via4                      534.9        534.9        378.2        378.2
Metal5                    135.4        135.4        151.7        151.7
TopVia1                   218.7        121.5        620.6        349.8
TopMetal1                 353.5        386.9        361.4        374.2
verdict                   FAIL         FAIL         FAIL         PASS
========================  ===========  ===========  ===========  ===========

The new Metal1 figures are the rail model's. The solved network's line still
reads 84.8 mW on r61 and 93.9 mW on r64. Net flows alone changed only
TopMetal1 and the VSS taps. Judged by its largest resistor, a 2-cut VSS
TopVia1 array of r61 at (1050.80, 202.23) reaches its budget at 121.5 mW,
because one resistor carries 0.269 mA for one cut against the 0.150 mA a cut
of the even share. Release 1.0 is not rebuilt, and its miss stands with this
third layer added.

SRAM strap reach (r67, r68)
---------------------------

The SRAM straps within 250 um of a tap stayed off the tap's own strap. In the
four-lane layout ``cc_bank0`` lies 168 to 359 um below the west north taps
(VDD 435, VSS 459), with strap pairs at 195, 233, 271, 309 and 347 um. Three
pairs stayed joined to the tap strap and formed the macro shunt of r16 again,
which is the Via4 array of 36 cuts with 1.034 mA at 251 um below the north
edge in r64.

The reach is now the far edge of the first macro under each tap strap. Run
r67 also freed the strap of rail stacks to that edge plus 100 um (210 rail
stacks). The Via4 array was gone (Via4 at 431 mW), and Metal5 reached its
budget at 141.6 mW. Run r68 frees the rail stacks to the macro's far edge plus
its halo, or 100 um where no macro lies under the tap, which removes 138 rail
stacks. The first rail stack below the freed zone then carries the most of
Via1 to Via4:

.. code-block:: text

   Via4       VSS  array        0.0308 mA/cut     0.140 mA/cut   22.0%  350.9 mW  0.123 mA over 4 cuts at (459.08, 1304.10)
   Metal5     VDD  strap        0.3808 mA/um      0.700 mA/um    54.4%  141.7 mW  0.99 mA on 2.60 um at (342.22, 1672.65)

The grid stage of r68 keeps 20 SRAM arrays off 6 tap straps. Its router
setup slack of +0.235 ns at the ECO stage lies on a long weak net to an SRAM
address pin. Run r68 was kept. The Metal5 figure is the north edge band, which
the next runs treat.

Edge bands near the taps (r69 to r71)
-------------------------------------

A tap's TopMetal1 strap hands its current to the Metal5 straps of the edge
band, which carry it sideways to the next TopMetal1 strap of the net. In r64
the north band carried 0.80 to 0.93 mA in the first pitch on either side of
the 1/6 and 1/2 taps and at most 0.22 mA in the second. At the south taps the
VSS band carried 0.91 mA one pitch west, and the VDD band 0.76 mA in its
second pitch west on its way to ``actq_ram``, below which the band is the only
Metal5 of the net. The south band began 28 um above the core, so the rows
nearest the tap pins held no strap. Beside the 5/6 taps and the keep-out the
band carried at most 0.39 mA, with no crowding at the keep-out's corner.

A band strap cannot be widened past 2.6 um, because the other net's
rail-stack pads stand beside it (see *Metal5 strap spacing*). The band is made
denser instead. Near each tap a 2.6 um strap of the tap's net is placed in
every free row of the 120 um band, so that each band strap gets a twin, and
the south band is filled down to the first row. Each added strap runs from
the tap's strap out to the reach, joins every TopMetal1 strap of its net that
it crosses, and stops at macro halos and at the keep-out. The final setting
is ``tap_band_reach {north 100.0 south 200.0}``, 80 straps. Runs r69 to r71
are built on r64 and judged by the magnitude method:

================================  ==========  ==========  ==========  ==========
figure                            r64         r69         r70         r71
================================  ==========  ==========  ==========  ==========
reach north / south (um)          none        100 / 100   200 / 200   100 / 200
Metal5 worst (mW)                 151.7       182.3       196.7       198.5
worst band strap (mW)             151.7       182.3       203.6       201.5
Metal4 (mW)                       268.5       341.1       363.9       355.4
Via4 (mW)                         378.2       400.1       597.4       442.0
TopVia1 (mW)                      620.6       692.6       774.1       796.9
Via1 to Via3 (mW)                 483.6       400.1       597.4       442.0
solved Metal1 (mW)                93.9        93.9        118.4       90.7
Metal5 / TopMetal1 worst window   30.8% /     43.2% /     47.9% /     44.1% /
                                  52.8%       54.0%       51.9%       52.8%
IR drop at peak, VDD / VSS        0.56% /     0.46% /     0.44% /     0.46% /
                                  0.48%       0.42%       0.42%       0.42%
band tracks closed, N / S         112 / 102   254 / 230   254 / 230   254 / 230
setup / hold, ECO stage (ns)      1.060 /     0.908 /     0.764 /     1.194 /
                                  0.113       0.114       0.090       0.083
================================  ==========  ==========  ==========  ==========

The band tracks are counted across x = 385 um in the north band (of 286) and
x = 885 um in the south band (of 285). In r69 the worst Metal5 strap moved to
the south band in the second pitch west of the south VDD tap. In r70 and r71
it is an SRAM strap over ``pw_tab1``, and the worst band strap of r71 is the
lowest south VSS row. The magnitude method counted the TopMetal1 strap twice
at a pin edge in r69 to r71 (194.6 mW in r71). The real current is at most
the tap's 18.75 mA, about 385 mW. Past the first pitch the north band carried
at most 0.18 mA, so r71 stops the north rows at the neighbouring straps and
leaves those Metal5 tracks to the router. Metal5 signal wire near the taps
fell from 33.6 to 18.6 mm, and over the block from 712 to 696 mm. The
placer's routing estimate (top 5% horizontal) rose from 0.872 to 0.936.
Timing moved with placement from run to run, on the input ports
``act_ready`` and ``cfg_out_ready`` with their hold cells.

Sign-off's DRC, LVS, grid and IR checks passed on r71, with an IR drop of
0.456% and 0.416% at the peak and 0.57% and 0.52% at 1.25 times the peak.

Result
------

The layout of record (r76) joins r68 and r71 on the outline of r72 (see
*Setup closure of the four-lane layout*). Its grid stage reports:

.. code-block:: text

   power grid: 10 sram via arrays removed over rail stacks, 4 rail cuts removed under sram arrays
   power grid: 20 sram via arrays removed from the straps of 6 taps
   power grid: 138 rail stacks removed from the tap straps
   power grid: 80 metal5 straps added to the edge bands beside the taps

Its supply EM check, run by ``make signoff``:

.. code-block:: text

   Metal1     VSS  rail         0.1663 mA/um      0.350 mA/um    47.5%  162.4 mW  0.0732 mA on 0.44 um from x = 1359.08 to 1360.32 at y = 26.46, between the stacks at x = 1359.08 and 1459.08
   Metal5     VDD  strap        0.3142 mA/um      0.700 mA/um    44.9%  171.9 mW  0.94 mA on 3.00 um from x = 920.89 to 927.10 at y = 348.42
   TopVia1    VDD  array        0.2357 mA/cut     0.490 mA/cut   48.1%  160.4 mW  0.236 mA a cut, 0.236 mA in the largest of 4 resistors over 4 cuts, net flow 0.235 mA, at (840.84, 98.28)
   solved network's Metal1, for comparison and not judged: VSS rail, 0.11 mA on 0.44 um from x = 1174.01 to 1174.27 at y = 102.06, 74.4% of the limit, reached at 103.7 mW
   the worst element reaches its limit at 160.4 mW, against the design point of 150.0 mW
   PASS supply em: every grid segment and via array under its limit up to the design point

=============================  ============  ============  ============
limit reached at (mW)          r64           r74           r76
=============================  ============  ============  ============
MBIST peak                     77.6          77.2          77.2
Metal1, rail model             150.8         162.5         162.4
Via1 to Via3                   483.6         652.7         652.8
Metal4                         268.5         355.1         355.1
Via4                           378.2         510.5         510.6
Metal5                         151.7         171.9         171.9
TopVia1                        349.8         160.4         160.4
TopMetal1                      374.2         416.9         416.9
Metal5 / TopMetal1 window      30.8% /       43.8% /       43.8% /
                               52.8%         53.9%         54.0%
verdict                        PASS          PASS          PASS
=============================  ============  ============  ============

All three columns are by the new method. The worst Metal5 element is now a 3
um SRAM strap at the east end of ``cc_bank3``, whose east edge lies 0.48 um
under the strap of the south VDD tap (x = 926.08 to 944.08 um). The macro
starts 336 um above the south edge, beyond the 250 um within which the first
macro under a tap is taken off the tap's strap, so its straps stay joined to
that strap. No band strap leads. The worst element of r76 is a 4-cut TopVia1
array in the south band on the VDD TopMetal1 strap at x = 835 um, one pitch
west of the south VDD tap, 7% above the design point. None of the worst
elements lies east of x = 1400 um, so none is near the keep-out corner. The
taps of each net add up to 64.30 mA, and the south VDD tap carries the most
(18.73 mA). The IR drop at the peak is 0.436% on VDD and 0.419% on VSS.

Not checked
-----------

The macro supply pins are tied to their nodes in the same way as the cells,
so the Metal4 and Metal5 figures over the macros may carry the same error as
the solved rails. This was not examined. Runs r67 to r71 were judged only by
the magnitude method, and r67, r69 and r70 only on the figures above.
``make ir-estimate`` on the placed design of r71, with its activity spread
evenly at 150 mW, fails at 1.58% on VDD and 2.10% on VSS (1.66% and 1.98% on
r64), worst at a clock gate near x = 1874 um in the centre column. It was not
run on the layout of record. The peak is the whole MBIST run, and the clear
window of 70.0 to 74.5 us drew 80.1 mW on r64, 3% more, by which the EM
ratios at the peak would rise. The 150 mW design point does not depend on it.
