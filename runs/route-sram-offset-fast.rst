SRAM clock offset at the fast corner
====================================

Runs r64 and r66 in ``runs.csv``.

The specification derived about 0.44 ns of SRAM clock offset at the fast
corner from 0.85 ns at slow, taking a clock buffer at 0.52 times its slow
delay. Release 1.0 read 0.26 to 0.47 ns after routing. On the four-lane
layout the offset after routing is as follows (``build/route/sram_clock.rpt``
and ``build/eco/sram_clock.rpt``, which are the same in r66):

===============  ====================  ====================
run              slow (ns)             fast (ns)
===============  ====================  ====================
r64              0.813 to 1.055        0.222 to 0.415
r66              0.888 to 1.112        0.298 to 0.411
===============  ====================  ====================

The fast offset is 0.27 to 0.39 times the slow offset in r64 and 0.34 to
0.40 times in r66. In r66 the offset of ``prot_tab`` (1.112 ns) is over the
1.1 ns upper bound, which the report now flags. The tree stage had estimated
1.079 ns for it.

Cause
-----

The offset is the mean latency of the flops less the latency of an SRAM
clock pin. The report splits both into cell and wire delay, read late at
slow and early at fast as timing reads them (5% each way):

.. code-block:: text

   mean latency          cells slow   cells fast   wires slow   wires fast
   flops                     1.737        0.662        0.219        0.166
   srams                     0.694        0.259        0.286        0.213

The offset comes from the 1.04 ns of cell delay that the register tree has
over the SRAM branch at slow, less the 0.07 ns of wire delay that the branch
has over the tree. The cells take 0.38 times as long at fast as at slow, and
the wires 0.75 times. At fast this leaves 0.40 ns of cells less 0.05 ns of
wire, 0.36 ns in all against 0.98 ns at slow.

The 0.52 of the specification is the Liberty ratio of a clock buffer at a
fixed input slew of 0.1 ns (0.44 to 0.55 over the loads of the tree for
``sg13g2_buf_4`` to ``sg13g2_buf_16``). In the tree every input slew shrinks
with the corner as well, and the cells take 0.42 times as long without the
derates. The 5% late derate at slow and early derate at fast take a further
factor of 0.95 / 1.05 off the ratio. The wires of the SRAM branch, 9.3 mm on
its first two levels alone, change far less than the cells between the
corners (0.82 to 0.84 without the derates), so the part of the offset that
the branch's wire takes back shrinks less than the rest.

What the pins need
------------------

The new report ``build/eco/sram_hold.rpt`` times every SRAM input that has a
path at the fast corner, 2,052 of 3,364 pins (the rest are tied), and gives
the offset at which each would meet hold with its hold cells taken out. It
reads the flow constraints, whose hold uncertainty on the SRAM clock pins is
0.2 ns, 0.15 ns more than the specification's 0.05 ns. From r66:

.. code-block:: text

   2052 sram input pins timed, 921 hold cells on their worst paths at the fast corner
   pins                                          timed  offset  worst ns   held  cells   needed
   address                                         122       -     0.161     69    118    0.379
   bist                                            848       -     0.135    838   1850    0.509
   control                                          38       -     0.315      2      6    0.032
   data                                            626       -     0.111    417    641    0.506
   mask                                            418       -     0.183    367    553    0.484

At the specification's uncertainty the data and BIST data pins need 0.36 ns
at fast, the mask pins 0.33 ns, the address pins 0.23 ns and the enables
none. The worst data pins are driven by a register beside the pin, with a
clock-to-output delay of 0.124 to 0.130 ns and a library hold of 0.385 ns at
a data slew of 0.03 to 0.04 ns. The hold check also reads the SRAM clock
5% late while the offset reads it early, which takes about 0.05 ns off the
offset. Hence 0.385 + 0.05 + 0.05 - 0.125 = 0.36 ns. Without their hold
cells, one pin of 2,052 would miss hold at the specification's uncertainty
(``A_DIN[12]`` of ``cc_bank0``, by 0.009 ns), 272 at the flow's, and 685 by
the 0.15 ns margin that hold repair keeps. Repair put hold cells on the paths
of 1,693 pins, 921 cells in all, of 3,233 hold cells in the layout.

Decision
--------

The tree is not changed. A fast offset of 0.44 ns at every SRAM would need
1.10 to 1.29 ns at slow, at the ratios of r66, over the upper bound for all
but the best placed macros, and the paths into the macros would pay for it
in setup. The pins of each macro need less than its offset in r66, except
those of ``cc_bank0``, which need 0.354 ns against 0.345 ns. Hold repair
covers that pin.

===============================================  ============  ============
figure                                           r64           r66
===============================================  ============  ============
SRAM offset, slow, after routing (ns)            0.813-1.055   0.888-1.112
SRAM offset, fast, after routing (ns)            0.222-0.415   0.298-0.411
worst hold at an SRAM input, fast, router (ns)   +0.119        +0.111
hold cells on SRAM input paths                   1,061         921
offset needed, data pins, flow constraints (ns)  0.507         0.506
setup slack, slow, router (ns)                   +1.060        +0.065
===============================================  ============  ============

Not checked
-----------

The figures of this record are the router's, with its own extraction. The
hold at the SRAM pins was not read from sign-off's reports pin by pin, and
the offset that the pins need was not tried in a layout. Taking the hold
cells out of a path also removes their wires, so the needed offset is an
estimate that is slightly high.
