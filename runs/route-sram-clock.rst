SRAM clock offset
=================

Runs r07 to r09 in ``runs.csv``.

The SRAM clock pins must lead the flops by the planned offset (0.85 ns at the
slow corner, with 0.75 ns required), so that a read completes within the cycle
in which its address is registered. The stock clock tree balanced the macros
with the flops.

======  ====================================================  ============  ======
run     SRAM branch                                           short SRAMs   WNS
======  ====================================================  ============  ======
r07     a buffer for each SRAM on tree nets with spare        6 of 11       -0.031
        fanout
r08     feeders in each third of the die, each tapping the    3 of 11       +0.949
        tree where it chose
r09     a fixed branch from the clock pin, and buffers        0 of 11       +0.725
        ahead of the register tree until every SRAM leads
======  ====================================================  ============  ======

Cause and fix
-------------

Taps on the register tree inherit its insertion delay, so an SRAM hung there
cannot lead the flops by more than the levels it skips. In r09 the SRAM clock
pins leave the tree while it is built. A feeder beside the clock pin drives a
feeder in each third of the die, which drives a buffer beside each SRAM. The
register tree is then delayed by buffers between the pin and its root until
the latest SRAM leads the mean flop latency by the planned offset. The clock
stage writes the offset of every SRAM at both corners to ``sram_clock.rpt``.

Not checked
-----------

In r09 sign-off read no wire on the new clock nets, so its SRAM clock figures
were not compared with the flow's. The reports of r07 to r09 were not kept;
the figures are the ones entered in the table when the runs were made.
