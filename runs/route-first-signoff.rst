First clean route
=================

Run r06 in ``runs.csv``.

With the Metal5 straps at 2.6 um, detailed routing ended with no violation
and no antenna, and sign-off's timing ran on the routed layout for the first
time. Setup was met with +0.714 ns in every mode. Hold missed by 0.011 ns at
the fast corner in shift mode, on the scan enable into the ``jtag_tck`` flops
of chain 7.

Cause and fix
-------------

The scan enable was timed against ``clk`` and reached the ``jtag_tck`` flops,
so the flow's hold repair saw a case that sign-off, with the enable held by
case analysis in the other modes, sees only in shift. Both clocks come from
the tester in shift and the enable is static around them, so the flow
constraints drop every check from the scan enable to ``jtag_tck``, with this
reason written beside the exception.

Not kept
--------

The reports of this run were not kept. The figures above are the ones entered
in the table when the run was made.
