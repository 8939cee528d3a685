Release 3.0, a base layout with spare modules
=============================================

Release 3.0 is a new layout of the sources of record, which hold release 2.1's
function, on release 2.0's outline, macro places, pins, taps, grid and clock
plan, with spare modules placed by ``flow/spares.tcl`` before global
placement. The runs below took it from a trial database to sign-off.

Trial with four modules (r85)
-----------------------------

Before the whole layout, a trial database kept the first four modules of the
lattice (``make v3-finish V3=build/v3trial SPARE_TRIAL=4``) and went through
the flow to GDS. The sign-off command ran its constrained, equivalence and RTL
checks on it (``--only constrained,equiv,rtl`` with ``-D build=build/v3trial``
and an output folder of its own), and the scan shift simulation ran through
the eight chains.

==========================  ======================================================
check                       result on the trial
==========================  ======================================================
equiv                       PASS, 6 of 6 items, compared with ``scan_en`` = 0
rtl                         PASS, 6 of 6 items
constrained                 FAIL, 8 unconstrained endpoints in each of the four
                            modes, the scan inputs that the 8 spare flops feed
scan shift simulation       PASS, chains of 1,010 and 1,011 flops (the 8 spare
                            flops among them) and 65
==========================  ======================================================

The equivalence and RTL checks accept the spare flops, which are clocked,
reset from the functional reset and chained. The constrained check refuses
them, and its own report says why: the spare flops' ``RESET_B`` pins are
"timed in no mode", and the timer's logic values show the spare gate's
``GCLK`` held at 0 in every mode, shift included::

    shift mode: spare_00_gate_0/GATE 0, SCE 1, GCLK 0; spare_00_flop_0/CLK 0, no clock
    func mode:  spare_00_gate_0/GATE 0, SCE 0, GCLK 0; spare_00_flop_0/CLK 0, no clock

The gate's Liberty model is a ``latch_posedge_precontrol`` clock gate whose
latch takes ``GATE`` or ``SCE``. With ``scan_en`` at 1 the gate passes the
clock, as the scan shift simulation shows, but the timer derives its output
from the tied enable alone. The flops behind it therefore start no timed path,
and the scan input that each one feeds is reported unconstrained. In the
functional, capture and MBIST modes the gate is closed and those scan inputs
carry a constant 0 that ``scan_en`` deselects. The plan was kept. The item
stands in ``signoff/pending`` with a reason that starts with 'tool:', and
``make spare-shift-timing`` times the chain hops into and out of the spare
flops in shift mode with each spare gate's enable set as its test enable
leaves it.

First whole layout (r86)
------------------------

The whole lattice gave 68 modules: 59 lattice points at a 240 um pitch, 34 of
them moved off macros and halos, and 9 added by the coverage pass. The
farthest point of the free rows stands 244.8 um from a module centre. The
layout went to GDS in about ten minutes on four threads. Sign-off without
its DRC check::

    FAIL  electrical   27 of 28 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    FAIL  constrained  29 of 33 items passed
            fail endpoints/func: 92 endpoints are unconstrained: u_act.acf_slot0[11]$_DFFE_PN0P_/SCD, ...
    figures: setup_slack_ns=0.59728 hold_slack_ns=0.10626 power_mw=77.839

The constrained misses are those of the trial, one for each spare flop whose
scan output goes to a functional flop (92 of 136). The port miss is new:
repair on the global routes had put a buffer on ``rst_n`` that took the reset
synchronizer's first stage and both bypass muxes, and left the second stage on
the pin beside it. Release 2.0 had the same pattern on ``jtag_trst_n`` after
placement, which later stages cleared. Global placement now moves any load
left beside an input's buffer behind it, from release 3.0 on, so that release
2.0's database is built as before (its routed DEF and netlist came out byte
for byte equal to r82's). On the next layout the step moved ``rst_n``'s and
``test_mode``'s stray loads.

Whole layout after the port fix (r87)
-------------------------------------

With the stray port loads moved, the whole layout passed the layout check
(utilization 54.3% with the spares and 53.8% without, both clock trunks at the
rule) and every sign-off check but its record, which a run without
``--record`` cannot write. DRC passed with the spare modules in place::

    OPEN  constrained  29 of 33 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    figures: setup_slack_ns=0.72925 hold_slack_ns=0.10074 power_mw=77.691

The metal-only splice of a spare buffer into the walker's worst endpoint
(``make spare-splice``) took ``spare_49_buf_0``, 148.8 um from the address pin
``A_ADDR[1]`` of ``sec_tab``, and routed it without a violation. It added
0.383 ns at the slow corner on the flow's extraction, where the derivation
gives 0.45 to 0.48 ns for a buffer at 150 um.

Continuous integration on this commit then failed the floorplan check of the
placed design::

    FAIL keep-out
         instance rebuffer6994 in the keep-out

Repair at global placement had put a buffer of the spare flops' reset
(``spare_06`` beside the keep-out and ``spare_19``) 1.8 um inside the
keep-out, unlegalized. Legalizing every cell at that point cleared it, but it
moved the placement enough that the ECO stage's trunk redraw left a clock
leaf open over ``lsp_tab0``. Moving only the cells that stand in a hard
blockage to its nearest edge cleared the check, and the layout then routed
with the trunk rule met. That layout is the one of r88 to r90.

One make signoff of all three releases (r88 to r90)
---------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
1a1f0eb with an empty build folder. It built the three layouts one after the
other (2.0, the ECO of 2.1 on it, and 3.0) in 13 minutes, and then signed them
off side by side. Release 2.0's routed DEF and netlist and release 2.1's DEF
came out byte for byte equal to those of r82 and r83, so the reversed copy of
the sources and the moved ECO sources change nothing.

=================  ==============  ==============  ==============
figure             2.0 (r88)       2.1 (r89)       3.0 (r90)
=================  ==============  ==============  ==============
verdict            PASS, 30        PASS, 31        OPEN, 29 passed
setup slack        +0.234 ns       +0.217 ns       +0.986 ns
hold slack         +0.077 ns       +0.079 ns       +0.106 ns
power              77.16 mW        77.18 mW        77.68 mW
IR drop at peak    0.436%          0.436%          0.452%
cells placed       40,501          40,724          40,994
spare cells        0               0               1,292
utilization        53.8%           53.9%           54.1% (53.6%)
clock skew         0.386 ns        0.386 ns        0.288 ns
own checks         8 of 8          8 of 8          11 of 12
=================  ==============  ==============  ==============

Release 3.0's worst paths at the slow corner run inside ``cfg``::

    setup  +0.986 ns  u_cfg.remainder[9] to u_cfg.second_data[40]
    setup  +1.072 ns  u_cfg.status[3] to u_cfg.second_data[10]
    setup  +1.246 ns  u_walker.u_acf_words.count[0] to sec_tab A_ADDR[5]
    hold   +0.106 ns  at the fast corner

Release 2.0's worst path, ``u_walker.s2_valid`` into ``A_ADDR[4]`` of
``sec_tab`` at +0.234 ns, is no longer critical. The cause of that gain was
not analysed. Clock power rose from 5.29 to 5.73 mW with the 68 spare gates as
sinks of the tree, and the total by 0.52 mW.

The project checks of release 3.0 at first all failed but MBIST, because
``V3_LAYOUT`` expanded the release's build folder before it was set, so the
checks got no layout. With that fixed (commit 2418f80) they ran again on the
same sign-off run::

    scan shift: PASS, 8 chains, 1330 shift cycles at 40.0 ns
    PASS supply em: every grid segment and via array under its limit up to the design point
    spare check: all 6 groups passed, 68 modules
    spare shift timing: PASS at both corners
    FAIL abstract comparison: 1766 differences in size, obstruction layers, pins, taps and antenna figures

The hand-off check's abstract comparison with release 2.0 found 353 of the
393 signal pins moved along their edges. The floorplan stage had kept the
outline but ran the pin placer, which orders the pins by the netlist, on
release 2.1's netlist. Placing every pin from release 2.0's floorplan DEF
(commit fd27ca6) gave a pin section equal to release 2.0's, byte for byte,
but continuous integration on that commit failed the early sign-off run of
the placed design::

    FAIL  sdc          36 of 39 items passed
            fail input_delay/func: scan_in[0], scan_in[2]: no [[timing.port]] gives input_ns

The cause was not analysed, and the pin copy was taken back, so r90's flow
stands and the pin miss is pending. The same run also showed the model report stopping on a division
by zero in its latency lines; the check's timing group recomputes its figures
from the views and passed, and the report now turns any exception into a FAIL
line.

Release run (r91)
-----------------

``signoff run signoff/congo_fpe_v3.toml --release`` ran on the result of r90
at commit 5a706e8, with its record committed. It ended in SIGNOFF FAIL with 30
checks passed, faults (15 of 15) and record among them, and the constrained
check failed, because the release bars count no pending item::

    FAIL  constrained  29 of 33 items passed
            fail endpoints/func: 92 endpoints are unconstrained: u_act.acf_slot0[11]$_DFFE_PN0P_/SCD, ...
    SIGNOFF FAIL congo_fpe_v3 (not signed off): 30 passed; failed: constrained

A release of release 3.0 waits on the timer's reading of the spare gates
(``signoff/pending``).

Both items were closed by runs r92 to r98, with the spare gates' enable tied
high and the pins taken from release 2.0's layout (record *Release 3.0 signed
off: clocked spare flops and release 2.0's pins*).
