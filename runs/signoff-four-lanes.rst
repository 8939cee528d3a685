Sign-off of the four-lane design
================================

Run r76 in ``runs.csv``. It began from a clean clone of commit 4aee658 with
an empty build folder and ran ``make signoff SIGNOFF_FLAGS=--record``, which
builds synthesis to GDS, runs the sign-off command on the result and then the
project's own checks. It took 33 minutes. Its routed DEF is identical byte for
byte to that of a build of the same commit in another folder. The layout has
the configuration of r75 (see *Setup closure of the four-lane layout*).

Sign-off
--------

Sign-off passed 29 checks, and five did not apply:

.. code-block:: text

   PASS  slack        59 of 59 items passed, 159 s
   PASS  power        4 of 4 items passed, 361 s
           note: activity is counted from 25818 to 76700 ns of the run's 359006
   PASS  ir           2 of 2 items passed, 428 s
   PASS  lvs          13 of 13 items passed, 571 s
   PASS  drc          3 of 3 items passed, 1584 s
   figures: ... synth_cells=28616 die_area_um2=4.6061e+06 core_area_um2=4.5108e+06 cell_area_um2=7.7321e+05
            wire_length_um=3.2258e+06 power_mw=77.162 period_ns=8.695 setup_slack_ns=0.23435 hold_slack_ns=0.077243 ...
   SIGNOFF PASS congo_fpe: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The worst setup path, at +0.234 ns in every mode at slow, runs from
``u_walker.s2_valid`` to ``A_ADDR[4]`` of the section table's macro, the path
that the ECO stage reads at +0.342 ns. The worst hold path, at +0.077 ns at
fast, runs from ``u_cfg.status[4]`` to the scan input of
``u_cfg.second_data[51]``. The IR drop at the MBIST peak is 5.23 mV (0.436%)
on VDD at ``clkbuf_leaf_34_clk`` and 5.03 mV (0.419%) on VSS, against 1.6% at
the peak. The bench's figures are ``walk_cycles`` 3,086 and ``ais_cycles`` 9.
Coverage is 99.2% of lines and 98.5% of branches, and 29 of 30 mutants and 20
of 20 control mutants are caught. The survivor is the mutant at
``walker.v:305``, which ``make walker-proof`` and ``make walker-equiv`` prove
equivalent.

Own checks
----------

The last line of each own check's log:

.. code-block:: text

   scan shift: PASS, 8 chains, 1310 shift cycles at 40.0 ns
   xsim: PASS, RTL and routed netlist
   mbist-faults: PASS, a stuck bit in each of the 12 macros sets its own status flag alone
   PASS supply em: every grid segment and via array under its limit up to the design point
   PASS keep-out: nothing on any of the 33 layers
   PASS density: Metal5 and TopMetal1 under the limit in every window
   make[1]: *** [mk/handoff.mk:47: handoff] Error 2
   clock gating: PASS
   own checks: 8 run, failed: handoff

The layout check passed its utilization group at 53.8% without fillers
(54.0% planned) and both clock trunks. The supply EM check gives its first
element at its limit at 160.4 mW, a TopVia1 array at (840.84, 98.28), and
the taps of each net carry 64.30 mA (see *Supply EM at the taps*). The worst
density windows are 43.8% on Metal5 and 54.0% on TopMetal1. The gating report
counts 7,108 of 7,133 flops behind 183 gates (99.6%).

The hand-off check failed one group of 16, the IR figures of the hand-off
report:

.. code-block:: text

   FAIL ir
        workload test=mbist, 25818 to 76700 ns, 77.16 mW at typ_1p20V_25C
        VDD 0.44% at peak, 0.54% at 1.25 x peak, 1.46% left for the chip
        VSS 0.42% at peak, 0.52% at 1.25 x peak, 1.48% left for the chip
        VDD 0.54% at 1.25 x peak is not 1.25 x 0.44%
   handoff check: 1 of 16 groups failed

The report gives 5.23 mV at the peak and 6.54 mV at 1.25 times the peak,
exactly in proportion. The check compares the percentages as printed to two
decimals (0.4358% as 0.44, 0.545% as 0.54) with a tolerance of 0.01, and 0.54
against 1.25 x 0.44 = 0.55 falls just outside it. The failure comes from that
rounding and not from the drop, but it stands for r76, so ``make signoff``
ended with an error. The check was changed after r76 to compare the drops in
millivolts, and r76 was not checked again with it. The other 15 groups
passed, among them the models' timing against sign-off (all 1,338 arcs within
their allowance) and the supply EM group.

========================================  ===================  ===================
figure                                    r61 (release 1.0)    r76
========================================  ===================  ===================
CC lanes, SRAM macros                     3, 11                4, 12
synthesis cells, by sign-off              27,038               28,616
die (um)                                  2582.88 x 1614.06    2713.92 x 1697.22
die area (mm2)                            4.169                4.606
setup slack, slow, every mode (ns)        +1.190               +0.234
hold slack, fast, every mode (ns)         +0.074               +0.077
MBIST peak power (mW)                     66.8                 77.2
IR drop at 1.25 x peak, worst net         0.68%                0.54%
supply EM, first layer at its limit       Metal1, 84.8 mW      TopVia1, 160.4 mW
DRC, LVS                                  0, clean             0, clean
sign-off checks passed                    30                   29
own checks failed                         supply EM            hand-off IR group
========================================  ===================  ===================

The supply EM figures of the two runs come from different methods (see
*Supply EM at the taps*). The flow's synthesis counts 28,628 cells for r76,
where sign-off's own count gives 28,616.

The run of record, r77
----------------------

Run r77 began from a clean clone of commit 5b2d4e6, which holds the corrected
hand-off check, with an empty build folder, and ran ``make signoff
SIGNOFF_FLAGS=--record`` again. It took 38 minutes. Its routed DEF is
identical byte for byte to that of r76, so every layout figure above holds for
it, and sign-off gave the same verdict and figures. All eight own checks
passed:

.. code-block:: text

   SIGNOFF PASS congo_fpe: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   scan shift: PASS, 8 chains, 1310 shift cycles at 40.0 ns
   xsim: PASS, RTL and routed netlist
   mbist-faults: PASS, a stuck bit in each of the 12 macros sets its own status flag alone
   PASS supply em: every grid segment and via array under its limit up to the design point
   PASS keep-out: nothing on any of the 33 layers
   PASS density: Metal5 and TopMetal1 under the limit in every window
   handoff check: all 16 groups passed
   clock gating: PASS
   own checks: 8 run, failed: none

The layout of r77 is release 2.0, and its record is the committed
``runs/signoff.csv``.

Sign-off's power check alone, run with ``-D power_run=test=workload`` on the
result of r77, gives 54.7 mW for the full section failure during CC sweeps in
all four lanes, 36.8 mW of it in the macros, against 77.2 mW for the MBIST run.

The release run, r78
--------------------

Run r78 ran ``signoff run --release`` on the result of r77, in the same clone
brought to commit edc363d, which holds r77's record in ``runs/signoff.csv``
and an empty pending list. It took 12 minutes and passed 30 checks, the record
check among them:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 636 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS congo_fpe: 30 passed; not applicable: lock, frozen, rebuilt, levels

The release run's DRC left out the kit's extra rules, which r76 and r77 ran.

Not checked
-----------

The lock check found no locked limits beside the clone, so the limits of the
sign-off configuration were not compared with the locked ones in r76. Frozen
files, rebuilt views and hierarchy levels do not apply to this block, and the
record check wrote its figures without a comparison. Sign-off's DRC treats
the kit's SRAMs as black boxes and did not check density, which ``make
density-check`` covers only for Metal5 and TopMetal1. Equivalence was
compared only with ``scan_en`` at 0. The functional workload's power was not
measured on r76, and ``make ir-estimate``, ``make walker-proof`` and ``make
walker-equiv`` were not run on it.
