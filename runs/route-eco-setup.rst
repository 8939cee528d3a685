Setup closure of the four-lane layout
=====================================

Runs r72 to r75 in ``runs.csv``.

Run r72 joins the ``jtag_tck`` trunk rule of r66, the SRAM strap reach of r68
and the edge bands of r71 (see *Trunk rule on jtag_tck* and *Supply EM at the
taps*). The four-lane layout r64 grew 19.1% from synthesis and scan to the
routed cells against an allowance of 15%, and it placed at 54.6%. The
allowance is now 20%, which gives an outline of 2713.92 x 1697.22 um. Hold
repair on the global routes may now trade setup slack only down to 0.3 ns
(``setup_margin``), since at 0 it turned two buffers on a ``sec_tab`` address
path into delay cells in r66.

The route stage of r72 ended at -0.571 ns of setup. The failing paths ran
through weak drivers on long nets between ``sec_mon`` cells placed on both
sides of ``sec_tab``. Detailed routing had made these nets longer than the
global routes on which the route stage repairs timing (a ``nand4_1`` on 84 fF
took 1.2 ns).

Repair on the extracted wires
-----------------------------

Run r73 adds setup repair to the ECO stage, on the wires extracted after
detailed routing, with a margin of 0.1 ns (``eco_setup_margin``), in one
round. It ended at -1.183 ns. The repair had rerouted net ``_08433_``, whose
cells stand at y = 1500.66 and 1595.16 um, and the new route ran across
``sec_tab`` at 0.159 pF.

Run r74 repeats the round, extraction, repair and reroute of the changed nets,
while setup is short of the margin, up to three rounds (``eco_rounds``). Its
rounds read +0.055, -0.022 and +0.126 ns. As in r73, a net rerouted by the
first round came out longer around ``sec_tab``, and the second round mended
it. Sign-off timed r74 at +0.047 ns of setup and +0.077 ns of hold, and the supply
EM check passed at the design point. The flow gave the same layout at 4 and at
8 threads.

Run r75 aims the ECO repair at 0.3 ns. The log of the layout of record, which
has the configuration of r75:

.. code-block:: text

   eco round 1: worst setup slack 0.055 ns on the extracted wires
   eco round 1: 2 cells added, 12 resized
   eco round 1: 28 nets rerouted
   eco round 2: worst setup slack 0.276 ns on the extracted wires
   eco round 2: 0 cells added, 5 resized
   eco round 2: 12 nets rerouted
   eco round 3: worst setup slack 0.342 ns on the extracted wires
   worst slack max 0.342
   worst slack min 0.084

The third round finds setup above the margin and repairs nothing. The worst
path at the ECO stage of r75 and r76 runs from ``u_walker.s2_valid`` to
``A_ADDR[4]`` of the section table's macro.

======================================  ==========  ==========  ==========  ==========
figure                                  r72         r73         r74         r75
======================================  ==========  ==========  ==========  ==========
ECO setup repair                        none        1 round     up to 3     up to 3
ECO setup margin (ns)                   none        0.1         0.1         0.3
setup slack, slow, route stage (ns)     -0.571      not kept    +0.055      +0.055
setup slack, slow, after the ECO (ns)   not kept    -1.183      +0.126      +0.342
hold slack, fast, after the ECO (ns)    not kept    not kept    +0.084      +0.084
sign-off setup, slow, every mode (ns)   not run     not run     +0.047      +0.234
sign-off hold, fast, every mode (ns)    not run     not run     +0.077      +0.077
======================================  ==========  ==========  ==========  ==========

Not checked
-----------

The route stage read -0.571 ns in r72 and +0.055 ns in r74 and r75. Its
figure in r73 was not kept, and what moved it between r72 and r74 was not
traced. Sign-off ran only some of its checks on these runs: placement, grid,
antenna, routing, macros, electrical, slack, clocks and IR on r74, and slack
alone on r75. The whole sign-off of this configuration is r76 (see *Sign-off
of the four-lane design*). Whether the same layout comes out at 4 and 8
threads was checked on r74 only.
