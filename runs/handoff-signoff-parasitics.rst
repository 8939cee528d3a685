Hand-off views on sign-off's parasitics
=======================================

Run r79 in ``runs.csv``. It wrote the hand-off views and reports of release
2.0's layout with ``make handoff`` from a full sign-off run of that layout,
which ended in SIGNOFF PASS with 31 checks, and ran ``make
check-handoff-fails``. The input hash of every stage of the layout's build
equals that of the sources of this change, so make rebuilt nothing, and
sign-off gave the figures of r77 (setup +0.234 ns, hold +0.077 ns, MBIST
77.16 mW).

Cause
-----

The models and SPEF files of r76 and r77 were written on the router's own
extraction of the routed database, which has 2.5% more wire capacitance than
sign-off's. Timed again by sign-off's timer on sign-off's parasitics, about half
of the models' arcs were optimistic. The figures below are those of the same
method on the layout of r79, and they equal those of r76.

.. code-block:: text

   corner slow_1p08V_125C: ... against sign-off's timer on build/eco/congo_fpe.def and build/signoff/congo_fpe/parasitics/slow_1p08V_125C.spef
     arc                  side  arcs  smallest   median  largest  optimistic  worst optimism  on
     setup_rising         max    169   -0.0203  +0.0193  +0.0481           1         +0.0203  cfg_out_ready
     hold_rising          min    167   -0.0326  -0.0191  +0.0056         166         +0.0326  cfg_in_data[7]
     rising_edge          max    165   -0.0647  -0.0138  +0.1087         147         +0.0647  cfg_out_data[46]
     rising_edge          min    165   -0.0580  -0.0160  +0.0867          10         +0.0867  scan_out[2]

A chip that closes its ports on these models would pass hold checks at the
block's boundary that fail on the block.

Fix
---

The hand-off SPEF files are now sign-off's parasitics of the run, copied
unchanged, and each model is written on them in a session of its own corner.
The router's timer then agrees with sign-off's within about a picosecond, and
the worst arc was 1.1 ps optimistic. A margin of 2 ps on the tables covers that
residual: setup and hold constraints and late clock-to-output delays are 2 ps
larger, early clock-to-output delays 2 ps smaller. The hand-off check now
fails any arc more than 5 ps optimistic, and gives the worst optimism of each
kind at each corner.

=============================  ==============  ==============  ==============
worst optimism, slow / fast    router's        sign-off's      sign-off's
                               extraction      parasitics      parasitics and
                                                               2 ps margin
=============================  ==============  ==============  ==============
setup                          20.3 / -0.6 ps  0.8 / 0.3 ps    -1.2 / -1.7 ps
hold                           32.6 / 33.3 ps  0.4 / 0.1 ps    -1.6 / -2.0 ps
clock-to-output, late          64.7 / 43.4 ps  0.0 / 0.6 ps    -2.0 / -1.4 ps
clock-to-output, early         86.7 / 7.9 ps   1.1 / 0.6 ps    -0.9 / -1.4 ps
optimistic arcs of 669         326 / 333       283 / 285       0 / 0
arcs over 5 ps optimistic      274 / 329       0 / 0           0 / 0
=============================  ==============  ==============  ==============

The 86.7 ps of early clock-to-output lies on ``scan_out[2]``, which the
constraints cut in the functional mode, and the 64.7 ps of late clock-to-output
on ``cfg_out_data[46]``. With sign-off's parasitics the register clock latency
at the slow corner rose from 1.821 to 1.839 ns at the mean, and the SRAM clock
lead fell from 0.71 to 0.61 ns at its smallest.

Results
-------

``make handoff`` passed every group of the hand-off check:

.. code-block:: text

   PASS timing models: all 1292 arcs at 2 corners within 0.01 ns of the routed design
   PASS timing models against sign-off: all 1338 arcs at 2 corners within their allowance and at most 5 ps optimistic
   PASS spef_slow_1p08V_125C
        design congo_fpe, 393 of 393 ports, 41362 nets, 483.904 pF in all at a unit of 1.12 pF (542.0 pF)
   PASS timing
        slow_1p08V_125C against sign-off: 669 arcs, largest difference +0.0312 ns (hold_rising min cc_rx_valid, allowed 0.1323 ns), 0 optimistic
        slow_1p08V_125C hold_rising min: 167 arcs, worst optimism -1.6 ps on sec_fault[53]
        fast_1p32V_m40C against sign-off: 669 arcs, largest difference +0.0162 ns (hold_rising min cfg_in_valid, allowed 0.0731 ns), 0 optimistic
        fast_1p32V_m40C hold_rising min: 167 arcs, worst optimism -2.0 ps on jtag_tms
   handoff check: all 16 groups passed

The SPEF files now hold 483.9 pF of wire capacitance at the typical corner,
sign-off's figure, against 496.1 pF from the router's extraction in r76. The
largest differences left are pessimistic hold constraints on ``cc_rx_valid``
and ``cfg_in_valid``, whose model takes the worse of the rise and fall tables.

``make check-handoff-fails`` failed 14 of the 16 groups of the planted views
as planned, among them a slow hold constraint of ``cfg_in_data[5]`` made 30 ps
shorter in the model and in its routed figures. Only the new bound catches it:

.. code-block:: text

   slow_1p08V_125C hold_rising min cfg_in_data[5]: model 1.2377 ns, sign-off 1.2654 ns, 27.7 ps optimistic, 5 ps allowed
   check-handoff fails the planted views as planned: 14 groups, 53 lines as expected
   handoff-lef-compare fails the planted abstract as planned: 8 lines as expected

The same rules were run with ``LAYOUT_BUILD`` set to a copy of release 2.0's
layout in another folder, as the ECO will run them. The views were written
there, the abstract comparison with ``build/handoff/congo_fpe.lef`` passed on
all 395 pins, and every group of the check passed but the EM report, whose
supply check refuses a DEF that the sign-off run does not list among its
inputs. The ECO's own sign-off run will list its own DEF.

Not checked
-----------

The models are compared with sign-off's timer at zero input transition and
20 fF outside each output only. The 2 ps margin was not shown to cover other
points of the tables.
