Release 3.0 signed off: clocked spare flops and release 2.0's pins
====================================================================

Run r90 met every goal of release 3.0 but was not signed off: its constrained
check stayed open on the spare flops, which sign-off's timer left without a
clock, and the hand-off check's abstract comparison failed on 353 moved pins.
Both came from design choices, and both were changed: each spare gate's enable
is tied high, and the pins, port cells and port wires are taken from release
2.0's layout. The runs below are r92 to r99 of ``runs/runs.csv``.

Enable tie (commit 000c2ba)
---------------------------

``flow/spares.tcl`` now connects each gate's ``GATE`` to its module's
tie-high, on a net ``spare_NN_high_0``; the test enable stays on ``scan_en``.
The module keeps its 19 cells and four tie-lows. The spare check holds the
tie (the tie-high drives the enable alone) and is seen to fail on a gate whose
enable is moved to a tie-low (``make spare-check-fails``, four planted
faults, four groups failed). ``make scan-capture`` shifts 1 into every spare
flop, gives one capture edge and reads each back: all 136 read 0, and a
netlist with one gate's enable tied low again fails on that module's two
flops alone::

    scan capture: PASS, 136 spare flops load 0, 3090 shift cycles at 40.0 ns with one capture
    FAIL spare_33_flop_1: chain 4 position 264 reads 1 after capture, not 0
    FAIL spare_33_flop_0: chain 4 position 266 reads 1 after capture, not 0

The early sign-off run of the placed design with the tie and the pin table
(r92) passed the checks that r85 to r91 left open::

    PASS  constrained  33 of 33 items passed
            note: nothing fails under the pending row early/congo_fpe_v3:constrained:endpoints/* in signoff 1.6d: remove the row if its fault is mended
    PASS  sdc          39 of 39 items passed
    figures: timed_endpoints=95986

Both 'tool:' rows and ``make spare-shift-timing`` were removed, since the
sign-off command now times the spare flops' chain hops itself. The worst hold
path of r97 is such a hop, ``spare_59_flop_1/Q`` to the scan input of
``u_lane[2].u_cc_lane.write_state_mask``, at +0.072 ns at the fast corner.

Cause of the scan input failure (r93)
-------------------------------------

The placed design of commit fd27ca6, which took release 2.0's pins with the
enable still tied low, was built again to global placement in a folder of its
own and read with ``make scan-heads`` and the early run::

    scan head: chain 0 spare_00_flop_0/SCD, clocked by gate spare_00_gate_0 (sg13g2_slgcp_1, GATE from spare_00_tielo_2/L_LO)
    scan head: chain 1 u_mbist.state\[0\]$_DFFE_PN0P_/SCD, clocked by gate u_mbist.u_controller_gate.u_cell (sg13g2_slgcp_1, GATE from _24306_/Y)
    scan head: chain 2 spare_20_flop_0/SCD, clocked by gate spare_20_gate_0 (sg13g2_slgcp_1, GATE from spare_20_tielo_2/L_LO)
    FAIL  sdc          36 of 39 items passed
            fail input_delay/func: scan_in[0], scan_in[2]: no [[timing.port]] gives input_ns (the SDC has [0, 8] ns as written at slow_1p08V_125C)

Exactly the two chains whose head is a spare flop behind a gate with its
enable on a tie-low failed; the other six start at functional flops. With the
enable on the tie-high (r92, r97) chain 0 still starts at ``spare_00_flop_0``
and the SDC check passes, so the cause was the unclocked head and it is fixed
there; no exception or case analysis was added.

Pin table and trial (r92, commit d63cb75)
-----------------------------------------

``flow/pin_table.tsv`` is generated from release 2.0's routed database by
``scripts/pin_table.tcl`` (``make pin-table-update``): 393 pins, 360 port
cells and 3,220 wire paths. The first routed trial placed the pins and the
port cells alone, and the abstract comparison with release 2.0 still found 807
differences, all antenna figures (for example ``acf_data[0]``, partial Metal2
area 2.66 against 0.22 um2), because the router took other routes from the same
pins to the same cells. The table therefore also carries each port net's wire,
written before global routing. Written as ROUTED wiring, 66 of the 358 wires
were rerouted by the detailed router; written as FIXED, none were. The trunk
redraw of the ECO stage then widened a piece of ``jtag_tck`` beside its own pin
and left 0.18 um of Metal2 to it (a Metal Spacing violation on the net); it now
keeps the spacing to its own pins, and leaves the table's wires alone, from
release 3.0 on, and release 2.0's routed DEF stays byte for byte the same.

On the trial to GDS (``make v3-finish``), which gave the same routed DEF as
r97's:

- ``make pin-table``: 393 pins, 360 port cells and 3,220 wire paths equal to
  the table; the committed table equals one written from release 2.0's layout.
- The abstract comparison with release 2.0 passed: 395 pins with their shapes,
  the 10 tap pins and 3,034 antenna figures on 358 pins.
- The router left no routing or antenna violation, and hold repair put no
  cell on a port net.

The walker to ``sec_tab`` slack at the slow corner in function, on the
router's estimate after the tree and on its extraction of the routed design
(``make endpoint-groups``), against release 2.0 (the layout of r88) and r90's
layout built again from its commit:

==========================  ===========  ===========  ===========
walker to ``sec_tab``       r88          r90          r92
==========================  ===========  ===========  ===========
after the tree (estimate)   +1.579 ns    +1.442 ns    +2.166 ns
routed (router's RCX)       +0.342 ns    +1.309 ns    +1.940 ns
sign-off                    +0.234 ns    +1.246 ns    +1.854 ns (r97)
==========================  ===========  ===========  ===========

The gain of r90 did not rest on its pins: on release 2.0's pins it stayed and
grew, so no region or padding was needed for the walker's address logic.

Sign-off of all three releases (r95 to r97)
-------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 330df5a
with an empty build folder, in 48 minutes on 15 cores. It built release 2.0,
the ECO of release 2.1 and release 3.0, signed them off side by side and ran
every project check of each as written; none was run again by hand::

    SIGNOFF PASS congo_fpe: 30 passed; not applicable: frozen, rebuilt, levels, record
    own checks: 8 run, failed: none
    SIGNOFF PASS congo_fpe_nonrev: 31 passed; not applicable: rebuilt, levels, record
    own checks: 8 run, failed: none
    SIGNOFF PASS congo_fpe_v3: 30 passed; not applicable: frozen, rebuilt, levels, record
    own checks: 13 run, failed: none
    signoff: releases 2.0 (frozen), 2.1 (nonrev) and 3.0 (v3) run, failed: none

Release 2.0's and release 2.1's routed DEFs are byte for byte those that
commit 9048d0e, the flow of r88 and r89, builds (built again in a folder of
its own), and their figures are those of r88 and r89. Release 3.0's project checks, in excerpt::

    pin table: 393 pins, 360 port cells and 3220 wire paths equal to flow/pin_table.tsv
    PASS abstract comparison: size, obstruction layers, 395 pins, their shapes and their antenna figures as in the reference
    spare check: all 6 groups passed, 68 modules
    scan capture: PASS, 136 spare flops load 0, 3090 shift cycles at 40.0 ns with one capture
    scan shift: PASS, 8 chains, 1330 shift cycles at 40.0 ns
    PASS timing models: all 1292 arcs at 2 corners within 0.01 ns of the routed design
    PASS static IR drop: worst rail 0.56% of 1.20 V at 1.25 x peak power, limit 2%
    the worst element reaches its limit at 157.3 mW, against the design point of 150.0 mW
    routing violations after the splice: 0
    groups under the delay: 0, endpoints under the delay: 0

=========================  ==============  ==============  ==============  ==============
figure                     2.0 (r95)       2.1 (r96)       3.0, r90        3.0 (r97)
=========================  ==============  ==============  ==============  ==============
verdict                    PASS, 30        PASS, 31        OPEN, 29        PASS, 30
setup slack                +0.234 ns       +0.217 ns       +0.986 ns       +1.544 ns
hold slack (fast)          +0.077 ns       +0.079 ns       +0.106 ns       +0.072 ns
power                      77.16 mW        77.18 mW        77.68 mW        78.95 mW
IR drop at peak            0.436%          0.436%          0.452%          0.452%
IR drop at 1.25 x peak                                     0.56%           0.56%
first supply EM limit                                      160.7 mW        157.3 mW
cells placed               40,501          40,724          40,994          40,627
utilization (no spares)    53.8%           53.9%           54.1% (53.6%)   54.1% (53.6%)
clock skew                 0.386 ns        0.386 ns        0.288 ns        0.259 ns
port skew, clk             0.161 ns        0.158 ns                        0.088 ns
timed endpoints            94,898          94,898          94,530          95,986
pins as in release 2.0     393 of 393      393 of 393      40 of 393       393 of 393
own checks                 8 of 8          8 of 8          11 of 12        13 of 13
=========================  ==============  ==============  ==============  ==============

The spare modules are those of r90 but for two lattice points that moved off
the port cells' places: 68 modules, 59 lattice points, 36 moved off macros,
halos, the keep-out and port cells, 9 added for reach; 1,292 cells and
22,332 um2; the farthest of 67,460 points sampled along the free rows stands
244.8 um from a module centre. The hold slack fell from r90's +0.106 ns to
+0.072 ns on the new chain hop named above, and stays met.

Worst setup path of each endpoint group against release 2.1
-------------------------------------------------------------

``make endpoint-groups`` on sign-off's slow-corner parasitics of r96 (release
2.1, the layout of r89) and r97, function mode, and ``make path-summary``
(launch and capture are the clock arrivals, ``dlygate`` the delay of hold
repair's delay cells on the data path, ``load`` its largest net):

==========================  ======  ======  ======  =======  =======  ==========================================
group                       r89     r97     change  data     dlygate  cause
==========================  ======  ======  ======  =======  =======  ==========================================
``sec_tab`` pins            +0.216  +1.854  +1.64   7.91 to  1.59 to  r89's address path carried two delay
                                                    6.13 ns  0 ns     cells of hold repair (1.59 ns)
``u_cfg``                   +0.291  +1.544  +1.25   7.60 to  0 to     r89's path ran from lane 1 in the west
                                                    6.51 ns  0.71 ns  column with nets of 0.26 pF; r97's
                                                                      largest is 0.12 pF
``u_sec_mon``               +0.335  +1.655  +1.32   7.70 to  0 to     r89's 22 stages of logic give way to a
                                                    6.29 ns  1.56 ns  4-stage path from ``sec_fault[51]``
                                                                      behind delay cells
``lsp_tab0`` pins           +0.348  +1.704  +1.36   7.75 to  1.81 to  fewer delay cells and a shorter address
                                                    6.41 ns  1.05 ns  path
``lsp_tab1`` pins           +0.367  +1.716  +1.35   7.81 to  1.77 to  the same
                                                    6.52 ns  1.28 ns
``pw_tab0`` pins            +0.795  +2.166  +1.37   5.93 to  0 to     r89 ends at ``A_MEN``, whose setup time
                                                    5.85 ns  0.63 ns  costs 0.55 ns; r97's worst pin gains
                                                                      0.68 ns of setup
``pw_tab1`` pins            +0.941  +1.917  +0.98   5.79 to  0 to     the same, ``A_MEN`` against an address
                                                    5.99 ns  0.74 ns  pin
``u_prot``                  +1.108  +1.742  +0.63   6.76 to  0        23 stages to 14 and largest net 0.13 to
                                                    6.13 ns           0.04 pF
``u_walker``                +1.222  +1.821  +0.60   6.83 to  3.52 to  r89's path carried 3.52 ns of delay cells
                                                    6.12 ns  0 ns
``u_act``                   +1.237  +1.669  +0.43   6.72 to  0.92 to  shorter data path
                                                    6.30 ns  0.67 ns
``u_seq``                   +1.396  +1.797  +0.40   6.56 to  0        the worst path now starts at the event
                                                    6.94 ns           queue macro's output, two stages
lanes 0 to 3                +1.795  +1.973  +0.18   5.87 to  1.58 to  r89's worst came from ``u_cfg``
                                                    6.12 ns  0.69 ns  through 1.58 ns of delay cells
``u_cc_rx``                 +2.738  +1.657  -1.08   5.11 to  0 to     a path from the ``cc_rx_valid`` input
                                                    6.31 ns  1.33 ns  behind 1.33 ns of delay cells
output ports                +1.972  +1.899  -0.07   1.56 to  0.90 to  within 0.1 ns
                                                    1.69 ns  0.94 ns
==========================  ======  ======  ======  =======  =======  ==========================================

The clock arrivals at the launching and capturing pins differ by 0.2 ns at
most between the two layouts (the walker's launch 2.16 to 2.04 ns, ``sec_tab``
capture 1.28 to 1.19 ns), so the changes are in the data paths. Release 2.1 is
an ECO on release 2.0's placement, and the worst groups of release 2.0 carry
long nets and delay cells that hold repair put on the address and response
paths; release 3.0 is placed and repaired afresh from its own synthesis, with
the same floorplan, and its paths are shorter. Which placement choices gave the
shorter paths was not traced further. ``u_cc_rx`` lost 1.08 ns, to a receive
input path behind delay cells, and keeps +1.657 ns.

Timed endpoints
---------------

``make timed-endpoints`` sorts the timed rows of sign-off's timing audit by
kind, over the four modes at the slow corner; the totals are sign-off's
``timed_endpoints``:

=======================  ========  ========  ========
kind                     r89       r90       r97
=======================  ========  ========  ========
functional registers     85,487    85,119    85,490
clock gates (``GATE``)   720       720       720
spare flops              0         0         1,085
macro pins               8,208     8,208     8,208
ports                    483       483       483
all                      94,898    94,530    95,986
=======================  ========  ========  ========

- r89 to r97, +1,088: the spare flops' ``RESET_B`` in four modes (544) and
  ``SCD`` in four modes less one (541): chain 0's head is ``spare_00_flop_0``,
  whose scan input from ``scan_in[0]`` is timed in shift alone, like every
  chain head. The functional registers gain 3 for the same reason: seven chain
  heads are functional flops in r97 against eight in r89.
- r89 to r90, -368: the scan inputs of the 92 functional flops that follow an
  unclocked spare flop in their chain, in four modes.
- r90 to r97, +1,456: the 1,085 spare flop pins, the 368 scan inputs and the
  3 of the chain head.

The spare gates' pins are not timed: their enable is tied high and their test
enable is a case-analysis constant in every mode.

Clock and total power
---------------------

``make power-groups`` sums sign-off's per-instance power (MBIST workload,
typical corner) by group. r90's layout was built again from its commit and its
power check run again (``--only power``), which gave r90's 77.679 mW:

==================  ==========  ==========  ==========  ==========
group (mW)          r89         r90         r97         estimate
==================  ==========  ==========  ==========  ==========
clock buffers       4.928       5.359       5.781
unit clock gates    0.376       0.373       0.376
spare gates         0           0.115       0.336       +0.22
spare flops         0           0.005       0.648       +0.33
registers           4.366       4.355       4.352
macros              66.245      66.244      66.244
other cells         1.265       1.226       1.209
total               77.179      77.679      78.947      78.2
==================  ==========  ==========  ==========  ==========

The spare gates rose by 0.22 mW as estimated. The spare flops took 0.64 mW
against 0.33 mW estimated: 0.041 pJ a cycle each, where the estimate took one
rising and one falling table entry of the clock pin (0.021 pJ); the difference
was not traced to its table entries. The clock tree has 1,505 buffers against
r90's 1,417 and draws 0.42 mW more, which the estimate left out. The total is
1.27 mW over r90's and 0.75 mW over the estimate, against the 150 mW design
point of the supply grid.

Release run (r98)
-----------------

``signoff run signoff/congo_fpe_v3.toml --release`` ran on the result of r97,
in the same clean clone brought to commit a2858e3, which holds the record of
r95 to r97, with an output folder of its own. It took 12 minutes on 15 jobs::

    PASS  constrained  33 of 33 items passed
    PASS  sdc          39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          13 of 13 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       15 of 15 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS congo_fpe_v3: 31 passed; not applicable: frozen, rebuilt, levels

Release 3.0 is signed off, and nothing of it is pending.

Repeat from the final sources (r99)
-----------------------------------

``make signoff``, without ``--record``, ran again on a clean clone of commit
4e2919e, which differs from 330df5a only in documents, run records, report
scripts and the removed pending file, with an empty build folder (48
minutes). The routed DEFs of all three releases came out byte for byte those
of r95 to r97, with the same figures, and the record check now compared them
with the committed record::

    SIGNOFF PASS congo_fpe: 31 passed; not applicable: frozen, rebuilt, levels
    own checks: 8 run, failed: none
    SIGNOFF PASS congo_fpe_nonrev: 32 passed; not applicable: rebuilt, levels
    own checks: 8 run, failed: none
    SIGNOFF PASS congo_fpe_v3: 31 passed; not applicable: frozen, rebuilt, levels
    own checks: 13 run, failed: none
    signoff: releases 2.0 (frozen), 2.1 (nonrev) and 3.0 (v3) run, failed: none
