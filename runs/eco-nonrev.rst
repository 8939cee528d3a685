Non-revertive groups as an ECO
==============================

Run r80 in ``runs.csv``, on commit 4c08f5c. Commits up to 5779a37 leave its
routed DEF identical byte for byte. It made release 2.1's non-revertive
protection groups as a functional ECO on the routed database of release 2.0
(r77), with the draft of the RTL patch as ``eco/rtl.patch``. It ran ``make
nonrev`` and then the sign-off command on ``signoff/congo_fpe_nonrev.toml``.
The testbench patch was not yet written, so the bench still expects version 1
in the ``id`` register.

Changed points
--------------

The patched copy of the sources synthesizes to 28,572 cells with the
synthesis script of release 2.0. The equivalence checker compares release
2.0's netlist with it, registers paired by name, and decides all 25,517
points. The 25 that differ are register inputs, and no output port, macro pin
or clock gate enable is among them:

==================================  ====  ==========================================
registers                           bits  function
==================================  ====  ==========================================
``u_prot.write_data``               10    group word written back, bits 37 and 39 to 47
``u_prot.cfg_rsp_data``             10    the same bits of the configuration read
``u_prot.write_event``              1     group event request
``u_prot.write_command``            1     protection command request
``u_prot.write_reason[0]``          1     command reason
``u_cfg.second_data``               2     bits 8 and 9, the ``id`` version
==================================  ====  ==========================================

The fan-in cones of these points in the patched netlist hold 319 gates and 444
nets, with 125 register outputs as leaves and no tie cell. The same points in
release 2.0's netlist have cones of 298 gates.

ECO
---

``flow/nonrev_eco.tcl`` copies the cones into the routed database, moves the
25 register inputs onto them and removes the old gates that then drive
nothing. The 31 buffers of the cones are taken out, and the 8 register
outputs that would pass the fanout limit of 8, or feed four new gates or more,
drive their new loads through a buffer of their own. The new cells are spread
by the global placer and legalized with every cell of release 2.0 locked, and
fillers are put back under their own names wherever no new cell stands.

The first route of the cones ended at -2.812 ns, on the configuration read mux
into ``u_cfg.second_data[8]``. Its gates have one drive size only and stand
between the walker's response registers and ``cfg``, up to 700 um apart. One
round of repair on the extracted wires, with the cells and nets of release 2.0
held, added 10 buffers against slew and fanout, sized 39 new gates and added
one buffer for setup:

.. code-block:: text

   nonrev round 1: worst setup -2.812 ns, hold 0.081 ns on the extracted wires
   nonrev round 2: worst setup 0.326 ns, hold 0.081 ns on the extracted wires
   cells_added 307
   cells_removed 84
   cells_resized 0
   cells_moved 0
   nets_rerouted 510

Earlier trials showed three faults, each fixed in the script:

- New wires beside the walker's paths into ``sec_tab`` took 0.18 ns from
  them (0.342 to 0.164 ns at the ECO stage), partly because the global router
  moved neighbours onto longer routes. The 1,015 nets on paths with less than
  0.6 ns of setup or 0.15 ns of hold slack are now routed first, and the
  global router keeps the routes of all other nets.
- Setup repair pushed two locked cells aside to fit larger ones, and the
  router's antenna diodes pushed another. Cells of release 2.0 are put back
  after each repair, and antennas are cured with bridges.
- Four register outputs reached fanouts of 9 to 11 and one reached 340 fF,
  which sign-off failed. These are the buffered leaves above.

Of the 2.0 nets, 433 have new wiring in the DEF: 203 whose pins changed and
230 neighbours that the detailed router moved. The 84 removed cells and the
358 fillers under new cells are the only cells of release 2.0 that are gone.

The worst paths through the new cells, on the ECO stage's extraction:

====================  ======  ======================================================
check                 slack   path
====================  ======  ======================================================
setup, slow           +0.884  ``u_lane[1].u_cc_lane.cfg_rsp_valid`` to ``u_cfg.second_data[8]``
setup, fast           +5.302  the same
hold, slow            +1.044  ``u_prot.written_client`` to ``u_prot.write_event``
hold, fast            +0.374  the same
====================  ======  ======================================================

Goals
-----

The configuration's goals were set from the cones before the first ECO run:

=================  =====  ========================================================
figure             bound  derivation
=================  =====  ========================================================
``cells_moved``    0      no cell of release 2.0 moves
``cells_added``    378    319 cone gates, a hold buffer for each of the 25 endpoints,
                          a buffer for every ten gates (32) and two tie cells
``cells_removed``  358    the 298 gates of release 2.0's cones, plus the 19.1% that
                          the tree and repair added to the four-lane layout
``nets_rerouted``  1155   444 cone nets, 423 nets of the old cones, 57 for repair
                          buffers, and a quarter more for neighbours (231)
setup slack        0.214  20 ps under release 2.0's +0.234 ns
hold slack         0.057  20 ps under release 2.0's +0.077 ns
=================  =====  ========================================================

Sign-off
--------

Sign-off passed 22 checks, among them the frozen table with the 84 removed
cells listed, the equivalence of the routed netlist with the resynthesized
one, the RTL check, slack in every mode at every corner, the electrical
limits, routing, antennas, the grid, LVS and DRC:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 481 s
           note: placement: frozen.except allows 84 changes
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  electrical   28 of 28 items passed, 662 s
   PASS  slack        59 of 59 items passed, 746 s
   PASS  drc          3 of 3 items passed, 3908 s
   figures: ... setup_slack_ns=0.21688 hold_slack_ns=0.078608 ...
   SIGNOFF FAIL congo_fpe_nonrev (not signed off): 22 passed; failed: bench, coverage, mutants,
        gatesim, power, ir, goals, faults, record; not applicable: lock, rebuilt, levels

It counts 307 cells added, 84 removed, none resized or moved and 822 nets
rerouted, all within the goals. The worst setup path runs from
``u_walker.s2_valid`` to ``A_ADDR[4]`` of ``sec_tab``, as in release 2.0, and
the worst path through new cells reaches ``u_cfg.second_data[8]`` at +0.292
ns. The worst hold path runs from ``cfg_in_data[44]`` into
``u_cfg.head_data[44]``.

Every bench run failed on the first read of ``id``:

.. code-block:: text

   fail run/test=workload: BENCH FAIL workload, after: workload: mismatch on cfg_out_data
        for table 0 index 0: expected 00000000cf9e0103 (care ffffffffffffff00), seen
        00000000cf9e0204 at cycle 1061 (9226 ns)

So coverage, mutants, power, IR drop, the planted fault, the bench's goals
and the record could not pass, and they stand in ``signoff/pending``. A trial
outside the repository, with only the model's ``ID_WORD`` set to version 2,
passed all 16 bench items, power at 77.18 mW and IR drop at 5.23 mV (0.436%),
so the old tests meet no other change. The testbench patch must also cover
the non-revertive cases, which no test reaches yet.

Gate simulation of the routed netlist fails on the same read. Gate simulation
of the resynthesized netlist fails earlier, from every start (three random
seeds and all ones):

.. code-block:: text

   fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL workload,
        after: workload: the ports never opened after power-up at cycle 2001 (17401 ns)

Release 2.0's synthesized netlist opened its ports from all four starts, and
the routed netlist of the ECO, which keeps release 2.0's reset and clear
logic, opens them too. The cause in the new synthesis was not found, so this
stands in ``signoff/pending`` as well.

The project's scan shift simulation passed on the ECO's netlist with the 8
chains of release 2.0, and the four-state reset simulation passed on the
patched RTL and on that netlist (``make nonrev-checks``). The check of the
committed frozen list against the ECO report refuses a list without one
removed cell (``make nonrev-frozen-fails``), and the ECO's own check that no
cell of the start moved stopped two of the trials above.

========================================  ===================  ===================
figure                                    r77 (release 2.0)    4c08f5c (2.1 ECO)
========================================  ===================  ===================
synthesis cells, by sign-off              28,616               28,560
cells added, removed, resized, moved      none                 307, 84, 0, 0
nets rerouted, by sign-off                none                 822
cell area (um2)                           773,214              775,226
wire length (um)                          3,225,820            3,273,029
setup slack, slow, every mode (ns)        +0.234               +0.217
hold slack, fast, every mode (ns)         +0.077               +0.079
MBIST peak power (mW)                     77.2                 77.2 (trial bench)
IR drop at peak, worst net                0.436%               0.436% (trial bench)
DRC, LVS                                  0, clean             0, clean
sign-off checks passed                    29                   22
========================================  ===================  ===================

Setup stands 3 ps above its goal of 0.214 ns, and all of the loss is on
release 2.0's own walker path.

Testbench patch and the power-up wait (r81)
-------------------------------------------

Run r81 signed off the same layout (routed DEF identical byte for byte) with
``eco/rtl.patch`` as reviewed, ``eco/tb.patch`` and the fourteen mutants of the
change planted as faults, through ``make signoff-nonrev``. Every bench run
passed on the RTL, coverage reached 99.2% and 98.5%, mutants 29 of 30 and 20
of 20, power 77.18 mW, IR 0.436%, and all 15 faults turned their runs. Every
own check passed on the ECO's layout, the abstract comparison with release
2.0's included. Gate simulation of the resynthesized netlist still failed
from two of three random starts:

.. code-block:: text

   FAIL  gatesim      12 of 24 items passed, 582 s
        fail synth/test=workload: fails from seed1, seed2: BENCH FAIL workload, after: workload:
        the ports never opened after power-up at cycle 2001 (17401 ns)
   SIGNOFF FAIL congo_fpe_nonrev (not signed off): 30 passed; failed: gatesim, record

Release 2.0's testbench, built against the same netlist, failed the same way,
so the cause lies in the start and not in the patch. The bench waits for
``cc_rx_ready`` before it asserts ``rst_n``. Printing the cycle at which the
ports opened, over twelve random starts, gave 0 cycles seven times, 365 to
523 cycles twice, 3,948 once and 5,643 and 5,649 twice. A start inside an
MBIST run holds the functional reset until the run ends, up to 5,650 cycles,
and the 2,000 cycles allowed were too few. Release 2.0's sign-off starts had
never fallen inside a run. The patched bench waits up to 8,000 cycles, one
whole run and the clear after it, and passed all twelve starts. The wait of
release 2.0's bench is listed as a weakness in the README, since its tests
stay as they are.

Release (r82 to r84)
--------------------

Run r82 and run r83 are one ``make signoff SIGNOFF_FLAGS=--record`` from a
clean clone of commit c8660d6 with an empty build folder. It built release
2.0 and signed it off (r82), then built the ECO on that database and signed
it off (r83), each followed by the project's own checks on its layout. The
ECO's routed DEF is the one of r80 and r81, byte for byte.

.. code-block:: text

   SIGNOFF PASS congo_fpe: 30 passed; not applicable: frozen, rebuilt, levels, record
   own checks: 8 run, failed: none
   SIGNOFF PASS congo_fpe_nonrev: 31 passed; not applicable: rebuilt, levels, record
   own checks: 8 run, failed: none
   signoff: releases 2.0 and 2.1 run, failed: none

Run r84 is ``signoff run signoff/congo_fpe_nonrev.toml --release`` on the
result of r83, with the recorded row committed (commit 4dfb530).
.. code-block:: text

   SIGNOFF PASS congo_fpe_nonrev: 32 passed; not applicable: rebuilt, levels

========================================  ===================  ===================
figure                                    r77 (release 2.0)    r83 (release 2.1)
========================================  ===================  ===================
synthesis cells, by sign-off              28,616               28,560
logic cells, by sign-off                  27,092               27,021
cells added, removed, resized, moved      none                 307, 84, 0, 0
nets rerouted, by sign-off                none                 822
cell area (um2)                           773,214              775,226
wire length (um)                          3,225,820            3,273,029
setup slack, slow, every mode (ns)        +0.234               +0.217
hold slack, fast, every mode (ns)         +0.077               +0.079
MBIST peak power (mW)                     77.16                77.18
IR drop at peak, VDD                      0.436%               0.436%
supply EM, first layer at its limit       160.4 mW             160.4 mW
coverage, lines and branches              99.2%, 98.5%         99.2%, 98.5%
mutants, all and control                  29 of 30, 20 of 20   29 of 30, 20 of 20
planted faults turned                     1 of 1               15 of 15
DRC, LVS                                  0, clean             0, clean
own checks passed                         8 of 8               8 of 8
========================================  ===================  ===================
