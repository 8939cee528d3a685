Clock tree through the clock gates
==================================

Runs r50 to r59 in ``runs.csv``.

The RTL now clocks 6,532 of the 6,538 ``clk`` flops through 171 clock gates.
Run r50 is the RTL before the gates, with the trunk derived in one place and
the new gate reports, and it reproduces r20. Runs r51 to r55 are trials on
the gated RTL of the three unit branches before their merge, and r56 to r59
are on the merged RTL. Every run used the same synthesis settings and seed.

Tree and gate placement
-----------------------

The tree is built in one pass through the gates, and each gate gets a
subtree of two buffers or more. On the merged RTL the tree has 1,290 buffers
and 251 mm of wire, against 1,005 buffers and 139 mm before the gates,
because each subtree spans the registers of its group wherever their data
paths put them. The tree builder reads 134 ps of skew (86 ps in r16), and
sign-off reads 0.396 ns (0.36 ns in r16) with every clock check passing.

The placer leaves each gate beside its enable logic. The tree builder then
moves it towards its registers:

.. code-block:: text

   171 gates, distance to the centroid of their registers: median 110.7 um, largest 1389.5 um
   171 gates, distance to the centroid of their registers: median 14.8 um, largest 936.2 um

The first line is from ``gate_places.rpt`` as placed and the second from
``gate_places_tree.rpt``. The gates that stay far drive groups in two clusters
of registers. Run r52 moved every gate to its registers' centroid before the
tree. Against r51, skew rose from 91 to 112 ps and the tree took 99 more
buffers for the same 250 mm of wire. A trial that put each gate on the
register nearest the centroid gave 115 ps of skew. The enables need no help
either, with 1.95 ns or more of setup slack in the runs without a move, so
the flow does not move gates.

Clock nets into the gates
-------------------------

Run r51 stopped in the ECO stage on a loose patch of ``clknet_leaf_14_clk``
on TopMetal1, which the route stage had left as its one violation. With that
violation left, 275 nets also kept antenna violations, against none in the
runs whose route closed. The net feeds six gates on both sides of the ``lsp_tab``
and ``pw_tab`` macros. The router keeps to the clock layers only clock nets
that reach no register, and it counts a gate's clock pin as a register's, so
eight such nets crossed the SRAMs on Metal5 and TopMetal1. Limiting the span of
the leaf clusters to 100 um (r53) raised the latency by 0.3 ns and left the
loose patch. At 200 um (r54) the route closed, but three nets into gates
still crossed on Metal5 and TopMetal1. From r55 on, the route and ECO stages give the
nets into gates the clock layers by name, and every route closed with no
violation.

Grid under the outline of the gated RTL
---------------------------------------

The gated RTL synthesizes to 27,049 cells, and the outline shrank to
2582.88 x 1614.06 um. In r56 two SRAM straps over ``evq_ram`` came to lie on
rails where they cross a VSS TopMetal1 strap. The grid stage removed the
straps' via arrays there, and the rails' single TopVia1 cuts were left on a
3 um Metal5 strap. The ECO stage's check stopped on them:

.. code-block:: text

   violation type: Minimum Cut
        srcs: net:VSS
        bbox = (1050.6700, 237.9300) - (1051.0900, 238.3500) on Layer TopVia1

From r57 on, a rail stack that lies wholly under an SRAM array loses its cut
instead, and the array stays.

Trunk
-----

The trunk nets are derived with a gate counted as a level like a buffer. No
gate sits on the first two levels in r59, so the trunk is the same kind of
eight nets as before. In r57 the layout check failed on two jogs beside rail
via stacks that the ECO stage could not widen or move as a single turn:

.. code-block:: text

   FAIL clock trunk
        sram_clock_feeder_net: 6.440 um of Metal3 at 0.200 um wide, at (1333.82, 513.14)
        sram_clock_feeder_net: 5.960 um of Metal3 at 0.200 um wide, at (1328.06, 513.56)
        sram_clock_feeder_1_net: 0.870 um of Metal3 at 0.200 um wide, at (1357.82, 26.36)

The first was a double turn of 11.7 um between a rail stack's pad and a
signal wire, and the second a turn with a signal wire ending 0.6 um beside
it. The redraw now replaces such a jog with one wide turn at the nearest
place with room, and takes signal wires out of the way and routes them again
where only they block it (``build/eco/trunk.rpt``):

.. code-block:: text

   sram_clock_feeder_net: jog drawn as one turn at 1333.700 um, ...
   sram_clock_feeder_1_net: jog drawn as one turn at 1357.700 um, in place of the wires of net7586, ...
   33 pieces widened in place, 0 turns moved, 2 jogs drawn as one turn, 2 groups left narrow

The two groups left narrow end at pins (4.3 um in all).

ECO repair
----------

Sign-off's electrical check failed on r58:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer1891/X 337.2 fF (at most 300)

The net is bit 8 of the MBIST address to the collars of the centre column,
1.77 mm long on Metal5 and TopMetal1. The ECO stage is meant to repair such
nets on the extracted wires, but it never read its extraction back, so its
report and repair saw none. Its final report, taken after reading the
extraction, showed 325 fF. From r59 the stage reads the extraction before
the repair, which buffered three nets and resized four cells, and resized
cells are legalized and rerouted like new ones.

Results
-------

============================================  ==========  ==========  ==========
figure                                        r50         r58         r59
============================================  ==========  ==========  ==========
cells, synthesis                              31,206      27,049      27,049
flops behind a gate                           324         6,577       6,577
setup slack, slow, after the tree (ns)        +1.467      +1.579      +1.579
hold slack, fast, after the tree (ns)         +0.148      +0.150      +0.150
setup slack, slow, ECO stage (ns)             +0.569      +1.015      +1.001
hold slack, fast, ECO stage (ns)              +0.013      +0.092      +0.092
worst enable setup slack, ECO stage (ns)      +2.688      +1.966      +1.967
design area (um2)                             2,192,178   2,183,478   2,183,565
trunk wire, off pins at default width         0           0           0
gating report                                 not run     pass        pass
sign-off setup, slow, every mode (ns)         not run     +0.874      +0.861
sign-off hold, fast, every mode (ns)          not run     +0.104      +0.104
sign-off clock skew (ns)                      not run     0.396       0.396
sign-off electrical                           not run     fail        pass
sign-off DRC markers, LVS                     not run     0, clean    0, clean
============================================  ==========  ==========  ==========

The flow's hold figures include the 0.2 ns of hold uncertainty on the SRAM
clock pins. The gating report reads 6,577 of 6,602 flops behind a gate
(99.6%), 6,299 of them behind group gates (95.4%), as planned. The worst
enable setup slack in r59 is at ``u_cfg.u_beat_gate``, and no ready input
reaches an enable.

Not checked
-----------

Sign-off ran only its slack, clocks, electrical, routing, antenna, DRC and LVS
checks on r58 and r59, and its DRC did not check density. The whole
``make signoff`` was not run, so the bench, gate-level simulations,
equivalence, IR drop, supply EM and density were not checked on the gated
layout, and the power figures of the gating plan stay estimates. The scan
shift and four-state reset simulations passed on the r59 netlist, and the
floorplan check passed on its placed design. The trials r51 to r55 ran the
unit branches' RTL as it stood before their merge, and their figures serve
only the comparisons above. The grid change of ``main`` after run r33 is not
in these runs.
