Supply EM over the SRAMs
========================

Runs r30 to r33 in ``runs.csv``. Each is the layout of r16 with only the power
grid stage changed, taken to the merged GDS, with sign-off's power and IR checks
on the routed DEF and ``make em-check`` on the currents of that IR run. A rebuild
of r16 in a new build folder gave the same routed DEF byte for byte, so the
differences below come from the grid and from the placement that follows it.

The grid is sized for 150 mW, but in r16 the supply current check reached its
budget at 116.8 mW, on a Metal5 SRAM strap over ``sec_tab`` below the middle
north taps:

.. code-block:: text

   Metal4     VDD  macro pin    0.4786 mA/um      0.700 mA/um    68.4%  1.34 mA on 2.81 um at (1332.03, 1497.74)
   Metal5     VSS  strap        0.5953 mA/um      0.700 mA/um    85.0%  1.79 mA on 3.00 um at (1247.72, 1507.74)
   worst 85.0% of the limit: VSS Metal5 strap, 1.79 mA on 3.00 um at (1247.72, 1507.74)
   the worst element reaches its limit at 116.8 mW

Every element must reach its budget at 150 mW or above, so at or under 66.2%
of it at the measured 99.4 mW.

Cause
-----

The current did not belong to ``sec_tab``, which draws 0.89 mW, or 0.74 mA on
each net. The two VSS straps over the macro (y = 1469.74 and 1507.74 um) cross
the TopMetal1 strap of the middle north VSS tap (x = 1250.08 to 1268.08 um),
which carries the tap's 24.3 mA down into the die. Their TopVia1 arrays on that
strap carried 3.89 and 4.37 mA. Along each SRAM strap the current fell from
1.79 mA beside the tap strap to 0.40 mA 35 um away, and the difference went down
the macro's Metal4 ``VSS!`` pins, which join the two straps at every 11.24 um.
The two straps and the pins between them formed a shunt beside the tap strap,
fed at one height and returned at the other. On VDD the pin right under the tap
strap (x = 1332.03 um) carried 1.34 mA between the two VDD straps. The mesh
also carries some of the tap current sideways to the TopMetal1 straps farther
along the macro, which r31 below showed.

Trials
------

Run r30 removed every SRAM TopVia1 array on a tap's own strap within 250 um of
the tap, 4 over ``sec_tab`` and 6 over ``prot_tab``. The ``sec_tab`` strap fell to
21.8% and its pin to 16.3%, but a Metal1 rail of the channel below ``sec_tab``,
beside the rail stack on the tap strap, read 78.0% (0.12 mA at x = 1257.49 um,
y = 1425.06 um), where r16 read 40.8%. Its via stack carried 0.124 mA.

Run r31 kept, over each such macro, the array farthest from the tap and removed
the others. That array took 5.35 mA, and the VSS strap beside it read 98.6%
(2.07 mA on 3 um), because all the current that the mesh spreads sideways now
entered at one array.

Run r32 gave ``sec_tab`` and ``prot_tab`` straps of 5 um at a pitch of 19 um, VDD
and VSS evenly between each other, which is three pairs over ``sec_tab`` in place
of two. The upper VSS strap read 50.6%, but the Metal4 ``VSS!`` pin under the tap
strap carried 2.32 mA, 117.8% of its budget at the measured peak:

.. code-block:: text

   VSS Metal4 macro pin at 117.8% of the limit: 2.32 mA on 2.81 um at (1258.96, 1486.08)

Wider and denser straps lowered the resistance of the shunt, while its pins keep
the macro's 2.81 um. The straps closed 81 of the 153 Metal5 tracks over
``sec_tab`` (34 in r16) and 160 of 282 over ``prot_tab`` (51), and the router left
one Metal5 spacing violation where a 5 um strap end passed 0.21 um from a rail
stack's pad east of ``prot_tab`` (x = 2539.83 um, y = 1428.32 um). A version with
4 um straps was judged only on the placed design with ``make ir-estimate``, whose
activity is spread evenly, where the upper ``sec_tab`` strap fell from 87% to 73%
of its budget at 150 mW.

Fix
---

Run r33 keeps the SRAM straps of a macro within 250 um of a tap off the tap's
own strap, as in r30, and removes the rail stacks on that strap down to the same
depth, so that the spread below the macro is carried by the core Metal5 straps
and not by the rails. The grid stage removed 10 SRAM arrays and 141 rail stacks
(120 in r16). No strap is added or widened, so the change takes no Metal5 track:
over ``sec_tab`` the straps still close 34 of 153 tracks and leave 119, against
64 for a table bus across the macro, and the routed layout uses at most 8 of
them across any north-south line.

.. code-block:: text

   Metal1     VDD  rail         0.3308 mA/um      0.350 mA/um    94.5%  105.4 mW  0.15 mA on 0.44 um at (1830.92, 529.20)
   Metal4     VDD  macro pin    0.2683 mA/um      0.700 mA/um    38.3%  260.0 mW  0.75 mA on 2.81 um at (1332.03, 1259.96)
   Metal5     VSS  strap        0.4637 mA/um      0.700 mA/um    66.2%  150.4 mW  1.21 mA on 2.60 um at (766.22, 51.03)
   TopMetal1  VSS  strap        1.2320 mA/um      5.250 mA/um    23.5%  424.6 mW  22.18 mA on 18.00 um at (1259.08, 1607.97)
     Metal1 reaches its limit at 105.4 mW, under the design point of 150.0 mW: VDD rail, 0.15 mA on 0.44 um at (1830.92, 529.20)
   FAIL supply em: 1 over the limit, under the design point or not read

==========================  ========  ========  ========  ========  ========
figure                      r16       r30       r31       r32       r33
==========================  ========  ========  ========  ========  ========
Metal5 strap over sec_tab   85.0%     21.8%     98.6%     50.6%     21.7%
Metal4 pin under a tap      68.4%     16.3%     67.8%     117.8%    16.4%
worst SRAM strap            85.0%     35.7%     98.6%     50.6%     37.1%
worst Metal4 pin            68.4%     36.9%     67.8%     117.8%    38.3%
Metal5 core, north band     50.4%     58.8%     54.1%     48.2%     59.4%
Metal5 core, south band     63.8%     65.9%     64.8%     63.4%     66.2%
TopMetal1 strap             25.7%     23.6%     25.0%     26.9%     23.5%
Metal1 rail, as checked     66.3%     78.0%     67.1%     67.3%     94.5%
power of the MBIST peak     99.4 mW   99.4 mW   99.4 mW   100.1 mW  99.6 mW
VDD drop                    0.54%     0.58%     0.56%     0.56%     0.59%
VSS drop                    0.59%     0.63%     0.61%     0.56%     0.61%
setup slack, ECO stage      0.569     0.952     0.952     0.975     1.183
hold slack, ECO stage       0.013     0.025     0.025     0.095     0.104
router violations           0         0         0         1         0
==========================  ========  ========  ========  ========  ========

Percentages are of the budget at the measured peak, and slacks in ns at the
slow and fast corners. In r33 every layer but Metal1 reaches its budget at
150.4 mW or more, the tap pins carry 8.8 to 22.2 mA each, and ``make
ir-estimate`` reads 1.51% and 1.60% at 150 mW, where the placed design of r16
read 1.45% and 1.77%. Metal5 density peaks at 28.0% in a 200 um window.

The Metal1 figures
------------------

The worst Metal1 figure of r33 is not the current of a rail. Its piece of rail
(x = 1830.93 to 1834.41 um, y = 529.20 um) carries 0.146 mA, but at either end
every other branch carries under 0.001 mA, and the cells within 50 um draw
0.03 mA in all. The voltages of the IR run step by 0.14 mV between two cells
0.7 um apart there. The worst Metal1 figure of each of these five layouts is
such a piece, about 0.1 mA between x = 1817 and 1831 um that enters at a node
where no other branch carries it, and so is the r30 rail below ``sec_tab``
(its node at x = 1257.495 um takes 0.077 mA that no branch carries on) and the
worst rail stack of r33 (x = 859.08 um, y = 109.62 um). These figures are an
error of the solved network, which the check cannot tell from current. The
check fails the design point on them, and the miss stands in
``signoff/pending``. The rail stacks of r33 were removed on the strength of the
r30 figure, which now looks to be such an error too. Their removal raised no
figure and is kept.

Not run or not met
------------------

The runs for r30 to r32 used a copy of the sign-off configuration with absolute
paths to their build folder. Sign-off then lists no DEF among its inputs, so
their currents were read by a copy of ``scripts/grid_em.py`` without its check
that the DEF is the one analysed. r33 was checked with the project's own
configuration and ``make em-check``. Of sign-off's checks only power and IR ran
on r30 to r33, and DRC on r33, where it passed with no marker (3 of 3 items,
the kit's SRAMs as black boxes and density left to ``make density-check``).
LVS, timing and the rest of sign-off were not repeated. The project's floorplan,
density and layout checks ran on r33. The layout check still fails its clock
trunk group, on 3.45 um of default-width wire. The Metal5 core strap at the
south tap reaches its budget at 150.4 mW, with no margin, and the grid is not
judged above the typical corner's power.
