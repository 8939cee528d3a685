Release 4.1: the layout within the planned utilization
======================================================

Release 4.1's first layout (r119, r120) placed 54.9% of cells and macros with
the spare cells on release 2.0's outline, against the plan of 54.0% within
half a point, and its layout check failed. Release 4.0's layout, on the same
outline and spare lattice, had placed 54.47%. This record gives the causes
that were found, the runs that tried each mend, and the run of record of the
layout that now meets the plan. The runs are r123 to r136 of
``runs/runs.csv``.

Causes
------

The analyses below read the databases that the runs left and time them in the
router's own timer with the flow constraints, unless said otherwise.

Synthesis. Release 4.0's synthesis gave 28,466 cells (area 2,168,254 um2 with
the macros), release 4.1's 29,479 (2,175,713 um2), for a change of a few
flops and gates. The synthesis draws its mapping anew for any change of the
text, so every operator was built afresh. With the record of how release 4.0's
synthesis built its operators, 48 of the 49 operators are built as that record
tells, and release 4.1's sources give 28,446 cells (2,167,394 um2).

Hold cells. Release 4.1's layout carried 4,379 hold cells (52,848 um2)
against 3,128 (34,760 um2). The cells placed without fillers, by the instance
names that the flow gives:

==========  ==================  ==================
cells       release 4.0         release 4.1 (r119)
==========  ==================  ==================
logic       27,591, 642,372     28,086, 645,516
hold        3,128, 34,760       4,379, 52,848
rebuffer    6,205, 47,579       6,537, 50,386
clock tree  1,556, 35,620       1,452, 32,977
spare       1,292, 22,332       1,292, 22,332
==========  ==================  ==================

(cells, um2; release 4.0 rebuilt at d6073a6, the reference of r118.) The hold
that the global routes still lacked after the repair behind the tree, summed
over the endpoints under 0.05 ns of slack at the fast corner, was 50 ns on
release 4.0's tree database and 219 ns on release 4.1's, of which the SRAM
inputs took 32 ns and 156 ns. Three rules of the flow made that hold repair
larger than sign-off needs:

- One hold margin of 0.15 ns at the tree stage and on the global routes, with
  no recorded reason, on top of the constraints' 0.05 ns of hold uncertainty,
  and of 0.2 ns at the SRAM clock pins. At sign-off (r119) 4,253 hold
  endpoints of the functional mode stood between 0.15 and 0.2 ns and 32 under
  0.1 ns: the repair had padded every endpoint to its margin.
- On r119's routed database, the ECO stage's extraction, scaled as sign-off
  scales it, read a flop's hold within 0.045 ns of sign-off's (0.018 ns at
  the 1st percentile of the flops under 0.3 ns). With the 0.15 ns of extra
  uncertainty it read an SRAM input's hold 0.019 to 0.125 ns below sign-off's,
  so without it up to 0.13 ns above. The global routes of the same placement read the
  SRAM inputs 0.12 ns worse than the extraction at the median (0.10 ns better
  at most, 651 pins); the flops agreed at the median.
- The flow constraints timed the shift ports against the core period less the
  shift budget of 8 ns. At 7.142 ns that delay is -0.858 ns, under the -min of
  0, and the timer swaps the two, so hold was repaired on ``scan_en``,
  ``test_mode`` and ``scan_in`` against an input 0.86 ns ahead of the clock,
  which no sign-off mode asks: sign-off holds ``scan_en`` and ``test_mode`` by
  case analysis and times ``scan_in`` with a -min of 0. In r126's tree database, 591 ``scan_en`` pins of
  the scan flops were under 0.05 ns on the global routes, 77.6 ns in all.

Two findings changed nothing in the flow. The violating scan hops all had the
capturing flop clocked 0.054 ns or more after the launching one (0.2 ns at the
median), and 340 of 416 lay between flops behind the same clock gate or none,
so an order of the chains by gate would not remove them. From the tree stage
to the extraction the spread of the flops' clock arrivals at the slow corner
grew from 0.107 to 0.312 ns (1st to 99th percentile, r119), which leaves the
routed layouts of these runs 0.4 to 1.5 ns short of setup before the ECO
rounds; those rounds repair it.

Runs
----

========  ====================================================================
run       what it decided
========  ====================================================================
r123      synthesis with release 4.0's record, hold repair as before: 28,446
          cells from synthesis, 54.98% placed, 4,354 hold cells (51,680 um2).
          The record alone leaves the layout where it was
r124      the hold plan alone (no margin after the tree, 0.05 ns on the global
          routes, a hold repair to 0.05 ns in the ECO rounds) on release 4.1's
          own synthesis: 54.67%, 3,446 hold cells (41,633 um2)
r125      the record and the hold plan: 54.51%, 3,166 hold cells (38,044 um2)
r126      r125 with 0.1 ns of hold uncertainty at the SRAM clock pins before
          extraction: 54.80%, 3,208 hold cells (37,984 um2); the SRAM inputs'
          hold cells fell from 10,945 to 8,440 um2, and the ECO rounds added
          948, 56 and 502 cells for setup
r127      ``signoff run --only slack,electrical`` on r125 at 140 MHz: setup
          -0.061 ns on ``sec_fault[33]`` into ``u_sec_mon.sampled[33]``, hold
          +0.103 ns
r128      r126 with the shift ports' delay kept at or above 0: 54.18%, 2,740
          hold cells (28,464 um2); the hold cells on ``scan_en`` and reset
          paths fell from 1,677 to 63 um2 and those into flops from 8,157 to
          2,923 um2
r129      r125 with the shift ports' delay mended, without the SRAM rule of
          r126: 54.33%, 2,882 hold cells (30,607 um2)
r130      ``signoff run --only slack,electrical`` on r128 at 140 MHz: PASS,
          setup +0.179 ns, hold +0.097 ns
r131      ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
          e2e0fd6 beside the locked files, with an empty build folder: its
          routed DEF is byte for byte r128's; SIGNOFF PASS at both grades
          (setup +0.179 ns at 140 MHz and +1.732 ns at 115 MHz, hold +0.097
          ns); 14 of 15 own checks at each grade. The layout check passed
          utilization (54.2%) and failed its clock trunk group:
          ``sram_clock_feeder_net`` had 4.18 um of Metal3 at the default width
          over ``sram_clock_feeder_2``, whose input pin lay under a rail via
          stack of the supply straps, and the trunk redraw left that group
          narrow
r132      the flow with the SRAM branch buffers' input pins kept 1 um clear of
          the rail via stacks: three buffers moved (``sram_clock_feeder_2``
          five sites, the ``evq_ram`` and lane 3 buffers three and two), the
          layout check passed both groups, 54.4% placed, 2,806 hold cells
          (29,410 um2)
r133      ``signoff run --only slack,electrical`` on r132 at 140 MHz: PASS,
          setup +0.155 ns, hold +0.097 ns
r134      ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
          58debf1 beside the locked files, with an empty build folder: the
          run of record (figures below)
r135      ``signoff run signoff/congo_fpe_140.toml --release`` on r134's
          result: SIGNOFF PASS with 31 checks, record 19 of 19, faults 19 of
          19
r136      ``signoff run signoff/congo_fpe.toml --release`` on r134's result:
          SIGNOFF PASS with 31 checks, record 19 of 19, faults 19 of 19
========  ====================================================================

The flow of r132 is the one committed: synthesis follows release 4.0's record
(``tools/``), hold is repaired with no margin on the placement estimates
after the tree, to 0.05 ns on the global routes with 0.1 ns of uncertainty at
the SRAM clock pins, and to 0.05 ns in the ECO rounds on the scaled
extraction with the constraints' 0.2 ns there, the shift ports' delay stays
at or above 0, and the SRAM branch buffers keep their input pins clear of the
rail via stacks. Layouts of one flow differ from run to run by the
placement they start from; r125 and r129 differ from r128 and r126 by one rule
each and moved by 0.15 to 0.3 points.

Results
-------

==============================  ===============  ===============  ===============
figure                          release 4.1,     release 4.1,     release 4.1,
                                140 MHz (r120)   140 MHz (r134)   115 MHz (r134)
==============================  ===============  ===============  ===============
cells from synthesis            29,467           28,434           28,434
placed cells without fillers    43,764           42,011           42,011
hold cells                      4,379            2,806            2,806
utilization with spares         54.93%           54.4%            54.4%
setup slack                     +0.075 ns        +0.155 ns        +1.708 ns
hold slack                      +0.075 ns        +0.097 ns        +0.097 ns
peak power                      93.39 mW         93.45 mW         79.33 mW
IR drop at peak                 0.56%            0.55%            0.47%
worst EM element                58.0%            58.1%            49.0%
first EM limit                  161.1 mW         160.7 mW         161.9 mW
own checks passed               14 of 15         15 of 15         15 of 15
==============================  ===============  ===============  ===============

The layout check of r134 at 140 MHz::

    core less keep-out 4453550 um2, utilization 93.9% routed, 54.4% without fillers and taps, planned 54.0%
    spare cells 1292 in 68 modules, 22332 um2, utilization 54.4% with them and 53.9% without
    PASS utilization
    clk trunk: 8 nets, 12403.4 um of wire, 1.30 um narrow at pins, 0.00 um narrow elsewhere
    jtag_tck trunk: 4 nets, 1124.5 um of wire, 0.62 um narrow at pins, 0.00 um narrow elsewhere
    layout check: both groups passed

The worst paths at 140 MHz, from r134's sign-off run::

    setup/func/slow_1p08V_125C  0.15536 ns (at least 0), u_seq.u_evq_ram.u_macro/B_DOUT[17] to u_seq.u_collar.dout_q[17]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C   0.097097 ns (at least 0), spare_27_flop_1/Q to u_lane[2].u_cc_lane.u_collar.dout_q[21]$_DFF_PN0_/SCD

Of the layout's hold cells, by what they lead to (r132, whose routed DEF is
byte for byte r134's): chain hops 1,022 cells and 10,541 um2, SRAM inputs 980
and 10,778 um2, flop data pins 309 and 2,923 um2, other logic 493 and 5,146
um2, ``scan_en`` and reset pins 2 and 22 um2.

Continuous integration passed from clean clones of e2e0fd6 (572 s) and of
58debf1 (646 s) with an empty home folder, 9 of 9 steps each.

Not run or not checked
----------------------

- The chains are still ordered by place; an order that follows the tree's
  arrivals, which the hop analysis points to, was not tried.
- The hold-margin and SRAM-uncertainty figures were measured on r119's
  routed database alone.
- Eight macros' SRAM clock leads after routing are above
  ``sram_clock_offset_max``, and ``prot_tab``'s 1.119 ns is above the
  specification's bound of 1.1 ns; the setup of its enable pins is +1.529 ns
  at 140 MHz.
