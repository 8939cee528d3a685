Release 4.0: the 140 MHz grade
==============================

Release 4.0 is release 3.1's function laid out afresh for a core clock of
7.142 ns, on release 3.0's outline, macro places, pins, port cells and port
wires, grid, taps and spare lattice. It starts from release 3.1's netlist,
the checkout synthesized with the 115 MHz constraints, so that every port net
has the cells that the pin table gives it, and it is placed and repaired at
7.142 ns. The runs below are r109 to r117 of ``runs/runs.csv``. The
specification's section *Release 4.0* holds the budgets, the SRAM lead window
and the hold plan.

Runs
----

========  ====================================================================
run       what it decided
========  ====================================================================
r109      the layouts of releases 2.0, 2.1, 3.0 and 3.1 rebuilt from the
          folded sources (``make finish nonrev v3-finish``, ``make v31``):
          each routed DEF is byte for byte the one of r104 to r107, and
          release 4.0's netlist is byte for byte release 3.1's of r107
r110      first layout of release 4.0 (``make v40-eco``), with release 3.0's
          lead window: sign-off's slack, electrical and clock checks failed
          setup by 7 ps on one endpoint, ``u_sec_mon.event_section[2]``, in
          func, capture and MBIST; hold +0.097 ns; the router's last ECO
          round had read +0.302 ns there
r111      the ECO rounds time each corner on the extraction scaled as
          sign-off scales it (1.12 at slow, 0.88 at fast): the same checks
          passed, setup +0.342 ns, hold +0.094 ns
r112      the lead window of the specification (the tree takes one delay
          buffer, as in r111), then ``make signoff-v40
          SIGNOFF_FLAGS=--record`` in the working checkout, layout from
          0048939: SIGNOFF PASS with 30 checks; 10 of the 14 own checks passed,
          and em-check, layout-check, handoff and pin-table failed
r113      the lead floor at 0.75 ns, inside the window, so that the tree adds
          no delay buffer on the clk port net (0.765 ns at the check), in a
          clean clone with its own build folder: sign-off's slack,
          electrical, clocks, power and IR checks passed, setup +0.195 ns,
          hold +0.094 ns, 92.73 mW; the pin table and the abstract equal
          release 2.0's and 3.0's in every pin, port cell, wire path and
          antenna figure; em-check still fails (the same rail, 81.3% at peak,
          the limit at 114.1 mW); the whole sign-off command has not run on it
r114      the rail spread of the clock tree stage (0d18ec6), in a trial clone
          that kept r113's build and rebuilt the stages from the spares on:
          sign-off's slack, electrical, clocks, power and IR checks passed,
          setup +0.215 ns, hold +0.100 ns, 92.73 mW; em-check passed (worst
          element 58.3% at peak, its limit at 159.1 mW); the layout check
          passed, 54.47% against 54.0% within half a point and no trunk piece
          left narrow
r115      ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
          209bba4 with an empty build folder, in a folder beside no copy of
          the locked files, so that sign-off's lock check had nothing to
          compare (N/A in all five runs): the routed DEFs of releases 2.0,
          2.1, 3.0 and 3.1 byte for byte r104 to r107's, release 4.0's byte
          for byte r114's; all five ended in SIGNOFF PASS with every own
          check passed, in 111 minutes; release 4.0: setup +0.215 ns, hold
          +0.100 ns, 92.73 mW, 14 of 14 own checks
r116      the same make from a clean clone of 1344869 beside the locked
          files, with an empty build folder: the run of record; the DEFs as
          in r115, the lock check passed in all five runs, and all five ended
          in SIGNOFF PASS with every own check passed; release 4.0: SIGNOFF
          PASS with 30 checks and the figures of r115
r117      ``signoff run signoff/congo_fpe_140.toml --release`` on r116's
          result, in its own output folder: SIGNOFF PASS with 31 checks, the
          record (19 of 19 figures within 2% of r116's) and faults (17 of 17)
          among them, in 21 minutes
========  ====================================================================

No ``make signoff`` of a clean clone has run with release 4.0, so the
releases have not yet been signed off together from one checkout, and no
release run of release 4.0 has been made.

Runs r110 and r111 were made before the specification's section *Release
4.0* was written, from release 3.0's settings; the window derived there
leaves the tree of r111 as it was.

Cause and fix of the setup miss
-------------------------------

On r110 the miss was a ``sg13g2_nand4_1`` in ``u_sec_mon``'s round-robin
pick that drives one load over a long wire. The router's nominal extraction
gave the net 93 fF and the cell 1.408 ns, sign-off 104.6 fF and 1.672 ns,
because sign-off scales the capacitance of its nominal extraction by 1.12 at
the slow corner (the ``*C_UNIT`` of its SPEF). At 8.695 ns the ECO's setup
margin of 0.3 ns covered that difference. At 7.142 ns the path stood at the
margin, so the last round stopped and sign-off read it 0.31 ns worse.

The ECO stage of the grade now writes its extraction once and reads it at
each corner with sign-off's scale. Its first round then read -0.383 ns, the
rounds upsized and buffered 345 cells and 447 sizes in all, and the third
round ended at +0.317 ns on the scaled extraction. The earlier releases read
the extraction unscaled, as before, so their layouts do not change.

.. code-block:: text

    r110  fail setup/func/slow_1p08V_125C: -0.007235 ns (at least 0),
          u_sec_mon.sampled[1]$_DFF_PN0_/Q to u_sec_mon.event_section[2]$_DFFE_PN0P_/D
    r111  PASS  slack  59 of 59 items passed
          figures: period_ns=7.142 setup_slack_ns=0.34159 hold_slack_ns=0.093917

Endpoint groups against release 3.0
-----------------------------------

The worst setup path of each group on the router's nominal extraction of
each routed layout at the slow corner (``make endpoint-groups``, ``make
path-summary``): r106's layout at 8.695 ns against release 4.0's at
7.142 ns, the layout of r114, which r115 and r116 rebuilt byte for byte. The
period takes 1.553 ns off every group, and the change column gives what 4.0
gained or lost beyond that. Delay cells are the hold-repair cells on the
worst path, r106's first. The nominal extraction reads lower capacitance
than sign-off at the slow corner, so the slacks stand above sign-off's.
Record r112's table, on the layout of commit 0048939's flow, is replaced by
this one; it showed the same groups at the top.

=========================  ========  ========  ========  ============  ============================================================
group                      r106      4.0       change    delay cells   cause of the change beyond the period
                           (ns)      (ns)      (ns)      (ns)
=========================  ========  ========  ========  ============  ============================================================
``u_act``                  +1.676    +0.292    +0.169    0.667, 0.000  the worst path is now the queue read into the collar (2 stages)
``u_sec_mon``              +1.679    +0.596    +0.470    1.531, 0.892  0.61 ns shorter data path, 0.64 ns of it delay cells
``u_cc_rx``                +1.709    +1.111    +0.955    1.322, 0.000  no delay cell on the worst path, 1.322 ns on r106's
``lsp_tab0`` pins          +1.713    +0.458    +0.298    1.376, 1.372  0.21 ns less library setup at the pin, 0.14 ns shorter data path
``u_cfg``                  +1.722    +0.430    +0.261    0.705, 0.673  0.54 ns shorter data path, captured 0.21 ns earlier
``u_prot``                 +1.773    +0.384    +0.164    0.000, 0.000  0.21 ns shorter data path
``lsp_tab1`` pins          +1.789    +0.472    +0.236    1.336, 1.361  0.23 ns less library setup at the pin
``u_seq``                  +1.862    +0.354    +0.045    0.000, 0.000  the same queue read
``u_walker``               +1.906    +0.341    -0.012    0.000, 0.000  the worst path is now the ``lsp_tab1`` read (2 stages)
``sec_tab`` pins           +1.940    +0.549    +0.162    0.719, 1.336  0.20 ns less library setup at the pin; 0.62 ns more delay cells in a data path of the same delay
ports                      +1.950    +0.578    +0.181    0.918, 0.742  under 0.2 ns
``pw_tab1`` pins           +2.071    +0.667    +0.149    0.731, 0.673  under 0.2 ns
``u_lane[0]``              +2.076    +0.500    -0.023    0.000, 0.000  the same bank read
``u_lane[1]``              +2.083    +0.492    -0.038    0.000, 0.000  the same bank read
``u_lane[3]``              +2.125    +0.496    -0.076    0.685, 0.000  the worst path is now the bank read (2 stages)
``u_lane[2]``              +2.133    +0.502    -0.078    0.000, 0.000  the same bank read
``evq_ram`` pins           +2.276    +0.693    -0.030    1.310, 1.486  under 0.2 ns
``pw_tab0`` pins           +2.289    +0.979    +0.243    0.000, 0.384  launched 0.09 ns earlier, the rest under 0.1 ns each
spares                     +2.335    +1.027    +0.245    0.441, 0.564  launched 0.16 ns earlier
``u_lane[1]`` bank pins    +3.397    +2.127    +0.283    0.000, 0.752  another pin (``A_ADDR[3]``)
``actq_ram`` pins          +3.456    +1.372    -0.531    0.703, 0.657  0.79 ns longer data path
``prot_tab`` pins          +3.552    +2.009    +0.010    0.000, 0.000  under 0.2 ns
``u_lane[3]`` bank pins    +3.575    +1.976    -0.046    0.000, 0.000  under 0.2 ns
``u_lane[0]`` bank pins    +3.690    +2.423    +0.286    0.000, 0.598  another pin (``A_BIST_DIN[0]``)
``u_lane[2]`` bank pins    +3.807    +1.913    -0.341    0.625, 1.015  0.34 ns longer data path, 0.39 ns more delay cells
``u_mbist``                +4.408    +1.629    -1.226    0.381, 0.604  1.57 ns longer data path on the reset path (35 stages)
``u_rst_ctrl``             +5.414    +0.634    -3.227    0.000, 3.910  3.91 ns of delay cells on the reset release
``u_tap``                  +7.307    +5.951    --        0.000, 0.000  a ``jtag_tck`` path, timed at 40 ns in both grades
=========================  ========  ========  ========  ============  ============================================================

The hold-repair delay cells that release 3.0 carried on its worst paths of
``u_act``, ``u_cc_rx`` and ``u_lane[3]`` are gone from release 4.0's, and
``u_sec_mon`` keeps 0.64 ns less, so those groups lost less than the period.
The queue and bank reads into the collars and the walker's capture
registers, two-stage paths that no placement shortens, are now the worst
register groups, as the specification's read budget gives them. The paths
into ``lsp_tab0``, ``lsp_tab1``, ``sec_tab``, ``evq_ram`` and ``u_lane[2]``'s
bank still carry 1.0 to 1.5 ns of delay cells, and the reset release in
``u_rst_ctrl`` and ``u_mbist`` took delay cells on paths with slack to spare;
the hold plan's rule is not enforced by the flow (README, open items).

The SRAM lead after the ECO stage (``sram_clock.rpt``) is 0.773 to 1.022 ns
at the slow corner, against 0.797 to 1.065 ns on r106. The report marks
three macros over ``sram_clock_offset_max`` (0.95 ns): ``cc_bank2`` at
0.983 ns, ``cc_bank3`` at 0.981 ns and ``prot_tab`` at 1.022 ns, whose own
input bounds are 2.88 ns or more (specification, section *Release 4.0*).
Their input paths keep +1.913, +1.976 and +2.009 ns in the table above, and
none of the five macros where a mark matters is marked: ``sec_tab`` 0.773,
``lsp_tab0`` 0.783, ``lsp_tab1`` 0.784, ``pw_tab1`` 0.922 and ``evq_ram``
0.796 ns.

Sign-off of r112
----------------

.. code-block:: text

    PASS  slack        59 of 59 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          13 of 13 items passed
    PASS  faults       17 of 17 items passed
    figures: bench_walk_cycles=3086 bench_ais_cycles=9 synth_cells=28454 power_mw=92.718
             period_ns=7.142 setup_slack_ns=0.34159 hold_slack_ns=0.093917
    SIGNOFF PASS congo_fpe_140: 30 passed; not applicable: frozen, rebuilt, levels, record

========================  ================  ================  ================  ==============
figure                    r106 (8.695 ns)   r112 (7.142 ns)   r116 (7.142 ns)   plan of 4.0
========================  ================  ================  ================  ==============
setup slack               +1.544 ns         +0.342 ns         +0.215 ns         0 or more
hold slack                +0.072 ns         +0.094 ns         +0.100 ns         0 or more
peak power (MBIST)        78.95 mW          92.72 mW          92.73 mW          about 96 mW
IR drop at peak, VDD      0.45%             0.55%             0.53%             about 0.55%
IR drop at 1.25 x peak    0.56%             0.68%             0.66%             about 0.68%
cell area                 787,400 um2       804,660 um2       802,380 um2
utilization, spares in    54.1%             54.5% (54.52%)    54.5% (54.47%)    54% within 0.5
wire length               3.204 m           3.315 m           3.299 m
EM limit first reached    157.3 mW          115.4 mW          159.1 mW          150 mW or more
========================  ================  ================  ================  ==============

The power came out 3.5% under the estimate, which scaled r106's dynamic power
with the frequency. Peak IR drop equals the estimate.

Own checks of r112
------------------

Passed: scan shift (8 chains, 1,330 shift cycles at 40 ns), the four-state
run (RTL and routed netlist, at the bench's 8.695 ns), the MBIST run with a
stuck bit in each macro (at 7.142 ns), density, clock gating, the spare
check (6 groups, 68 modules), the capture of the 136 spare flops, the spare
splice (no routing violation), the spare delay and the endpoint groups.

Failed, each listed in ``tb/pending`` until r116 passed it:

- pin-table: the clk port net. The tree adds its SRAM lead buffer,
  ``clock_delay_0``, between the ``clk`` pin and the register tree's root,
  so ``clkbuf_0_clk`` is no longer on the port net and the router wires the
  port anew. Release 3.0's tree reached its lead without a buffer (0.889 ns
  at the check against 0.85 ns), and at 7.142 ns the lead without a buffer is
  0.765 ns against the grade's floor of 0.80 ns. Either a floor inside the
  window at or below 0.765 ns, or the delay buffer behind the root, keeps the
  port net. Neither has been run.
- handoff: for the same cause, the abstract differs from release 3.0's in the
  clk pin's 11 antenna figures alone. Its mode constraints first failed
  because the check held them to the checkout's 8.695 ns description; given
  the grade's description (a9fe1af), all four pass.
- em-check: a VSS Metal1 rail at y = 729.54 um, between the stacks at
  x = 459.08 and 559.08 um, carries 0.1237 mA, 80.3% of the limit at peak
  power, and reaches it at 115.4 mW. Three clock buffers of drive 16
  (``sram_clock_feeder_0``, ``clkbuf_2_0_0_clk``, ``clkbuf_0__00911_``) and
  the bank's SRAM clock buffer stand within 40 um on that rail. Release 3.0's
  worst element reached the limit at 157.3 mW. Padding or placement rules for
  the clock tree's largest buffers have not been tried.
- layout-check: utilization 54.5% against 54.0% within half a point, after
  the repair at 7.142 ns, and 21.18 um of Metal3 at 0.2 um on
  ``clknet_1_0_0_clk`` near (1750, 669) um that the trunk redraw left narrow.

The pin-table check of r112 first ran with ``CLK_PERIOD_NS=7.142`` passed
down to the make of release 2.0's layout, whose stamps then rebuilt it at
7.142 ns. Each layout stage now takes its release's period whatever is
given (99d4aaf), and release 2.0's layout rebuilt from that change is r104's
byte for byte. The pin table of release 4.0 read afterwards differs in the
clk port alone.

Spare delay of r112
-------------------

``make spare-delay`` on r112's layout and extraction: a spare 250 um away
adds 0.644 ns as a buffer and 1.153 ns as an OAI21 at the slow corner.

.. code-block:: text

    group                        endpoints  worst ns  under
    u_seq                              337     0.342     71
    u_walker                          3324     0.349    520
    u_act                              544     0.353    112
    u_cfg                             1296     0.384    156
    u_prot                            3741     0.394     94
    u_sec_mon                          402     0.483     90
    u_lane[0] to u_lane[3]       1059-1060  0.548-0.611  113-123
    output ports                       158     0.664     59
    u_walker macro pins                928     0.752     46
    u_act macro pins                   107     0.955      8
    u_seq macro pins                   107     1.078      3
    groups under the delay: 14, endpoints under the delay: 1621

Lead floor of r113
------------------

With the floor at 0.75 ns the tree keeps the ``clk`` port net as release
2.0's: the pin-table check reads 393 pins, 360 port cells and 3,220 wire
paths equal to the table, and the abstract equals release 3.0's, antenna
figures included. The SRAM lead after routing is lower, and setup falls from
+0.342 ns to +0.195 ns at sign-off, still met. The whole sign-off of r113's
layout did not run; the rail spread of r114 came first.

Rail spread of r114
-------------------

The worst element of r112 and r113 was the piece of a VSS Metal1 rail at
y = 729.54 um between the rail stacks at x = 459.08 and 559.08 um, below
``cc_bank2``. The power table of r113's sign-off run gives the cells whose
VSS pins stand on that piece 0.226 mW at peak, and 0.189 mW of it in three
clock buffers of drive 16: ``sram_clock_feeder_0`` (0.088 mW) and
``clkbuf_2_0_0_clk`` (0.072 mW), which no clock gate stops and which switch
every cycle, and the gated root ``clkbuf_0__00911_`` (0.029 mW). On r106 the
tree had put ``clkbuf_2_0_0_clk`` at x = 771.36 um and that root at
y = 687.96 um, so the feeder and the bank's SRAM clock buffer stood alone
there.

The clock tree stage of the grade now reads the rail stacks of each supply
from the grid and keeps every clock buffer of drive 16 that no gate stops off
the rail pieces of the SRAM branch's feeders and of each other: a tree buffer
on a piece that holds one already moves two rows at a time, nearest first,
up to eight rows, out of the macros' halos. On r113's tree database the same
test finds two shared pieces (``clkbuf_2_0_0_clk`` with
``sram_clock_feeder_0``, and ``clkbuf_leaf_40_clk`` with
``clkbuf_2_1__f_clk``), and in r114 the stage moved those two buffers
7.56 um and its report after repair lists none. On the tree databases of
release 2.0 (r104) and release 3.0 (r106) the test finds two shared pieces
each. Their layouts are signed off and their worst elements reach the limit
above the design point, so the rule is set for release 4.0 alone and leaves
them unchanged.

.. code-block:: text

    rail spread: clkbuf_2_0_0_clk moved from (522.72, 725.76) to (522.72, 718.20), off the rail piece of sram_clock_feeder_0
    rail spread: clkbuf_leaf_40_clk moved from (1465.92, 623.70) to (1465.92, 631.26), off the rail piece of clkbuf_2_1__f_clk
    worst 58.3% of the limit: VSS Metal1 rail, 0.0897 mA on 0.44 um from x = 1359.08 to 1363.44 at y = 26.46, between the stacks at x = 1359.08 and 1459.08
    the worst element reaches its limit at 159.1 mW, against the design point of 150.0 mW
    PASS supply em: every grid segment and via array under its limit up to the design point

The layout check's two misses of r113 are gone on r114, but not by a fix
aimed at them. The moved buffers changed the repair that followed, and the
cells came to 802,380 um2 against 806,025 um2, 54.47% against 54.55% of the
core less the keep-out, 0.03 points inside the half point. The narrow trunk
pieces of r112 (``clknet_1_0_0_clk``) and r113 (``sram_clock_feeder_net``, 10.8
um of Metal3 beside two rail stacks) were where the router took the trunk
past a rail stack's pad; r114's routes pass none that the redraw cannot widen.
Both figures can come back with any change that moves the tree or the repair.

Sign-off of r116
----------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit 1344869
with an empty build folder built the five layouts one after the other and
signed them off three at a time. The routed DEFs of releases 2.0, 2.1, 3.0
and 3.1 are byte for byte those of r104 to r107, so their figures and
records stand, and release 4.0's is byte for byte r114's and r115's. The
faults of releases 2.1 and 3.0, planted in the shared copy after the
reversal, were each caught. Release 4.0's excerpt:

.. code-block:: text

    PASS  lock         3 of 3 items passed
    PASS  slack        59 of 59 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          13 of 13 items passed
    PASS  mutants      2 of 2 items passed
    PASS  faults       17 of 17 items passed
    figures: bench_walk_cycles=3086 bench_ais_cycles=9 synth_cells=28454 cell_area_um2=8.0238e+05
             wire_length_um=3.2987e+06 power_mw=92.727 period_ns=7.142 setup_slack_ns=0.21535
             hold_slack_ns=0.099552 timed_endpoints=95986
    SIGNOFF PASS congo_fpe_140: 30 passed; not applicable: frozen, rebuilt, levels, record
    own checks: 14 run, failed: none

Its own checks: scan shift (8 chains, 1,330 shift cycles at 40 ns), the
four-state run (RTL and routed netlist, at the bench's 8.695 ns), the MBIST
run with a stuck bit in each macro at 7.142 ns, supply EM (worst element
58.3% at peak, the first limit at 159.1 mW), the layout check (54.47%, clk
trunk 12,413 um with 3.44 um narrow at pins alone), density, clock gating
(7,108 of 7,133 flops behind 183 gates), the hand-off views (timing models
within 5 ps of sign-off at both corners, the worst arc 3.7 ps optimistic on
``act_data[18]``; IR 0.66% at 1.25 times peak; the abstract's size,
obstructions, 395 pins, shapes and antenna figures as release 3.0's; the
spare list), the pin table (393 pins, 360 port cells and 3,220 wire paths
equal to the table), the spare check (6 groups, 68 modules), the capture of
the 136 spare flops, the spare splice (no routing violation), the spare delay
and the endpoint groups.

The make took 111 minutes in r115 and 106 in r116, which shared the machine
with the release run for 21 of them. In r115 the clone stood in a folder
beside no copy of the locked files, so sign-off's lock check had nothing to
compare and read N/A in all five runs, with every other check as in r116;
r116 was run beside them so that the lock check ran.

Release run r117
----------------

.. code-block:: text

    PASS  lock         3 of 3 items passed
    PASS  faults       17 of 17 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS congo_fpe_140: 31 passed; not applicable: frozen, rebuilt, levels

Not run or not met
------------------

- The four-state reset bench is part of the locked testbench and clocks
  ``clk`` at 8.695 ns, so the grade's four-state run does not take 7.142 ns
  (``tb/pending``). The run has no cell delays and passes.
- The flow's hold repair does not enforce the hold plan (section *Endpoint
  groups against release 3.0*).
- The utilization and the trunk width pass on r114's layout without a fix
  aimed at them (section *Rail spread of r114*).
- The rail-piece test of the tree stage was seen to fail on r113's tree
  database, which holds two shared pieces, with a script outside the flow
  that calls the same procedure; no planted case in ``tests/cases`` covers it.
