Release 4.1: three mends, one layout at both grades
===================================================

Release 4.1 is release 4.0 with three faults mended: a disable that overtook
its group's marked evaluation left the working member's clients without AIS,
a second MBIST run read the previous run's done as soon as it was
acknowledged, and the LEF abstract closed the keep-out on every block layer.
The mended checkout is laid out once at 7.142 ns by release 4.0's recipe and
signed off under both grades' configurations. The runs below are r118 to r122
of ``runs/runs.csv``.

Runs
----

========  ====================================================================
run       what it decided
========  ====================================================================
r118      the flow without its release switches (the outline as a setting,
          the grade's settings alone) on release 4.0's sources: synthesis and
          the routed DEF byte for byte those of release 4.0 rebuilt at
          d6073a6, the GDS equal record for record but its date stamps
r119      the mended checkout in the working tree, ``make signoff``: both
          grades SIGNOFF FAIL on the record check alone (the figures of
          ``runs/signoff.csv`` were release 2.0's and 4.0's); every other
          check passed at both grades; 14 of 15 own checks passed at each
          grade, and the layout check failed utilization (54.9%)
r120      ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
          9be8a46 beside the locked files, with an empty build folder: the
          run of record (figures below); its routed DEF is byte for byte
          r119's. A first clone, of 4721f2e, was stopped in the layout
          stages, and continuous integration on cd9aada failed at once,
          because sign-off refuses a ``signoff/pending`` beside
          ``tb/pending`` (SIGNOFF ERROR, two lists of open items); the
          utilization row moved to ``tb/pending``
r121      ``signoff run signoff/congo_fpe_140.toml --release`` on r120's
          result: SIGNOFF PASS with 31 checks, record 19 of 19, faults 19 of
          19
r122      ``signoff run signoff/congo_fpe.toml --release`` on r120's result:
          SIGNOFF PASS with 31 checks, record 19 of 19, faults 19 of 19
========  ====================================================================

The mends and their tests
-------------------------

Protection. The write stage queued a group event only when the client
defect or the selected path changed. A disable makes the client defect 0, and
before the marked evaluation has run it was 0 already, so no event was
queued although the working member now passes its own effective defect. The
term now also takes a change of ``enable``. The bench run ``prot`` meets the
disable with the working member's failure at each spacing from E - 6 to
E + 12 and during a stall of ``prot_ready``. On the unmended RTL it failed at
the first spacing that overtakes the evaluation::

    disable at offset 0 to the working member's failure: PW 0 got 0 action words, expected one AIS with server 1
    BENCH FAIL prot

MBIST status. The TAP copied the status only on a rising synchronized done,
and the acknowledge was the synchronized request, so after a completed run
the copy still read done when the next run was acknowledged. The controller
now raises the acknowledge once the march runs, at least seven cycles after
it clears done, and loads the fail flags only as done is set. The TAP clears
its copy on a new acknowledge with done low and loads it when done rises or
when done is already high with a new acknowledge, which covers ``jtag_tck``
stopped through a whole run. The bench run ``mbist_flags`` makes seven runs
by the integration notes' procedure. On the unmended RTL::

    run 2: MBIST status 4001 read 174 cycles after the request, before the run released the ports
    BENCH FAIL mbist_flags

and with ``jtag_tck`` stopped through run 2::

    run 2: MBIST status 4001 when done is first read, expected 4803

Abstract. The hand-off stage now writes each block layer's obstruction as two
rectangles that leave the keep-out square open. The hand-off check fails a
layer that obstructs any part of the keep-out or leaves part of the rest of
the outline open. On release 4.0's abstract it failed each of the six layers
(``obstruction [0.0, 0.0, 2713.92, 1697.22] reaches into the keep-out``). The
abstract of release 3.0, written by the mended stage from its routed database
built at d6073a6, is the reference of the abstract comparison, and release
4.0's mended abstract equals it, antenna figures included.

Each mend has a planted fault in ``tests/cases`` that puts the old logic back
(``v41_disable_event``, ``v41_mbist_status``), and sign-off's fault check
requires the bench to catch it.

What the flow met on the new netlist
------------------------------------

The first layout stopped in global placement::

    Error: global_place.tcl, 19 jtag_trst_n has 2 cells on its net here and 2 in flow/pin_table.tsv

Timing-driven placement had split the TAP reset, which has one more load, into
two buffers on the port net (``rebuffer1375``, ``rebuffer1381``), and
``buffer_ports`` leaves such a net alone. The port cell stage now gives such a
net one port buffer first, and the pin table's two cells then take its loads,
as on release 2.0. The pin table check passes (393 pins, 360 port cells and
3,220 wire paths equal to the table).

The second stopped in the clock tree stage::

    Error: cts.tcl, 209 2 rail pieces hold more than one clock buffer, see build/cts/rail_spread.rpt
      VDD rail at y = 710.64 um, piece 8: clkbuf_2_3_0_clk, clkbuf_3_2__f_clk

The spread had moved both buffers apart, and legalization pushed one back by a
row. The spread now repeats on the legal places and leaves the spread buffers
FIRM. It took two rounds (``clkbuf_3_2__f_clk`` moved again, to y = 703.08 um),
and no piece is shared after repair.

Utilization
-----------

The layout check fails its utilization group at both grades::

    core less keep-out 4453550 um2, utilization 93.9% routed, 54.9% without fillers and taps, planned 54.0%
    spare cells 1292 in 68 modules, 22332 um2, utilization 54.9% with them and 54.4% without
    FAIL utilization

The cells placed without fillers against release 4.0's layout rebuilt at
d6073a6, by the instance names that the flow gives:

==================  =========================  =========================
cells               release 4.0                release 4.1
==================  =========================  =========================
logic               29,362, 648,461 um2        29,752, 653,795 um2
repair and ports    6,552, 51,538 um2          6,886, 54,359 um2
hold delay          3,128, 34,760 um2          4,379, 52,848 um2
clock tree          1,556, 35,620 um2          1,452, 32,977 um2
spare               1,292, 22,332 um2          1,292, 22,332 um2
==================  =========================  =========================

Synthesis gave 1,013 more cells from a mapping that differs throughout (940
more ``inv_1``, 253 more ``buf_2``, 273 fewer ``nand2_1``, 240 fewer
``a21o_1``), for a change of a few flops. The hold cells grew most: the
``clk`` tree came out 0.12 to 0.15 ns longer right after it was built (1.86
to 1.97 ns against 1.71 to 1.84 ns) and the ``jtag_tck`` tree 0.1 ns, and
before hold repair on the global routes 2,487 endpoints had less than the
repair margin against 1,379. The growth sits in scan hops and in paths between
gated branches inside the lanes (for lane 1, 252 endpoints against 59) and the
walker (495 against 393). ``dlygate4sd3_1``, the longest delay cell, went from
912 to 1,627. No fix aimed at the tree or the repair was tried, so the item
stays open in ``tb/pending``.

Results
-------

==============================  ===============  ===============  ===============
figure                          release 4.0      release 4.1,     release 4.1,
                                (r116, 140 MHz)  140 MHz (r120)   115 MHz (r120)
==============================  ===============  ===============  ===============
setup slack                     +0.215 ns        +0.075 ns        +1.628 ns
hold slack                      +0.100 ns        +0.075 ns        +0.075 ns
cells from synthesis            28,454           29,467           29,467
peak power                      92.73 mW         93.39 mW         79.28 mW
IR drop at peak                 0.53%            0.56%            0.47%
worst EM element                58.3%            58.0%            49.3%
first EM limit                  159.1 mW         161.1 mW         160.9 mW
utilization with spares         54.47%           54.9%           54.9%
own checks passed               14 of 14         14 of 15         14 of 15
==============================  ===============  ===============  ===============

The worst setup path at 140 MHz, from r120's sign-off run::

    setup/func/slow_1p08V_125C  0.075369 ns (at least 0), u_seq.u_evq_ram.u_macro/B_DOUT[16] to u_seq.capture[16]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C   0.075369 ns (at least 0), spare_00_flop_1/Q to u_act.act_slot1[2]$_DFFE_PN0P_/SCD

The hand-off check at 140 MHz::

    PASS lef
         obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1; the outline outside the 250 um keep-out closed on 6 of 6 block layers, the keep-out obstructed on 0 layers
    PASS abstract comparison: size, obstruction layers, 395 pins, their shapes and their antenna figures as in the reference
    check-handoff fails the planted views as planned: 14 groups, 60 lines as expected

Not run or not checked
----------------------

- The crossing check ran in sign-off on the routed netlist of each grade. The
  interface's cases of a core reset during a run whose acknowledge never
  reached the TAP, and of a request that rises again just after a run ended
  in the final clear, were not simulated.
- A disable that also names another working member, and an enable's event
  alone, have no test.
- This layout's SRAM clock leads after routing were not compared with
  ``sram_clock_offset_max``.
