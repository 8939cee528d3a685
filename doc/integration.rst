Congo-FPE integration notes
===========================

Congo-FPE is handed to chip integration as one hard block, ``congo_fpe``, in
IHP SG13G2. It is 2582.88 x 1614.06 um, uses Metal1 to TopMetal1 and leaves
TopMetal2 to the chip. A 250 x 250 um keep-out at its southeast corner holds
the chip's process and temperature monitor. The block's function, ports and
registers are specified in *Congo-FPE interface*, and its floorplan, grid and
clock tree in *Congo-FPE floorplan and power*.

Every figure in these notes comes from the views and reports of one run, named
in each table. The figures given here are those of run r61, the layout of
record, which ``make signoff`` built from a clean checkout of commit ae63e2b.
``make signoff`` rebuilds the layout, runs the sign-off command and then writes
the views and reports into ``build/handoff`` from that same run, so a later run
replaces every figure at once. ``make handoff`` writes them again from an
existing sign-off run (``HANDOFF_RUN``, by default the last one in
``build/signoff``), and checks them.

Hand-off views
--------------

===============================  ===============================================
file                             content
===============================  ===============================================
``congo_fpe.gds``                the routed block with the kit's cell and SRAM
                                 layouts merged, exactly the GDS that sign-off
                                 judged
``congo_fpe.lef``                abstract: outline, signal pins, the ten supply
                                 taps and obstructions
``congo_fpe.v``                  the routed netlist with the scan chains
                                 stitched, fill cells left out
``congo_fpe_<corner>.spef``      parasitics at each corner that sign-off times:
                                 ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
                                 ``fast_1p32V_m40C``
``congo_fpe_<mode>.sdc``         constraints of each mode on the built clock
                                 tree: ``func``, ``shift``, ``capture`` and
                                 ``mbist``
``congo_fpe_<corner>.lib``       timing model at ``slow_1p08V_125C`` and at
                                 ``fast_1p32V_m40C``
``congo_fpe_timing.rpt``         the models' boundary arcs against the routed
                                 design
``congo_fpe_ir.rpt``             static drop of each rail
``congo_fpe_em.rpt``             supply current density by layer and the
                                 current at each tap
``check.rpt``                    the hand-off check of all of the above
===============================  ===============================================

The three SPEF files come from one extraction with the kit's nominal rules. They
differ only in their capacitance unit, which is 1.12 pF at the slow corner,
1 pF at the typical and 0.88 pF at the fast, as in sign-off's own parasitics.
Each timing model is written in a session that loads only its own corner and
reads only that corner's SPEF, because with both corners loaded a fast model
can take the slow clock-to-output delays and hide hold misses at the chip.

The hand-off check of r61 passes 15 of its 16 groups. It fails the EM group,
because the EM report carries the supply current check's miss at the 150 mW
design point (see Supply current).

Outline, pins and keep-out
--------------------------

The outline is the rectangle from (0, 0) to (2582.88, 1614.06) um. The
keep-out is the square from x = 2332.88 um to the east edge and from the south
edge to y = 250 um. The GDS has no shape of the block in the keep-out on any
layer, and nothing on TopVia2 or TopMetal2 anywhere.

The abstract closes Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1 over
the whole outline, keep-out included, and has no obstruction, pin or via on
TopVia2 or TopMetal2. The chip therefore routes over the block on TopMetal2
alone. Because the keep-out is obstructed in the abstract like the rest of the
outline, a chip placer that honours the abstract will not place the monitor
there unless its flow allows that overlap.

Signal pins are 0.2 um wide and stand on the die edge, on Metal3 on the west
edge and on Metal2 on the north and south edges. No pin stands on the parts of
the south and east edges that border the keep-out.

==================================================  =====  ==================
pins, r61                                           edge   span (um)
==================================================  =====  ==================
``act_*``                                           west   y 30 to 75
``cc_rx_*``                                         west   y 341 to 1058
``sec_fault[63:0]``                                 north  x 1013 to 1088
``prot_*``                                          north  x 1917 to 1948
``acf_*``                                           south  x 342 to 597
``jtag_*``, ``scan_*``, ``test_mode``               south  x 1012 to 1797
``clk``, ``rst_n``                                  south  x 1291.20, 1293.12
``cfg_in_*``, ``cfg_out_*``                         south  x 1916 to 2045
==================================================  =====  ==================

Supply
------

VDD and VSS each enter at five TopMetal1 pins, 18 um wide and 20 um deep,
three on the north edge and two on the south edge, all west of the keep-out.
The chip's TopMetal2 grid must reach every one of them. The sign-off IR
analysis feeds each rail at the centres below and nowhere else.

=====  =====  ===================  ====================  ====================
net    edge   pin x (um)           centre (um)           current, r61
=====  =====  ===================  ====================  ====================
VDD    north  426.08 to 444.08     (435.08, 1604.06)     14.57 mA
VDD    north  1326.08 to 1344.08   (1335.08, 1604.06)    15.73 mA
VDD    north  2126.08 to 2144.08   (2135.08, 1604.06)    6.15 mA
VDD    south  826.08 to 844.08     (835.08, 10.00)       14.35 mA
VDD    south  2226.08 to 2244.08   (2235.08, 10.00)      4.85 mA
VSS    north  450.08 to 468.08     (459.08, 1604.06)     16.87 mA
VSS    north  1250.08 to 1268.08   (1259.08, 1604.06)    18.65 mA
VSS    north  2150.08 to 2168.08   (2159.08, 1604.06)    7.52 mA
VSS    south  850.08 to 868.08     (859.08, 10.00)       13.32 mA
VSS    south  2250.08 to 2268.08   (2259.08, 10.00)      4.60 mA
=====  =====  ===================  ====================  ====================

The north pins moved with the north edge of the outline and stand between
y = 1594.06 um and the edge. The current of each tap comes from the EM report,
which takes it from the block's supply current check at the peak of 66.8 mW.
The VDD taps carry 55.65 mA in all, the current of the rail, and would carry
69.6 mA at 1.25 times the peak. The VSS taps add up to 60.97 mA, 9.5% more
than the 55.67 mA that the rail draws, and 76.2 mA at 1.25 times the peak.
The cause of that excess was not found.

Peak power and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Peak power is that of the MBIST run on all 11 macros, the larger of the two
workloads in the requirements. It is measured by sign-off on the routed netlist
with the typical Liberty (1.2 V, 25 C) over the run's peak window, from 25,731
to 77,620 ns of the workload ``test=mbist``, and is 66.8 mW in r61 (99.4 mW
in r16, before the clock gates). The functional workload, a full section
failure during the CC sweeps, draws 46.5 mW on the same layout (74.4 mW in
r16). It was measured by sign-off's power check alone, on a build of commit
070123d, whose layout is that of r61. MBIST therefore stays the workload of
sign-off's power, IR and supply current checks.

The static drop must stay under 2% of the supply per rail at 1.25 times peak
power. Since the chip's grid and the block's grid are in series, the drops of
the two levels add and share that 2%. The block's share is its own drop from
its taps to its cells, which the IR report gives from sign-off's analysis with
the taps as ideal sources. What is left of the 2% is the chip's, for its drop
from its supply to the block's taps at the block's current.

=====  ================  =========================  =========================
rail   r61, at peak      r61, at 1.25 x peak        left for the chip
=====  ================  =========================  =========================
VDD    6.49 mV (0.54%)   8.12 mV (0.68%)            15.88 mV (1.32%)
VSS    5.87 mV (0.49%)   7.34 mV (0.61%)            16.66 mV (1.39%)
=====  ================  =========================  =========================

Both worst drops lie in the channel below ``pw_tab0``, at a cell at
(1478.66, 597.58) um (VDD) and at the SRAM clock feeder of the middle third at
(1404.24, 600.63) um (VSS). The chip's share shrinks by as much as any later
layout of the block adds to its own.

Supply current
~~~~~~~~~~~~~~

Every grid segment and via array must stay under 70% of half the DC current
limit of the technology LEF at peak power, which is 35% of the LEF figure. In
r61 every element is under that limit at the peak. The worst is a Metal1 VSS
rail piece at (1844.20, 1039.50) um, at 78.8% of the limit. The EM report gives
the worst element of each layer, the power at which each layer reaches its
limit and the current of each tap.

============  ====================================  =========  ==============
layer         worst element                         of limit   limit reached
============  ====================================  =========  ==============
Metal1        VSS rail                              78.8%      84.8 mW
Metal5        VDD strap of the south edge band      49.3%      135.4 mW
TopVia1       VSS array                             30.5%      218.7 mW
Metal4        VDD pin of ``lsp_tab0``               30.7%      217.5 mW
TopMetal1     VSS strap of the middle north tap     18.9%      353.5 mW
Via1 to Via4  VDD rail stack                        12.5%      534.9 mW
============  ====================================  =========  ==============

The grid is sized for a design point of 150 mW, and the block's supply current
check fails there on Metal1 and Metal5 and on the excess of the VSS tap
currents. The Metal5 strap lies at (742.22, 39.69) um, beside the south VDD tap
at x = 835 um, where the tap current crowds. Whether the current of the Metal1
piece is the draw of a cell attached at that node or an error of the solved
network was not settled. The block therefore meets the limit on every layer
up to 84.8 mW, 27% above its measured peak.

Metal density and fill
----------------------

The block has no metal fill, so fill is left to the chip. The abstract closes
the block's layers, so a chip fill that honours the abstract adds nothing over
the block. Fill over the block must therefore be added on the merged GDS, and
none may enter the keep-out. The density of each layer over the whole block is given
below, with the worst 200 um window on the two grid layers.

==========  ==============  ==================  ==================
layer       block, r61      worst window, r61   kit global range
==========  ==============  ==================  ==================
Metal1      25.2%           not measured        35% to 60%
Metal2      16.7%           not measured        35% to 60%
Metal3      19.6%           not measured        35% to 60%
Metal4      20.3%           not measured        35% to 60%
Metal5      18.4%           31.8%               35% to 60%
TopMetal1   41.0%           53.8%               25% to 70%
==========  ==============  ==================  ==================

Metal1 to Metal5 lie under the kit's minimum inside the block, so the chip's
fill must make up for them.

Clocks
------

============  =======  ===========  =========================================
clock         period   pin          notes
============  =======  ===========  =========================================
``clk``       8.695    south,       115 MHz in function, capture and MBIST,
              ns       x 1291.20    25 MHz in scan shift
``jtag_tck``  40 ns    south,       asynchronous to ``clk``, may be stopped
                       x 1015.20    low between accesses
============  =======  ===========  =========================================

The block is timed with 0.26 ns of setup uncertainty and 0.05 ns of hold
uncertainty on both clocks, and with 5% on-chip variation. The chip's jitter
and its skew at the ``clk`` pin must fit in that uncertainty.

The ``clk`` tree inside the block starts at the pin. Its latency, without
derates, is given below for the registers and for the SRAM clock pins, which
are clocked ahead of the registers on a branch of their own. The lead of the
SRAM clock is internal and needs nothing from the chip. The figures come from
the timing report, on the hand-off parasitics of each corner.

======================================  ================  ================
``clk`` latency from the pin, r61       slow              fast
======================================  ================  ================
earliest clock pin (an SRAM)            0.695 ns          0.309 ns
mean of the 6,538 registers             1.786 ns          0.791 ns
latest register                         2.022 ns          0.904 ns
SRAM clock lead on the register mean    0.79 to 1.09 ns   0.28 to 0.48 ns
``jtag_tck``, mean of 63 registers      0.612 ns          0.265 ns
======================================  ================  ================

The timing models carry the ``clk`` insertion delay from the earliest to the
latest pin above, and a ``jtag_tck`` insertion delay of 0.631 ns at the slow
corner and 0.275 ns at the fast. Sign-off reads a mean ``clk`` latency of
1.87 ns at the slow corner and 0.84 ns at the fast, with the derates, and a
clock skew of 0.34 ns. The ``jtag_tck`` tree has no double-width trunk (see
What was not checked).

Sign-off times every mode at the slow and fast corners, and ``func`` also at
the typical corner, on its own extraction with 5% on-chip variation. The worst
slack of r61 in each mode is given below. The setup columns count the setup,
recovery and output checks, and the hold columns the hold, removal and output
hold checks.

===========  ============  ============  ============  ============
mode         setup, slow   hold, slow    setup, fast   hold, fast
===========  ============  ============  ============  ============
``func``     1.190 ns      0.168 ns      2.835 ns      0.074 ns
``shift``    2.916 ns      0.168 ns      6.336 ns      0.074 ns
``capture``  1.190 ns      0.168 ns      2.835 ns      0.074 ns
``mbist``    1.190 ns      0.168 ns      2.835 ns      0.074 ns
===========  ============  ============  ============  ============

At the typical corner ``func`` has 2.373 ns of setup and 0.113 ns of hold
slack. The worst setup path runs from ``acf_ready`` into the AC-fault output
register of ``act``, and in ``shift`` from ``rst_n`` to a reset pin (recovery).
The worst hold path runs from the core reset synchronizer into the scan input
of a collar register of ``seq``.

Port timing
-----------

Every input is registered at the block edge and every output comes from a
register, so every budget holds at the pin, ``*_ready`` included. An input
budget is the time after the ``clk`` edge at which the chip delivers the signal
to the block pin, and an output budget is the time that the chip needs after
the block pin. Both count from the ``clk`` edge as it reaches the block's
registers, at the mean latency above, so the chip must clock its own port
registers about that much after the block's ``clk`` pin. The minimum input and
output delay is 0 on every port. The block is timed with an ``sg13g2_buf_4``
driving each input and 20 fF on each output.

=====================  ======================================  =====  ========  ========
interface              ports                                   edge   in (ns)   out (ns)
=====================  ======================================  =====  ========  ========
CC receive             ``cc_rx_valid``, ``cc_rx_data``,        west   3.5       3.5
                       ``cc_rx_ready``
actions                ``act_valid``, ``act_data``,            west   3.5       3.5
                       ``act_ready``
section status         ``sec_fault``                           north  4.7
protection             ``prot_valid``, ``prot_data``,          north  4.7       4.7
                       ``prot_ready``
configuration          ``cfg_in_*``, ``cfg_out_*``             south  4.3       4.3
AC faults              ``acf_valid``, ``acf_data``,            south  3.9       3.9
                       ``acf_ready``
TAP                    ``jtag_tms``, ``jtag_tdi``,             south  10.0      10.0
                       ``jtag_tdo``
scan, chains 0 to 6    ``scan_en``, ``scan_in[6:0]``,          south  8.0       8.0
                       ``scan_out[6:0]``
scan, chain 7          ``scan_in[7]``, ``scan_out[7]``         south  8.0       8.0
=====================  ======================================  =====  ========  ========

The functional budgets count against the 8.695 ns period of ``clk`` and hold in
the ``func``, ``capture`` and ``mbist`` modes. In ``shift`` the functional
ports are idle and their paths are cut. The scan budgets count against the
40 ns shift period, chain 7 against ``jtag_tck``, and hold in ``shift``, while
``scan_in`` and ``scan_out`` are idle in the other modes. The TAP budgets count
against ``jtag_tck`` in every mode. ``jtag_tdo`` changes on the falling edge,
and its budget counts from the rising edge on which the tester samples it.

``test_mode`` is 0 in ``func`` and ``mbist`` and 1 in ``shift`` and
``capture``, and ``scan_en`` is 1 in ``shift`` alone. Both are static within a
mode. ``rst_n`` must reach every reset pin that it drives within 8.695 ns, and
``jtag_trst_n`` within 10 ns. ``sec_fault`` is sampled by ``clk``, so
link-fault levels that are asynchronous in the chip must be synchronized before
the block.

Timing models
~~~~~~~~~~~~~

The models hold the ``func`` mode and count from the ``clk`` pin. They are
written without the driving cell, so the chip's own driver is counted once.
Setup and hold constraints carry the block's 5% on-chip variation, while
clock-to-output delays and the clock tree latency are nominal, so the chip's
cell derate applies to them as to any cell. Output delays are indexed by the
total load, which includes the pin capacitance that the model gives. The timing
report looks every clocked arc up in the models and compares it with the
routed design on the same parasitics. In r61 all 1,292 arcs at both corners
agree within 2.4 ps (setup of ``cfg_in_valid`` at the slow corner).

The hold constraints are large because the registers are clocked late. In r61
an input must be held up to 1.32 ns after the ``clk`` edge at the pin at the
slow corner (``cfg_out_ready``) and up to 0.58 ns at the fast. Sign-off times
every input with a minimum delay of 0 after the mean register latency, so a
chip whose port registers launch no earlier than that meets them.

Resets
------

``rst_n`` and ``jtag_trst_n`` are asserted asynchronously and may come from any
source. Their behaviour is specified in *Congo-FPE interface*, section "Resets
and the memory clear".

==================  ======================  ==============================================
reset               acts on                 first access after it ends
==================  ======================  ==============================================
``rst_n``           the ``clk`` domain      about 520 ``clk`` cycles after ``rst_n`` rises
``jtag_trst_n``     the TAP alone           the first ``jtag_tck`` cycle after it rises
MBIST run           the functional logic    one cycle after the run's clear ends
==================  ======================  ==============================================

``rst_n`` is released through a two-stage synchronizer, so ``clk`` must run for
the release. The memory clear then writes every table for 512 cycles, and every
ready and valid output stays low until functional access is released. In the
first cycle after the release every input port accepts a transfer.

``jtag_trst_n`` must be asserted at power-up. A core reset alone does not touch
the TAP, and the MBIST status keeps its value across it. An MBIST run clears
every table, so the configuration is lost and must be loaded again after each
run.

Test
----

Scan
~~~~

Every flop is a scan flop on one of eight chains, which run from ``scan_in[n]``
to ``scan_out[n]``. ``test_mode`` is 1 throughout scan, and ``scan_en`` is 1 to
shift and 0 to capture. Shift runs at 25 MHz on ``clk`` (chains 0 to 6) and on
``jtag_tck`` (chain 7), and capture runs at speed. The chain order is in the
routed netlist. No test patterns are generated for the block.

======  ============  ===============  =====================================
chain   clock         flops            load at 40 ns
======  ============  ===============  =====================================
0 to 6  ``clk``       934 each         37.4 us
7       ``jtag_tck``  64               2.6 us, the falling-edge flops first
======  ============  ===============  =====================================

TAP and MBIST
~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0b0101, and has no boundary register. The chip must give its test access a
path to ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo`` and
``jtag_trst_n``.

===========  ======  ============================================
instruction  code    data register
===========  ======  ============================================
IDCODE       0b0001  32 bits, 0x1CF9E001, selected after reset
MBIST_CTRL   0b1000  1 bit, the MBIST request level
MBIST_STAT   0b1001  15 bits, the MBIST status
BYPASS       0b1111  1 bit
other        any     BYPASS
===========  ======  ============================================

An MBIST run applies March C- to all 11 macros at once and then clears them. It
takes about 5,640 ``clk`` cycles (49 us at 115 MHz), and both clocks must run.
A run is made as follows:

1. Shift 1 into MBIST_CTRL. The rising request starts the run.
2. Read MBIST_STAT until bit 13 (acknowledge) and bit 0 (done) are 1.
3. Read the result from bits 1 to 12.
4. Shift 0 into MBIST_CTRL and wait until bit 13 reads 0 before the next run.
   A request lowered during a run aborts it.

=====  ============================================================
bits   MBIST status
=====  ============================================================
0      done, the last run completed
1      fail, some macro failed in the last run
12:2   fail of each macro, from bit 2: ``cc_bank`` 0 to 2,
       ``sec_tab``, ``lsp_tab`` 0 and 1, ``pw_tab`` 0 and 1,
       ``prot_tab``, ``evq_ram``, ``actq_ram``
13     acknowledge, synchronized to ``jtag_tck``
14     0
=====  ============================================================

What the chip provides
----------------------

- ``clk`` at 115 MHz and ``jtag_tck`` at no more than 25 MHz, within the
  uncertainty above.
- Port timing within the budgets above, with the port registers balanced
  against the block's mean clock latency.
- A TopMetal2 grid joined to all ten taps. At 1.25 times the peak of r61 it
  must carry 69.6 mA on VDD and 76.2 mA on VSS (the tap sum, see Supply) under
  the chip's own EM limit, and its drop from the chip's supply to the taps
  must stay within the chip's share of the 2%.
- ``test_mode`` and ``scan_en`` held at 0 in function and during MBIST.
- Metal fill over the block and the link-fault synchronizers.

What was not checked
--------------------

- The supply current check of r61 passes at the measured peak and fails the
  grid's 150 mW design point on Metal1 (84.8 mW), on Metal5 (135.4 mW) and on
  the VSS tap currents, which add up to 9.5% more than the rail draws. The
  miss stands open, and the hand-off check fails its EM group on it alone.
  Whether the Metal1 current is the draw of a cell or an error of the solved
  network was not settled.
- The ``jtag_tck`` tree has no trunk rule. Only the ``clk`` nets from the root
  through the second buffer level are derived as a trunk, routed at double
  width and spacing and checked, so that rule is not met on ``jtag_tck``.
- The abstract has not been placed and routed in a chip. Pin access through
  the obstructions that close the block's layers was not tried.
- The timing models were compared with the router's own timing on its own
  extraction. Sign-off extracts 3.4% less wire capacitance at the typical
  corner (453.9 pF against 469.9 pF), and the models were not compared with
  sign-off's timing.
- There is a model of the ``func`` mode only. The other modes are timed from
  their SDC with the netlist and the SPEF.
- Power, IR drop and supply current rest on the typical Liberty and on
  activity simulated without cell delays, so glitch power is left out. IR drop
  and supply current were analysed on the MBIST workload alone, and the
  functional workload for power alone. The static drop at the 150 mW design
  point was not analysed on r61. The fast corner combines the kit's SRAM models at
  -55 C with its cell models at -40 C, since the kit has no SRAM model at
  -40 C.
- Metal density was measured over 200 um windows on Metal5 and TopMetal1 only,
  and sign-off's DRC did not check density.
- The drop across the chip's grid, the chip's clock jitter, the contents of the
  keep-out and the path to the TAP are the chip's and were not analysed.
- With 3 lanes, 1,536 of the 2,048 LSPs and PWs can have a CC session at one
  time.
