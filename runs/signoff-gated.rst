Sign-off of the gated design
============================

Runs r60 to r62 in ``runs.csv``. Each began from a clean clone with an empty
build folder and ran ``make signoff SIGNOFF_FLAGS=--record``, which builds
synthesis to GDS, runs the sign-off command on the result and then the
project's own checks. The layout is the same in r60 and r61, since only the
sign-off configuration changed between them.

Stale supply points (r60)
-------------------------

Run r60, on commit 070123d, passed 29 checks and failed the ir check:

.. code-block:: text

   ERROR ir           0 of 2 items passed, 302 s
           error drop/VDD: power.sources: ['TopMetal1', 435.08, 1619.18] lies on no wire of VDD
           error drop/VSS: power.sources: ['TopMetal1', 459.08, 1619.18] lies on no wire of VSS
   SIGNOFF FAIL congo_fpe (not signed off): 29 passed; failed: ir

The gated RTL shrank the outline from 1629.18 to 1614.06 um in height, so the
north tap pins moved to y = 1604.06 um, while the supply points of the
sign-off configuration still named the r16 outline. They were moved to the
tap pins, and the hand-off check's planted case stopped naming the height.

Layout of record (r61)
----------------------

Run r61, on commit ae63e2b, took 27 minutes from the empty build folder to the
end of the own checks:

.. code-block:: text

   PASS  slack        59 of 59 items passed, 174 s
   PASS  ir           2 of 2 items passed, 365 s
   PASS  drc          3 of 3 items passed, 1309 s
   figures: ... synth_cells=27038 die_area_um2=4.1689e+06 ... power_mw=66.777
            period_ns=8.695 setup_slack_ns=1.1902 hold_slack_ns=0.073934 ...
   SIGNOFF PASS congo_fpe: 30 passed; not applicable: frozen, rebuilt, levels, record

The supply EM check stopped on a TopVia1 array of one cut, which DEF writes
without ROWCOL, and the check was corrected to read it. Run again on the same
result, it judged every element under its limit at the 66.8 mW peak and
failed the 150 mW design point:

.. code-block:: text

   Metal1     VSS  rail         0.2757 mA/um      0.350 mA/um    78.8%   84.8 mW  0.12 mA on 0.44 um at (1844.20, 1039.50)
   Metal5     VDD  strap        0.3453 mA/um      0.700 mA/um    49.3%  135.4 mW  0.90 mA on 2.60 um at (742.22, 39.69)
     VSS taps carry 60.97 mA in all, but the net draws 55.67 mA
   FAIL supply em: 3 over the limit, under the design point or not read

The Metal1 piece lies at x = 1844 um, where the worst rail pieces of r16 and
r30 to r33 lay too, beside a rail via stack. Like them it carries current
that no neighbouring branch of the solved network carries on. Whether that
current is the draw of a cell attached at the node or an error of the solved
network was not settled. The VSS tap currents exceed the net's draw by 9.5%,
which was not explained either. The Metal5 strap is the edge
band beside the south VDD tap at x = 835 um, where the tap current crowds, and
it had no margin in r33 either (150.4 mW). No grid change was made for it, so
the miss stands in ``signoff/pending``.

============================================  ===============  ===============
figure                                        r16 (ungated)    r61 (gated)
============================================  ===============  ===============
synthesis cells                               31,195           27,049
clock gates, flops behind a gate              3, 324           171, 6,577
die (um)                                      2601.12 x        2582.88 x
                                              1629.18          1614.06
setup slack, slow, every mode (ns)            +0.556           +1.190
hold slack, fast, every mode (ns)             +0.083           +0.074
MBIST peak power (mW)                         99.4             66.8
functional peak power (mW)                    74.4             46.5
worst EM element at the peak, share of limit  85.0%            78.8%
DRC, LVS                                      0, clean         0, clean
============================================  ===============  ===============

The functional figures come from sign-off's power check alone, run with
``-D power_run=test=workload`` on the r16 build and on a build of commit
070123d, whose layout is that of r61.

Release runs (r62, r63)
-----------------------

``signoff run signoff/congo_fpe.toml --release`` was run on the result of r61
in its clone. Run r62, on commit ae63e2b, compared the figures with the
record that the commit held, which was still that of r16, and failed the
record check alone after 591 s:

.. code-block:: text

   FAIL  record       13 of 19 items passed, 0 s
           fail power_mw: 66.777, recorded as 99.357 (within 1.99)
           fail setup_slack_ns: 1.1902, recorded as 0.55617 (within 0.174)
           fail synth_cells: 27038, recorded as 31195 (within 624)
   SIGNOFF FAIL congo_fpe (not signed off): 30 passed; failed: record

The record of r61 was committed (``runs/signoff.csv``), the clone was brought
to that commit with no change to the design or the flow, and run r63 passed
after 500 s:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS congo_fpe: 31 passed; not applicable: frozen, rebuilt, levels

The release run judges only the sign-off command's checks. The project's own
checks on r61 are those given above, with the supply EM check and the hand-off
check's EM group still missing.
