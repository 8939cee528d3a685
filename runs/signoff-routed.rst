Sign-off of the routed design
=============================

Runs r10 to r16 in ``runs.csv``. The table's slack and area columns are the
router's own figures on its extracted wires at the end of the routing stage.
The sign-off figures below come from the ``signoff`` command on the GDS and
routed DEF of each run.

First whole run (r10)
---------------------

The first whole sign-off run on the GDS passed the bench, coverage, gate
simulation, equivalence, crossings, timing at the slow corner, placement,
routing, antennas and the grid. It failed on these:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.014855 ns (at least 0), u_prot.u_collar.addr_q[2]$_DFF_PN0_/Q
        to u_prot.u_table.u_macro/A_BIST_ADDR[2]; 7 of 15061 endpoints miss
   fail gds/macros: 1 macros differ from their own GDS files: RM_IHPSG13_2P_512x32_c2_bm_bist
   fail rule/M2.d: 64 of 'Min. Metal2 area (µm²) = 0.144'
   fail rule/TV1.a: 8 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 µm'
   fail rule/TV1.b: 20 of '5.21. TV1.b : Min. TopVia1 space: 0.42 µm'
   error drop/VDD: power.sources: ['TopMetal1', 435.08, 1679.66] lies on no wire of VDD
   fail sram_stuck_bit: no item of bench:test=mbist went from pass to fail

The mutants check could not start, because runs ``prot`` and ``workload``
failed on the RTL as the mutation tool reads it.

Causes and fixes
----------------

Hold at the SRAM pins (r10 to r12)
   The router reported +0.127 ns on the same path. Its clock arrival at the
   SRAM was 0.25 ns earlier than sign-off's, all of it on the long feeder net
   of the SRAM clock branch: the flow read 909 ohm on that net and sign-off
   3,080 ohm. The platform's RC script sets the via resistance to a tenth of
   the technology LEF's figures, which sign-off uses. With the LEF's figures
   restored in every stage (r11) the two tools agreed on the SRAM clock within
   0.05 ns, and the remaining gap of about 0.1 ns at the fast corner left 13
   endpoints missing by up to 0.031 ns. The flow constraints then repaired
   hold into the SRAM clock pins with 0.15 ns more margin (r12), and sign-off
   read +0.115 ns of hold and +0.897 ns of setup in every mode.

TopVia1 width and space (r13)
   Where a SRAM grid's Metal5 strap ends on a TopMetal1 strap above the core
   rails, the strap's via array and a rail's via stack overlapped with their
   cuts 0.02 um out of step, which merged cuts into shapes of the wrong width.
   The grid stage now removes those two arrays. The SRAM strap still joins
   every other TopMetal1 strap it crosses.

The two-port SRAM and Metal2 area (r13)
   The GDS merge built the two-port SRAM from its LEF abstract, believing the
   kit shipped no layout for it. The kit does, and the merge now reads it.
   The 64 Metal2 area markers lay on that macro's abstract pins. With the
   macro's own layout DRC and LVS passed.

Tap positions and the fault's item
   The supply sources of the IR check still held the taps of an older
   outline. They now hold the centres of the ten tap pins of the current one.
   The stuck-bit fault named the item ``test=mbist``, while the bench's item
   is ``run/test=mbist``. The run itself failed as planned ("MBIST reports a
   failure: status 2023").

Mutation reader
   The protection pick wrote its clear mask with a variable part-select on
   the left of an assignment. The mutation tool writes that back as a
   negative offset, which the simulator reads as offset 0, so one group
   stayed dirty. The mask is now a shift. All 30 drawn mutants and 19 of 20
   control mutants are caught.

Layout changes of r14
---------------------

The project's own checks of the r13 layout found three faults, and the power
check was moved to the peak window of each candidate workload:

- Filler cells at the ends of the rows beside the keep-out put 0.16 um of
  NWell into it. The rows now stop a site short of the keep-out.
- The router tapered pieces of the clock trunk to the default width on Metal5,
  up to 20 um long, between the supply straps. Clock nets now route on Metal2
  to Metal4.
- Over the whole run the functional workload drew 62.2 mW and MBIST 68.9 mW.
  Over the peak window that each run prints, the full section failure during
  the CC sweeps drew 74.3 mW and MBIST on all 11 macros 99.7 mW, so MBIST is
  the power workload.
- At 99.7 mW the Metal1 rails beside the south VDD tap reached 82% of the EM
  bar, carrying the sideways spread of the tap current. Rail stacks within
  100 um of a tap are removed, and the worst rail is at 72%.

First whole run on one layout (r14)
-----------------------------------

The r14 layout was the first to go through every check in one run
(``make signoff`` with ``--record``). 29 checks passed, among them DRC, LVS,
the bench on RTL and netlists, mutants (30 of 30, control 19 of 20),
coverage (99.0% of lines, 98.4% of branches), equivalence, crossings, slack
in all four modes, IR drop (0.57%) and the stuck-bit fault. One check
failed:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        u_walker.u_section.g_section.u_ram.u_macro/A_DOUT[44] 64.7 fF (at most 64)

The flow had reported no such violation, and a trial ECO that repaired
capacitance with a 10% margin found 560 violators and could fix none. Every
one was a SRAM data output with a limit of zero: the platform's copies of the
SRAM Liberty give ``max_capacitance : "6.4e-14"``, a figure in farads, in a
library whose capacitance unit is the picofarad. The kit's own views give
0.064 pF, which sign-off reads.

Fix (r15)
---------

The flow reads the kit's SRAM views, so routing repairs the SRAM outputs with
the others. A scripted ECO stage then reads the routed database, extracts it,
repairs slew and capacitance with a 10% margin, places only the new cells,
reroutes only their nets and writes the database of record. On r15 it added
3 buffers and rerouted 6 nets, with no DRC marker after detailed routing.

================================  ==========  ==========  ==========  ==========  ==========
sign-off figure                   r10         r12         r13         r14         r15
================================  ==========  ==========  ==========  ==========  ==========
setup slack, slow (ns)            +1.281      +0.897      not run     +0.167      +0.925
hold slack, fast (ns)             -0.015      +0.115      not run     +0.083      +0.100
DRC markers                       92          not run     0           0           0
LVS                               1 macro     not run     clean       clean       clean
capacitance misses                not read    not run     not run     1           0
power, peak window (mW)           62.5 (run)  not run     not run     99.7        99.9
IR drop, worse rail               not run     not run     not run     0.57%       0.57%
================================  ==========  ==========  ==========  ==========  ==========

The setup slack of r14 was on a walker path (``cs_table[1]`` to
``cs_new_b_end[10]``), which placement moved by the changed rows. In r15 the
same path has +0.925 ns; the SRAM views changed every stage's timing.

Result of r15
-------------

``make signoff`` on r15 (commit 414992d) ended in SIGNOFF PASS, with 30
checks passed and frozen, rebuilt, levels and record not applicable (record
wrote ``runs/signoff.csv``). Slack in every mode: setup +0.925 ns at the slow
corner (functional, capture and MBIST), hold +0.100 ns at the fast corner.
Of the project's own checks, scan shift, four-state reset, supply EM (worst
85.2% of the limit, a Metal5 SRAM strap), metal density and the hand-off views
passed. The layout check failed on one item:

.. code-block:: text

   FAIL clock trunk
        clk: 0.740 um of Metal2 at 0.200 um wide, at (1301.66, 0.74)

This is the router's stub from the ``clk`` port pin to the trunk's first
track. Two trials on a separate build moved the stub rather than removing
it: a ``clk`` pin of double width gave a 1.16 um stub and two more on a
feeder net, and a ``clk`` pin on Metal4 removed the pin's stub but left
1.29 um of Metal3 at default width beside the input of the SRAM clock
feeder. Neither was kept, and the miss stands in ``signoff/pending``.

Not checked
-----------

The r10 to r13 sign-off runs used ``--only`` for the checks that changed, so
no run before r14 holds every check on one layout. In the ``make signoff`` of
r14 the EM and layout checks read the ECO database, which that run did not
yet have, and failed without measuring; the EM check of r14 was run by hand
on its IR run and gave 85% of the limit.

Run r16
-------

A new bench case raced configuration writes to a protection group against
the unit's own updates and found that a write could raise and clear a
group's client defect around a switch (see *Congo-FPE design review*, row
S1). The protection unit now keeps the client defect on such a write. With
that RTL the flow's ECO stage added 5 buffers and rerouted 10 nets, and
``make signoff`` ended in SIGNOFF PASS again, 30 checks passed:

=======================================  ============
sign-off figure                          r16
=======================================  ============
setup slack, slow, every mode (ns)       +0.556
hold slack, fast, every mode (ns)        +0.083
DRC markers, LVS                         0, clean
capacitance and slew misses              0
power, MBIST peak window (mW)            99.4
IR drop, worse rail                      0.59%
supply EM, worst element                 85.0% of the bar
=======================================  ============

The layout check now finds five short pieces on the clock trunk instead of
one: 0.74 um of Metal2 from the ``clk`` pin and 1.16 um at the root buffer's
input, where the router tapers to the pin, and three Metal3 jogs of about
1.4 um each in the middle of the SRAM clock feeder nets, 6.1 um in all out of
12,400 um:

.. code-block:: text

   FAIL clock trunk
        clk: 0.740 um of Metal2 at 0.200 um wide, at (1301.18, 0.74)
        clock_delay_0_net: 1.160 um of Metal2 at 0.200 um wide, at (1302.14, 522.68)
        sram_clock_feeder_net: 0.895 um of Metal3 at 0.200 um wide, at (1557.88, 608.48)
        sram_clock_feeder_net: 0.475 um of Metal3 at 0.200 um wide, at (1557.60, 608.48)
        sram_clock_feeder_1_net: 0.905 um of Metal3 at 0.200 um wide, at (1760.06, 1039.40)
        sram_clock_feeder_1_net: 0.905 um of Metal3 at 0.200 um wide, at (1460.06, 1349.36)
        sram_clock_feeder_1_net: 0.500 um of Metal3 at 0.200 um wide, at (1460.06, 1349.36)
        sram_clock_feeder_1_net: 0.500 um of Metal3 at 0.200 um wide, at (1760.06, 1039.40)

The miss stands in ``signoff/pending``.
