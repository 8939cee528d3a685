Clock trunk rule
================

Run r20 in ``runs.csv``.

The specification routes the clock nets from the root through the second
buffer level at double width and spacing. In r16 the layout check found
6.08 um of these nets at the default width, away from any pin, out of
12,415 um:

.. code-block:: text

   FAIL clock trunk
        clk: 0.740 um of Metal2 at 0.200 um wide, at (1301.18, 0.74)
        clock_delay_0_net: 1.160 um of Metal2 at 0.200 um wide, at (1302.14, 522.68)
        sram_clock_feeder_net: 0.895 um of Metal3 at 0.200 um wide, at (1557.88, 608.48)
        sram_clock_feeder_net: 0.475 um of Metal3 at 0.200 um wide, at (1557.60, 608.48)
        sram_clock_feeder_1_net: 0.905 um of Metal3 at 0.200 um wide, at (1760.06, 1039.40)
        sram_clock_feeder_1_net: 0.905 um of Metal3 at 0.200 um wide, at (1460.06, 1349.36)
        sram_clock_feeder_1_net: 0.500 um of Metal3 at 0.200 um wide, at (1460.06, 1349.36)
        sram_clock_feeder_1_net: 0.500 um of Metal3 at 0.200 um wide, at (1760.06, 1039.40)

Another 24.3 um lay at the default width within 0.5 um of a pin, which the
check counts as pin access.

Cause
-----

The Metal3 pieces form three turns between two tracks, each drawn across the
layer's direction with a short stub along it. Each turn sits beside a VSS
rail via stack:

========================  ===================  =======================  ===============
net                       turn (x, y in um)    stack pad on Metal3      gap to the pad
========================  ===================  =======================  ===============
sram_clock_feeder_net     1557.975, 608.58     x 1558.32 to 1559.84     0.245 um
                          to 609.42            on the rail at 608.58
sram_clock_feeder_1_net   1460.16, 1349.46     x 1458.32 to 1459.84     0.22 um
                          to 1350.30           on the rail at 1349.46
sram_clock_feeder_1_net   1760.16, 1039.50     x 1758.32 to 1759.84     0.22 um
                          to 1040.34           on the rail at 1039.50
========================  ===================  =======================  ===============

Rows are 3.78 um tall, nine Metal3 tracks, so the centre of every Metal1 rail
is a Metal3 track. Where a rail crosses a TopMetal1 strap of its own net
(every 100 um, away from the taps), its via stack puts a pad 1.52 um long on
that track on Metal2, Metal3 and Metal4. A trunk wire that runs along a rail track must
leave it before such a pad or join it after one. The router placed each turn
on the first position where a wire of the default width keeps the default
spacing of 0.21 um to the pad and drew it 0.2 um wide, as a taper in the
DEF. A turn at the rule's width keeps 0.42 um only with its centre 0.62 um
from the pad, 0.275 to 0.300 um further out.

The two Metal2 pieces are also marked as tapers, which the router draws at
the default width near a pin. The ``clk`` piece runs up from the Via2 at
(1301.28, 0.84), 0.96 um east of the port pin, and the other runs down to the
root buffer's input, 0.56 um from that pin and so just outside the check's
0.5 um. Both trials of r15 changed the pin and left the router's taper region
and the rail stacks as they were, so the narrow pieces moved.

Fix
---

After its detailed route the ECO stage now draws every narrowed piece of a
trunk net again (``flow/trunk_rule.tcl``). A piece is widened in place when
the wide piece keeps the rule's 0.42 um from the metal of every other net,
pin and obstruction, and either overlaps or keeps the layer's spacing from
the net's own metal. A turn that cannot be widened in place is moved along
its two wires, in 5 nm steps up to 2 um, to the nearest place where the
wide turn and the lengthened wire keep the same spacing. One wire grows and
the other shrinks by the distance moved, and nothing else of the net joins
the part that is removed. The stage then fails if the wiring has an open or
dead end or if the router's own check finds a violation. The router's check
holds wires only to the default spacing: a wire planted 0.3 um from a wide
trunk wire passed it. The layout check therefore now measures the distance
from every wide piece of a trunk net to other metal and fails below twice
the layer's spacing. Its planted case puts a piece of ``rst_n`` 0.3 um
beside ``clknet_0_clk``.

The stage's report (``build/eco/trunk.rpt``) on r20:

.. code-block:: text

   sram_clock_feeder_net: turn moved by -0.275 um, Metal3 (1557.975 608.580) to (1557.975 609.275), ...
   sram_clock_feeder_1_net: turn moved by 0.300 um, Metal3 (1460.160 1349.460) to (1460.160 1350.165), ...
   sram_clock_feeder_1_net: turn moved by 0.300 um, Metal3 (1760.160 1039.500) to (1760.160 1040.205), ...
   clk: widened in place, Metal2 (1301.280 0.840) to (1301.280 1.380)
   clock_delay_0_net: widened in place, Metal2 (1302.240 522.780) to (1302.240 523.740)
   clock_delay_0_net: left narrow, Metal2 (1302.240 523.740) to (1303.200 523.740)
   28 pieces widened in place, 3 turns moved, 6 groups left narrow

The layout check of r20:

.. code-block:: text

   level net                        rule           wire um   pins um narrow um narrowest  space um
   0     clk                        clock_trunk       34.3      0.00      0.00     0.400     0.540
   0     clock_delay_0_net          clock_trunk     1080.9      1.16      0.00     0.200     0.442
   1     sram_clock_feeder_net      clock_trunk     3413.4      0.44      0.00     0.200     0.420
   1     clknet_0_clk               clock_trunk      926.8      0.00      0.00     0.400     0.525
   2     sram_clock_feeder_1_net    clock_trunk     3222.9      0.85      0.00     0.200     0.420
   2     sram_clock_feeder_2_net    clock_trunk        5.6      1.60      0.00     0.200     0.437
   2     sram_clock_feeder_0_net    clock_trunk     2237.3      0.00      0.00     0.400     0.420
   2     clknet_1_0_0_clk           clock_trunk     1498.5      0.00      0.00     0.400     0.420
   PASS clock trunk

==============================================  ============  ============
figure                                          r16           r20
==============================================  ============  ============
trunk wire at the default width, off pins       6.08 um       0
trunk wire at the default width, at pins        24.30 um      4.05 um
closest other metal to a wide trunk piece       0.420 um      0.420 um
router violations after the ECO stage           0             0
setup slack, slow, router (ns)                  +0.569        +0.569
hold slack, fast, router (ns)                   +0.013        +0.013
sign-off DRC markers, LVS                       0, clean      0, clean
sign-off setup, slow, every mode (ns)           +0.556        +0.556
sign-off hold, fast, every mode (ns)            +0.083        +0.083
==============================================  ============  ============

What remains
------------

Six pieces, 4.05 um in all, stay at the default width, each at a pin: the
wire into the root buffer's input via (1.16 um), both ends of
``sram_clock_feeder_2_net`` (1.60 um), and three Metal3 stubs of 0.42 to
0.44 um at buffer inputs of the SRAM clock branch. At each of them a wide
piece would come within the rule's spacing of another net's metal or leave a
gap under the layer's spacing to the net's own via pad. The check counts
them as pin access, since they end within 0.5 um of a pin.

Not checked
-----------

Sign-off ran only its DRC and LVS checks on r20 (``--only drc,lvs``) and then
its slack, clocks, electrical, antenna and routing checks, all of which
passed:

.. code-block:: text

   PASS  lvs          13 of 13 items passed, 758 s
   PASS  drc          3 of 3 items passed, 1355 s
   PASS  slack        59 of 59 items passed, 191 s
   PASS  routing      6 of 6 items passed, 154 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The whole ``make signoff`` was not run on r20. The routed netlist is the same
file as in r16 and the grid is unchanged, so the netlist simulations,
equivalence, IR drop, supply EM and density were not run again. The stage's
failure on a router violation was seen once, on a wire planted 0.1 um from
a trunk wire in a separate session, and has no make target of its own.
As in r16, sign-off's DRC did not check density.
