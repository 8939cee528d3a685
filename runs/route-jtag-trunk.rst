Trunk rule on jtag_tck
======================

Runs r64 to r66 in ``runs.csv``.

The specification routes the clock nets from the root through the second
buffer level at double width and spacing, and it names no single clock. Up
to r64 only the ``clk`` trunk was derived, given the rule and checked. Run r64
is the four-lane RTL of commit 6023abc through the whole flow, before this
work. The ``jtag_tck`` tree there has its root net, the root buffer's net and
two children on the first two levels, all at the default width. The layout
check, run on the r64 database with the check of r66:

.. code-block:: text

   jtag_tck 0     jtag_tck                   none             543.6      1.24    542.40     0.200    over 1
   jtag_tck 1     clknet_0_jtag_tck          none             203.6      0.00    203.60     0.200    over 1
   jtag_tck 2     clknet_leaf_0_jtag_tck     none             336.3      0.68    335.64     0.200    over 1
   jtag_tck 2     clknet_1_0_0_jtag_tck      none              52.0      0.28     51.74     0.200    over 1
   clk trunk: 8 nets, 11755.2 um of wire, 1.06 um narrow at pins, 9.80 um narrow elsewhere
   jtag_tck trunk: 4 nets, 1135.6 um of wire, 2.21 um narrow at pins, 1133.38 um narrow elsewhere

The two gates on ``clknet_leaf_0_jtag_tck`` drive level 3 nets, which are
not trunk nets.

Derivation for both clocks
--------------------------

The trunk of every port in ``clock_trunk_ports`` (``clk`` and ``jtag_tck``)
now comes from the one derivation in ``flow/clock_trunk.tcl``, which the tree
stage, the ECO redraw and the layout check all read. Run r65 routed the
``jtag_tck`` trunk on the rule. The router then drew the whole 269.7 um run
of ``jtag_tck`` from its port pin along the die edge on Metal3 at the default
width, as it draws the piece next to a pin, and it let a wire of
``scan_in[4]`` run 0.12 um beside it. The ECO redraw left the run narrow:

.. code-block:: text

   jtag_tck: left narrow, Metal3 (1076.640 0.840) to (1346.325 0.840)

The layout check of r65 counted any narrow piece that reached within 0.5 um
of a pin as pin access, so it passed this run as 269.9 um of pin access. The
same check had passed a 9.8 um narrow piece of ``clk`` from its port pin in
r64. A narrow piece now counts as pin access only up to 2 um, which fails
both.

Fix
---

The router holds a piece that it narrowed only to the default spacing, so
the redraw can find no room beside such a piece. On its first pass the ECO
stage now widens a piece that has no room where it lies and routes the
signal wires in its way again, as it already did for jogs. The report of
r66 (``build/eco/trunk.rpt``):

.. code-block:: text

   jtag_tck: widened in place of the wires of scan_in[4], Metal3 (1076.640 0.840) to (1346.325 0.840)
   sram_clock_feeder_2_net: widened in place of the wires of net2159, net8704, Metal2 (2308.800 1436.280) to (2308.800 1437.240)
   50 pieces widened in place, 2 turns moved, 2 jogs drawn as one turn, 3 groups left narrow

Five pieces and one jog took the place of signal wires, seven signal nets
were routed again, and the second pass left the same three groups narrow,
each at a pin. The layout check of r66:

.. code-block:: text

   clock    level net                        rule           wire um   pins um narrow um narrowest  space um
   clk      0     clk                        clock_trunk      122.9      0.00      0.00     0.400     0.635
   clk      1     clknet_0_clk               clock_trunk     1254.1      0.00      0.00     0.400     0.442
   clk      1     sram_clock_feeder_net      clock_trunk     3615.5      0.00      0.00     0.400     0.420
   clk      2     clknet_1_0_0_clk           clock_trunk      546.4      0.00      0.00     0.400     0.466
   clk      2     clknet_1_1_0_clk           clock_trunk      411.9      0.00      0.00     0.400     0.535
   clk      2     sram_clock_feeder_1_net    clock_trunk     3160.5      0.42      0.00     0.200     0.495
   clk      2     sram_clock_feeder_2_net    clock_trunk        7.9      0.00      0.00     0.400     0.540
   clk      2     sram_clock_feeder_0_net    clock_trunk     2566.0      0.00      0.00     0.400     0.420
   jtag_tck 0     jtag_tck                   clock_trunk      546.6      0.00      0.00     0.400     0.485
   jtag_tck 1     clknet_0_jtag_tck          clock_trunk      207.4      1.04      0.00     0.200     0.525
   jtag_tck 2     clknet_leaf_0_jtag_tck     clock_trunk      343.1      1.48      0.00     0.200     0.420
   jtag_tck 2     clknet_1_0_0_jtag_tck      clock_trunk       52.4      0.00      0.00     0.400     0.535
   clk trunk: 8 nets, 11685.2 um of wire, 0.42 um narrow at pins, 0.00 um narrow elsewhere
   jtag_tck trunk: 4 nets, 1149.5 um of wire, 2.52 um narrow at pins, 0.00 um narrow elsewhere
   PASS clock trunk

The planted faults of ``make layout-check-fails`` now add a ``jtag_tck``
trunk net stripped of its rule, a 10 um piece at the default width from the
``jtag_tck`` port pin, and ``jtag_tdi`` 0.3 um beside a wide piece of a level 2
``jtag_tck`` net. The check fails each of them.

==============================================  ============  ============
figure                                          r64           r66
==============================================  ============  ============
``jtag_tck`` trunk on the rule                  none of 4     4 of 4
``jtag_tck`` trunk at the default width         1,133.4 um    0
``clk`` trunk at the default width, off pins    9.8 um        0
trunk at the default width, at pins             3.27 um       2.94 um
router and redraw violations after the ECO      0             0
setup slack, slow, router (ns)                  +1.060        +0.065
hold slack, fast, router (ns)                   +0.113        +0.111
sign-off setup, slow, every mode (ns)           not run       +0.047
sign-off hold, fast, every mode (ns)            not run       +0.105
sign-off DRC and LVS                            not run       pass, pass
layout check, utilization                       54.6% (fail)  54.5%
==============================================  ============  ============

The setup slack fell in the route stage, from +1.060 ns in r64 to +0.153 ns
in r65 and r66. The worst path in both runs ends at ``A_ADDR[1]`` of
``sec_tab`` from ``u_walker.u_acf_words.count[0]``. Its two long wires are
driven by buffers that setup repair had added. In r65 and r66 hold repair
sized both into delay cells (``sg13g2_dlygate4sd1_1`` into 0.212 pF and
``sg13g2_dlygate4sd3_1`` into 0.189 pF), where r64 has ``sg13g2_buf_4`` and
``sg13g2_buf_1`` and a delay cell at the pin. The tree stage is the same in
the three runs (+1.470 ns). The rule on four more nets changed the global
routes, and with them what the route stage's repair did on this path. The
hold repair there has 2,059 endpoints to mend, most of them SRAM inputs (see
*SRAM clock offset at the fast corner*).

Sign-off on r66
---------------

Sign-off ran six of its checks on r66 (``--only
drc,lvs,slack,clocks,electrical,routing``), and all passed:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 239 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  electrical   28 of 28 items passed, 261 s
   PASS  slack        59 of 59 items passed, 262 s
   PASS  lvs          13 of 13 items passed, 749 s
   PASS  clocks       23 of 23 items passed, 1170 s
   PASS  drc          3 of 3 items passed, 1464 s
   figures: wire_length_um=3.1387e+06 period_ns=8.695 setup_slack_ns=0.047353 hold_slack_ns=0.1052

Its worst setup path is the one above, at +0.047 ns. Its worst hold path,
at +0.105 ns, runs from ``u_cfg.walk_valid_q`` to ``u_walker.capture_pw0[9]``.

Not checked
-----------

The routing check holds a net with a non-default rule to the LEF's spacing,
not to that rule's, which the layout check covers. Sign-off's DRC did not
check density. The whole ``make signoff`` was not run, so the netlist
simulations, equivalence, antenna, IR drop, supply EM and density were not
run on r66, and sign-off was not run on r64 or r65. The layout check was run
on r65 only in its earlier form, without the 2 um bound.
