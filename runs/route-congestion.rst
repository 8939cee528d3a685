Global routing congestion
=========================

Runs r01 to r04 in ``runs.csv``.

Global routing of the placed design stopped with a third of the die over
capacity, all of it on vertical tracks. The router named a band across the die
that no route could cross:

.. code-block:: text

   [WARNING GRT-9012] 33% of the die asks for more than detailed routing can fill, up to 550% near (864.0, 849.6) um.
   [WARNING GRT-1285] 4503 nets must cross the edge of the area from (0.0, 518.4) to (2581.4, 1008.0) um,
   but at these settings the router counts 1075 tracks across it, so the route can't finish.

Cause
-----

Two faults added up.

The power grid joined every Metal1 rail to the Metal5 strap lying over it. The
two shapes overlap along the whole row, so each join was one via array as long
as the rail (5,661 cuts in one row, ``via1_2_2321140_440_1_5661_410_410`` in
the grid DEF), stacked from Via1 to Via4. Its Metal2 and Metal4 pads form a bar
across every vertical track of the die, repeated at every Metal5 strap, about
every 15 um. A vertical route could therefore cross a strap only on TopMetal1,
and the 1,075 tracks of the band are the TopMetal1 tracks left between the
supply straps. The 4,503 nets are those with pins on both sides of the band's
edge, which is ordinary traffic for a band a third of the die tall.

The scan stitching sorted the flops by their place along the band and only
then by band, so that consecutive flops of a chain stood at about the same x
but anywhere in y. Of the 802 nets that ran from below the west back-to-back
macro pair to above it, 618 were chain links (a flop's Q to the next scan
input).

Fix
---

The Metal1 rails now join only the TopMetal1 straps of their net, through one
via stack of four cuts at each crossing, as the kit's own grid does. The core
Metal5 straps lie in the middle of a row, between the rails, and join only the
TopMetal1 straps, so Metal5 lays no via on the rows. The scan flops are sorted
by band first, so that each band of 40 um is one sweep.

==========================  ===========  =============  ===============  ============
run                          rail vias    scan order     overflow         wirelength
==========================  ===========  =============  ===============  ============
r01, flow before the fix     bars         x first        33% of the die   not reached
r02                          bars         band first     44,637           6.16 m
r03                          stacks       x first        7,612            7.98 m
r04                          stacks       band first     0                3.89 m
==========================  ===========  =============  ===============  ============

Overflow is the total of the router's final congestion report. Runs r02 and
r04 were on the same netlist. Run r03 was on an earlier synthesis of the
changing RTL (31,404 cells against 31,210), which does not change the
comparison. In r04 no gcell is over capacity and the fullest one is at 112% of
what detailed routing is expected to fill.

Not checked
-----------

Fences and other macro arrangements were not tried, since the two faults
account for the overflow.
