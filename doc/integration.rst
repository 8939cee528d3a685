Congo-FPE integration notes
===========================

Congo-FPE is handed to chip integration as one hard block, ``congo_fpe``, in
IHP SG13G2. It is 2713.92 x 1697.22 um, uses Metal1 to TopMetal1 and leaves
TopMetal2 to the chip. A 250 x 250 um keep-out at its southeast corner holds
the chip's process and temperature monitor. The block's function, ports and
registers are specified in *Congo-FPE interface*, and its floorplan, grid and
clock tree in *Congo-FPE floorplan and power*.

Release 4.1 is the layout of record at both grades. It is release 4.0's
function with three faults mended (*Congo-FPE specification*, section
*Release 4.1*), laid out at 7.142 ns and signed off at 140 MHz and at 115 MHz
from the same routed database. Its pins, port cells, port wires, taps, grid and
spare lattice are release 3.0's, so it fits the same place in a chip top, and
its abstract equals release 3.0's in size, obstruction layers, 395 pins, 10 tap
pins and the antenna figures of 358 pins. Releases 2.0 to 4.0 do not carry the
mends. They are built and signed off by ``make signoff`` at commit d6073a6, and
the paragraphs and sections below that name them describe that commit.

Release 3.1 was the layout of record at 115 MHz: release 3.0 changed in metal alone, so
that a write that disables a protection group on its protection path sends a
protection command (*Congo-FPE interface*, section Protection), and ``id``
reads version 3. Its base layers are release 3.0's, cell for cell, and it
changes the masks of Metal2 to Metal4 and Via1 to Via3 alone (section
*Masks of release 3.1*). Its abstract equals release 3.0's, antenna figures
included. It is signed off (run r107, release run r108).

Release 3.0 is the base layout for chip integration: release
2.1's function with 68 spare modules for changes in metal alone (sections
*Spare cells* and *Metal-only changes*). It is signed off (run r97), and
its pins, the cells on each port's net and those nets' wires are release
2.0's, so it fits a chip top built for release 2.0: its abstract equals
release 2.0's in size, obstructions, 395 pins, 10 tap pins and the antenna
figures of 358 pins. Its sign-off figures are in the record of run r97; the
figures below are release 2.0's unless a run is named. Release 2.1 is the ECO of release 2.0 that adds non-revertive
protection groups. The ECO added 307 cells and removed 84 in
the core, and left the outline, pins, taps, grid, clock tree and scan chains
of release 2.0 as they were. Its abstract equals release 2.0's in size,
obstructions, its 395 pins and its 10 tap pins (``make handoff``). Software
must read ``id`` version 2 before it writes a ``wtr`` of 255, because release
2.0 (version 1) takes 255 as a wait-to-restore time (*Congo-FPE interface*,
section Protection).

The figures in these notes are those of run r76, which ``make signoff`` built
from a clean checkout of commit 4aee658, unless another run is named. Run r77
built the same layout again, byte for byte in its routed DEF, from a clean
checkout of commit 5b2d4e6, and its layout is release 2.0. The ECO leaves the
outline, pins, taps, clock tree and scan chains below as they were. On its
layout (run r83) the peak power is 77.18 mW against 77.16 mW, the drop at
peak 5.23 mV on VDD and 5.02 mV on VSS, and the first supply current limit is
reached at 160.4 mW as before. Its slack is given in the table of clocks. Release 1.0 (run r61) had three CC lanes and 11 macros.

``make signoff`` rebuilds the layout, runs the sign-off command at each grade
and then writes each grade's views and reports from that grade's run, the 140
MHz grade's into ``build/handoff`` and the 115 MHz grade's into
``build/grade_115/handoff``, so a later run replaces every figure at once. The
two sets differ in the clock period of the SDC files and in the power, IR and
EM reports. ``make handoff`` writes the views again from an existing sign-off
run and checks them. It takes the layout from ``LAYOUT_BUILD`` (by default
``build``), the sign-off configuration from ``LAYOUT_CONFIG`` and the sign-off
run from ``LAYOUT_RUN`` (by default the 140 MHz grade's), and writes into
``HANDOFF`` (by default ``LAYOUT_BUILD/handoff``).

Hand-off views
--------------

===============================  ===============================================
file                             content
===============================  ===============================================
``congo_fpe.gds``                the routed block with the kit's cell and SRAM
                                 layouts merged, exactly the GDS that sign-off
                                 judged
``congo_fpe.lef``                abstract: outline, signal pins, the ten supply
                                 taps and obstructions outside the keep-out
``congo_fpe.v``                  the routed netlist with the scan chains
                                 stitched, fill cells left out
``congo_fpe_<corner>.spef``      sign-off's parasitics at each corner that it
                                 times: ``slow_1p08V_125C``, ``typ_1p20V_25C``
                                 and ``fast_1p32V_m40C``
``congo_fpe_<mode>.sdc``         constraints of each mode on the built clock
                                 tree: ``func``, ``shift``, ``capture`` and
                                 ``mbist``
``congo_fpe_<corner>.lib``       timing model at ``slow_1p08V_125C`` and at
                                 ``fast_1p32V_m40C``
``congo_fpe_timing.rpt``         the models' boundary arcs against the routed
                                 design and against sign-off's timer
``congo_fpe_ir.rpt``             static drop of each rail
``congo_fpe_em.rpt``             supply current density by layer and the
                                 current at each tap
``check.rpt``                    the hand-off check of all of the above
``lef_compare.rpt``              the abstract's pins, taps and antenna figures
                                 against release 3.0's
``congo_fpe_spares.csv``         for a layout with spare modules only, every
                                 spare cell with its master and place
``spare_compare.rpt``            the spare list read back against the routed DEF
===============================  ===============================================

The three SPEF files are the parasitics that the sign-off run extracted and
timed (``LAYOUT_RUN/parasitics``), copied unchanged, and the hand-off check
holds each to its source byte for byte. They come from one extraction with the
kit's nominal rules and differ only in their capacitance unit, which is
1.12 pF at the slow corner, 1 pF at the typical and 0.88 pF at the fast. Each
timing model is written on the same files, in a session that loads only its
own corner and reads only that corner's SPEF, because with both corners loaded
a fast model can take the slow clock-to-output delays and hide hold misses at
the chip.

``make handoff`` also runs ``make handoff-lef-compare``, which holds the
abstract's size, obstruction layers, signal pins and tap pins to those of
release 3.0's abstract (``REFERENCE_LEF``, by default the committed
``tests/cases/abstract_release_3.0.lef``, which the hand-off stage wrote from
release 3.0's routed layout as built at commit d6073a6). Every pin must keep its name,
direction, use, layers and shapes. The abstract carries the antenna figures
that the router's abstract writer finds for each pin, on each layer: the gate
and diffusion area of the cells at the pin, the partial metal, side and cut
areas of the block's own wiring to it, and the largest cumulative ratios.
The comparison holds every figure equal to the reference's (``LEF_EQUAL`` 1,
the default), since the port cells and port wires are release 2.0's. With
``LEF_EQUAL`` empty only a change that makes the chip's antenna check worse
is held. A gate or diffusion area may then fall, and a wiring area or ratio
may rise, by at most 10% of the reference's figure or 0.1 (um2, or the ratio's
unit), whichever is larger. A figure on a layer that the reference lacks
counts against zero, and a pin that loses its gate or diffusion area fails.

Sign-off passed on r76 and r77 (SIGNOFF PASS, 29 checks). The hand-off check
of r76 failed its IR group on rounded percentages (0.54% at 1.25 times the
peak against 1.25 times 0.44%), where the drops themselves scale exactly
(5.23 mV and 6.54 mV). The check now compares the millivolt figures, and on
r77 it passes all 16 groups. On r79, with the SPEF files and models on
sign-off's parasitics, it passes all 16 groups again.

Outline, pins and keep-out
--------------------------

The outline is the rectangle from (0, 0) to (2713.92, 1697.22) um. The
keep-out is the square from x = 2463.92 um to the east edge and from the south
edge to y = 250 um. The GDS has no shape of the block in the keep-out on any
layer, and nothing on TopVia2 or TopMetal2 anywhere.

The abstract closes Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1 over
the outline outside the keep-out, each with two rectangles, from (0, 0) to
(2463.92, 1697.22) um and from (2463.92, 250) to (2713.92, 1697.22) um. It
leaves the keep-out open on every layer and has no obstruction, pin or via on
TopVia2 or TopMetal2. The chip therefore routes over the block on TopMetal2
alone, and it can place the monitor in the keep-out and route to it on any
layer. The hand-off check fails the abstract if a block layer leaves part of
the outline outside the keep-out open or if any layer obstructs part of the
keep-out.

Signal pins are 0.2 um wide and stand on the die edge, on Metal3 on the west
edge and on Metal2 on the north and south edges. No pin stands on the parts of
the south and east edges that border the keep-out.

==================================================  =====  ==================
pins, r76                                           edge   span (um)
==================================================  =====  ==================
``act_*``                                           west   y 22 to 71
``cc_rx_*``                                         west   y 530 to 1338
``sec_fault[63:0]``                                 north  x 1085 to 1176
``prot_*``                                          north  x 2028 to 2060
``acf_*``                                           south  x 464 to 653
``jtag_*``, ``scan_*``, ``test_mode``               south  x 1085 to 1383
``clk``, ``rst_n``                                  south  x 1356.96, 1358.88
``cfg_in_*``, ``cfg_out_*``                         south  x 2028 to 2158
==================================================  =====  ==================

Supply
------

VDD and VSS each enter at five TopMetal1 pins, 18 um wide and 20 um deep,
three on the north edge and two on the south edge, all west of the keep-out.
Each stands at the end of the TopMetal1 strap nearest its planned position:
one sixth, one half and five sixths of the width on the north edge, and one
third of the width and 80 um west of the keep-out on the south edge. The north
pins stand between y = 1677.22 um and the north edge, the south pins between
the south edge and y = 20 um. The chip's TopMetal2 grid must reach every one of
them. The sign-off IR analysis feeds each rail at the centres below and nowhere
else.

=====  =====  ===================  ====================  ====================
net    edge   pin x (um)           centre (um)           current, r76
=====  =====  ===================  ====================  ====================
VDD    north  426.08 to 444.08     (435.08, 1687.22)     16.79 mA
VDD    north  1326.08 to 1344.08   (1335.08, 1687.22)    16.88 mA
VDD    north  2226.08 to 2244.08   (2235.08, 1687.22)    6.25 mA
VDD    south  926.08 to 944.08     (935.08, 10.00)       18.73 mA
VDD    south  2326.08 to 2344.08   (2335.08, 10.00)      5.65 mA
VSS    north  450.08 to 468.08     (459.08, 1687.22)     17.05 mA
VSS    north  1350.08 to 1368.08   (1359.08, 1687.22)    17.90 mA
VSS    north  2250.08 to 2268.08   (2259.08, 1687.22)    7.14 mA
VSS    south  850.08 to 868.08     (859.08, 10.00)       16.83 mA
VSS    south  2350.08 to 2368.08   (2359.08, 10.00)      5.38 mA
=====  =====  ===================  ====================  ====================

The current of each tap is the net flow across its pin's edge in sign-off's IR
analysis at the peak of 77.16 mW, as the EM report gives it. The taps of each
net add up to 64.30 mA, the current that the rail draws at 1.2 V, and would
carry 80.4 mA at 1.25 times the peak.

Peak power and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Peak power is that of the MBIST run on all 12 macros, the larger of the two
workloads in the requirements. It is measured by sign-off on the routed netlist
with the typical Liberty (1.2 V, 25 C) over the whole run, from 25,818 to
76,700 ns of the workload ``test=mbist``, and is 77.16 mW in r76 (66.8 mW in
r61). The functional workload, a full section failure during the CC sweeps in all
four lanes, draws 54.7 mW on the layout of r76 and r77, measured by sign-off's
power check alone on the result of r77. MBIST therefore stays the workload of sign-off's power, IR and
supply current checks. The clear at the end of the MBIST run draws more than
the whole run. On r64 the 4.5 us of the clear drew 80.1 mW, 3% more than the
77.6 mW of the whole run, and the drops and currents below rise in proportion
during the clear.

The static drop must stay under 2% of the supply per rail at 1.25 times peak
power. Since the chip's grid and the block's grid are in series, the drops of
the two levels add and share that 2%. The block's share is its own drop from
its taps to its cells, which the IR report gives from sign-off's analysis with
the taps as ideal sources. What is left of the 2% is the chip's, for its drop
from its supply to the block's taps at the block's current.

=====  ================  =========================  =========================
rail   r76, at peak      r76, at 1.25 x peak        left for the chip
=====  ================  =========================  =========================
VDD    5.23 mV (0.44%)   6.54 mV (0.54%)            17.46 mV (1.46%)
VSS    5.03 mV (0.42%)   6.29 mV (0.52%)            17.71 mV (1.48%)
=====  ================  =========================  =========================

The worst VDD drop lies at a leaf clock buffer at (1500.94, 105.35) um, and the
worst VSS drop at the SRAM clock feeder of the middle column at
(1478.64, 668.67) um. The chip's share shrinks by as much as any later layout
of the block adds to its own.

Supply current
~~~~~~~~~~~~~~

Every grid segment and via array must stay under 70% of half the DC current
limit of the technology LEF at peak power, which is 35% of the LEF figure. The
EM report judges a cross-section of a strap by the larger of its net flow and
its largest single resistor, a via array by its largest resistor over the cuts
that the resistor stands for, and the Metal1 rails on a model of their own
metal between the rail stacks. It gives the worst element of each layer, the
power at which each layer reaches its limit and the current of each tap.

============  ======================================  =========  ==============
layer         worst element, r76                      of limit   limit reached
============  ======================================  =========  ==============
TopVia1       VDD array at (840.84, 98.28)            48.1%      160.4 mW
Metal1        VSS rail at y = 26.46                   47.5%      162.4 mW
Metal5        VDD SRAM strap at y = 348.42            44.9%      171.9 mW
Metal4        VDD macro pin at x = 1337.74            21.7%      355.1 mW
TopMetal1     VDD strap of the south tap at 935.08    18.5%      416.9 mW
Via4          VDD array at (1142.60, 136.74)          15.1%      510.6 mW
Via1 to Via3  VDD rail stack at (435.08, 1323.00)     11.8%      652.8 mW
============  ======================================  =========  ==============

The grid is sized for a design point of 150 mW, and every layer meets the
limit there. The first to reach it is TopVia1, at 160.4 mW, 2.1 times the
measured peak.

Metal density and fill
----------------------

The block has no metal fill, so fill is left to the chip. The abstract closes
the block's layers outside the keep-out, so a chip fill that honours the
abstract adds nothing over the block. Fill over the block must therefore be
added on the merged GDS, and none of it may enter the keep-out, which the
abstract leaves open for the monitor. The density of each layer over the whole block is given
below, with the worst 200 um window on the two grid layers.

==========  ==============  ==================  ==================
layer       block, r76      worst window, r76   kit global range
==========  ==============  ==================  ==================
Metal1      25.1%           not measured        35% to 60%
Metal2      16.6%           not measured        35% to 60%
Metal3      19.5%           not measured        35% to 60%
Metal4      20.1%           not measured        35% to 60%
Metal5      19.9%           43.8%               35% to 60%
TopMetal1   40.0%           54.0%               25% to 70%
==========  ==============  ==================  ==================

Metal1 to Metal5 lie under the kit's minimum inside the block, so the chip's
fill must make up for them.

Clocks
------

============  =======  ===========  =========================================
clock         period   pin          notes
============  =======  ===========  =========================================
``clk``       8.695    south,       115 MHz in function, capture and MBIST,
              ns       x 1356.96    25 MHz in scan shift
``jtag_tck``  40 ns    south,       asynchronous to ``clk``, may be stopped
                       x 1099.68    low between accesses
============  =======  ===========  =========================================

The block is timed with 0.26 ns of setup uncertainty and 0.05 ns of hold
uncertainty on both clocks, and with 5% on-chip variation. The chip's jitter
and its skew at the ``clk`` pin must fit in that uncertainty.

The ``clk`` tree inside the block starts at the pin. Its latency, without
derates, is given below for the registers and for the SRAM clock pins, which
are clocked ahead of the registers on a branch of their own. The lead of the
SRAM clock is internal and needs nothing from the chip. The figures come from
the timing report of run r79, on the hand-off parasitics of each corner, which
are sign-off's.

======================================  ================  ================
``clk`` latency from the pin, r79       slow              fast
======================================  ================  ================
earliest clock pin (an SRAM)            0.854 ns          0.429 ns
mean of the 7,068 registers             1.839 ns          0.858 ns
latest clock pin                        2.093 ns          0.953 ns
SRAM clock lead on the register mean    0.61 to 0.99 ns   0.16 to 0.43 ns
``jtag_tck``, mean of 64 registers      0.880 ns          0.381 ns
======================================  ================  ================

The timing models carry the ``clk`` insertion delay from the earliest to the
latest pin above, and a ``jtag_tck`` insertion delay of 0.915 ns at the slow
corner and 0.394 ns at the fast. Sign-off reads a mean ``clk`` latency of
1.95 ns at the slow corner and 0.90 ns at the fast, with the derates, and a
clock skew of 0.39 ns. The trunks of both clocks, from the root through the
second buffer level, are routed at double width and spacing. The layout check
of r76 finds 2.32 um of the ``clk`` trunk and 0.62 um of the ``jtag_tck``
trunk at the default width, all of it at pins.

Sign-off times every mode at the slow and fast corners, and ``func`` also at
the typical corner, on its own extraction with 5% on-chip variation. The worst
slack of release 2.1 (run r83) in each mode is given below, with release 2.0's
(r76 and r77) in brackets where it differs. The setup columns count the setup,
recovery and output checks, and the hold columns the hold, removal and output
hold checks.

===========  ================  ================  ============  ================
mode         setup, slow       hold, slow        setup, fast   hold, fast
===========  ================  ================  ============  ================
``func``     0.217 (0.234) ns  0.320 (0.302) ns  2.873 ns      0.079 (0.077) ns
``shift``    2.288 (2.309) ns  0.320 (0.302) ns  6.153 ns      0.080 (0.077) ns
``capture``  0.217 (0.234) ns  0.320 (0.302) ns  2.873 ns      0.079 (0.077) ns
``mbist``    0.217 (0.234) ns  0.320 (0.302) ns  2.873 ns      0.079 (0.077) ns
===========  ================  ================  ============  ================

At the typical corner ``func`` has 2.393 ns of setup and 0.170 ns of hold
slack. The worst setup path runs from the walker's update stage
(``u_walker.s2_valid``) into an address pin of ``sec_tab``, as in release 2.0,
and lost 17 ps to wires of the ECO beside it. The worst path through a cell
that the ECO added reaches ``u_cfg.second_data[8]``, the ``id`` version, at
+0.292 ns. The worst hold path runs from ``cfg_in_data[44]`` into
``u_cfg.head_data[44]``.

The 140 MHz grade
~~~~~~~~~~~~~~~~~

Release 4.0 is release 3.1's function laid out afresh for a ``clk`` period of
7.142 ns (140 MHz) in ``func``, ``capture`` and ``mbist`` (*Congo-FPE
specification*, section *Release 4.0*). Scan shift and ``jtag_tck`` stay at
40 ns, and the uncertainties, the on-chip variation and every port budget in
nanoseconds stay as given here for 115 MHz. The interface does not change,
and the ports, registers, word formats and ``id`` (version 3) are release
3.1's. Its abstract equals release 3.0's, pins, shapes, taps and antenna
figures included, so the grade takes the same place in a chip top as releases
3.0 and 3.1. Its timing models and constraints are written for 7.142 ns.

Release 4.1 is release 4.0 with three mends, laid out again at 7.142 ns, and
its one layout is signed off at both grades. Everything in this section holds
for it. Its own figures at 140 MHz are those of run r134: 93.45 mW at peak and
0.69% of static drop at 1.25 times peak, with setup +0.155 ns. The spare
figures below are release 4.0's, and release 4.1's are in ``make spare-delay``
of its own layout.

The tick dividers reset to release 3.1's values, which count 115 MHz. At 140
MHz software writes the following before it enables any session or protection
group:

============  ============  ============  =================================
register      reset         write         tick at 140 MHz
============  ============  ============  =================================
``cc_div``    115000        140000        aging, every 1 ms
``prot_div``  115000        140000        protection, every 1 ms
``ais_div``   115000000     140000000     AIS refresh, every 1 s
============  ============  ============  =================================

Left at their reset values, the dividers tick every 0.821 ms and 0.821 s,
which shortens every CC detection time and every hold-off and wait-to-restore
time by 18%. The registers are 24 and 32 bits wide and hold these counts.

``walk_cycles`` stays 4,200 cycles, which is 30 us at 140 MHz (36.5 us at
115 MHz), and ``ais_cycles`` stays 14 cycles (100 ns). The peak power is
estimated at 96 mW, 80 mA a rail, with a static drop of about 0.68% at 1.25
times peak, and the run of the grade measures both: 92.73 mW and 0.66% at
1.25 times peak in run r116.

Release 4.0 has base layers of its own, so a metal-only change of release 3.0
or 3.1 does not apply to it, and its own changes follow section *Metal-only
changes* on its layout. At 7.142 ns a spare 250 um away no longer fits the
worst path of the critical groups. On release 4.0's routed layout (run
r116, ``make spare-delay``) a spare 250 um away adds 0.662 ns as a buffer and
1.190 ns as an OAI21, and 1,891 setup endpoints in 14 groups have less slack
than the OAI21. The worst endpoints of ``u_act``, ``u_walker``, ``u_seq``,
the four lanes, ``u_prot``, ``u_cfg``, ``u_sec_mon``, the macro pins of the
walker and of ``u_seq`` keep 0.215 to 0.635 ns, less than even the buffer, so
a fix on those paths needs base layers. The output ports (0.665 ns) take a
nearby buffer at their worst endpoint but no slower spare, and ``u_cc_rx``
(1.142 ns) takes every kind but the OAI21. ``u_mbist``, ``u_rst_ctrl``,
``u_tap`` and the macro pins of ``u_act``, the lanes and ``u_prot`` keep more
than the OAI21 at every endpoint.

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

Spare cells
~~~~~~~~~~~

A layout with spare modules is built with ``HANDOFF_SPARES=1``, and its
``make handoff`` then writes ``congo_fpe_spares.csv`` from the routed DEF and
reads it back against the DEF. Each module ``spare_NN`` holds 19 cells named
``spare_NN_KIND_M``, with M counted from 0.

=========  ===================  =====
kind       master               cells
=========  ===================  =====
``inv``    ``sg13g2_inv_2``     2
``nand2``  ``sg13g2_nand2_2``   2
``nor2``   ``sg13g2_nor2_2``    2
``aoi21``  ``sg13g2_a21oi_1``   1
``oai21``  ``sg13g2_o21ai_1``   1
``mux2``   ``sg13g2_mux2_1``    1
``xor2``   ``sg13g2_xor2_1``    1
``buf``    ``sg13g2_buf_4``     1
``flop``   ``sg13g2_sdfrbp_1``  2
``gate``   ``sg13g2_slgcp_1``   1
``tielo``  ``sg13g2_tielo``     4
``tiehi``  ``sg13g2_tiehi``     1
=========  ===================  =====

Each row of the list gives the module, kind, instance and master, the lower
left corner of the cell in um, its orientation, and the centre of the
bounding box of the module's cells. The list is written only when every
module is complete, with the planned masters, and placed. The comparison
fails on a cell whose master, place or orientation differs from the DEF, a
spare cell of the DEF that the list lacks, a listed cell that the DEF lacks,
and a cell or centre filed under the wrong module. Without
``HANDOFF_SPARES=1`` no list is made, and ``make handoff`` fails if the DEF
holds any ``spare_`` cell. Releases 2.0 and 2.1 have none. The list was tried
on a copy of release 2.0's DEF with four modules added (``make
handoff-spares-fails``), and passed on release 3.0's layout (run r90): 68
modules, 1,292 cells, and again on run r97.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A later change of release 3.0 keeps its base layers: every cell, filler and
tie stays where it is with its master, and only Metal1 to TopMetal1 and the
vias from Via1 to TopVia1 change. Contacts and everything below them are base
layers, and TopMetal2 belongs to the chip. A cell's pins are on Metal1, so a
spare input is lifted from its tie and joined to its new net on Metal1 and
above.

Spare logic is taken from the nearest module (``congo_fpe_spares.csv`` gives
every cell and each module's centre). An input is cut from its tie-low net and
routed to its new driver, and the receiving pin is moved to the spare's output.
Unused spare inputs stay tied. Logic that needs state takes a spare flop,
whose clock is built: its gate is a sink of the ``clk`` tree, its enable is on
the module's tie-high so the gate is open in every mode, and its flops stand
in a scan chain with the functional reset and are timed by sign-off. A
register that loads in every cycle moves only the flop's ``D`` pin to the new
logic. A register with an enable uses the gate as a clock gate: the fix moves
``GATE`` from the tie-high net to the new enable in metal as well. ``SCE``, ``SCD``, ``RESET_B`` and ``CLK`` stay as
they are, so the chains and the reset need no change. The new enable is a
clock gate enable and must meet the gate's setup at the slow corner, and a
flop that needs a reset value of 1 is built with an inverter on its input and
output.

A spare 250 um away adds up to 1.27 ns at the slow corner (an OAI21, on the
extraction of run r97; *Congo-FPE specification*, section *Release 3.0*). A
fix whose changed net ends at an endpoint with less setup slack than the delay
of the spare kind it needs, at the spare's distance, cannot be made in metal
and needs base layers. On release 3.0 (run r97) no endpoint has less slack
than the slowest spare adds at 250 um: the nearest groups are ``u_cfg`` at
+1.544 ns, ``u_sec_mon`` at +1.623 ns, ``u_cc_rx`` at +1.624 ns, ``u_act`` at
+1.637 ns and the walker's macro pins at +1.705 ns (``make spare-delay``). A
fix whose own logic adds delay beyond the spare's must still be timed against
these figures. A spare buffer spliced into the walker's worst endpoint, 254 um
from its module, added 0.652 ns with no routing violation (``make
spare-splice``).

Release 3.1 is such a change, made by ``make v31-metal`` from the change file
``eco/v31/metal.tcl``, which lists every pin that moves (*Congo-FPE
specification*, section *Release 3.1*). The procedure holds for any later
change of release 3.0:

#. Write the RTL patch as the function that the metal builds, from the
   registers and nets that it taps, and prove the change on release 3.0's
   netlist equal to it before any routing (``make v31-change-equiv``).
#. Estimate each touched net's fanout, load and slew against the sign-off
   limits, and each changed path's slack from the spare-delay fit, before the
   first run (``make v31-estimate``); a net at a limit is tapped behind a
   spare buffer.
#. Move the pins in the router. A net that loses a pin loses only its stub; a
   tie whose strap runs on over a pin that leaves it is routed again whole.
   Every other net is held as special wiring in a scratch design, each
   gained pin is routed as a branch onto its net's kept wire, on Metal2 to
   Metal4, and the wiring is spliced into release 3.0's DEF. No detailed
   route of the whole design runs, so neighbours, clock trunks and port wires
   keep their wires.
#. Compare every net with release 3.0's DEF, the GDS layer by layer (``make
   v31-masks``), and sign off with a frozen table that holds the base layers,
   pins, outline, ports, clock tree and the layers Via4, Metal5, TopVia1 and
   TopMetal1.

Masks of release 3.1
~~~~~~~~~~~~~~~~~~~~

Release 3.1's GDS against release 3.0's, layer by layer (``make v31-masks``,
run r107): six masks change, Metal2, Via1, Via2, Metal3, Via3 and Metal4.
Every base layer, Metal1, Via4, Metal5, TopVia1 and TopMetal1, and every pin
and text layer are unchanged. Metal1 has 24 shapes of its own that differ,
the Metal1 pads of vias, but its geometry is the same, so its mask does not
change.

==========  =========  ================  =============
layer       GDS        shapes differing  XOR (um2)
==========  =========  ================  =============
Metal2      10/0       164               21.763
Via1        19/0       24                0.693
Via2        29/0       61                2.164
Metal3      30/0       184               199.500
Via3        49/0       37                1.336
Metal4      50/0       58                154.642
==========  =========  ================  =============

The used spare cells, eleven in modules ``spare_65`` and ``spare_35``, are
marked ``yes`` in the ``used`` column of ``congo_fpe_spares.csv``; every
other spare cell keeps its ties and is free for a later change.

Timing models
~~~~~~~~~~~~~

The models hold the ``func`` mode and count from the ``clk`` pin. They are
written without the driving cell, so the chip's own driver is counted once.
Setup and hold constraints carry the block's 5% on-chip variation, while
clock-to-output delays and the clock tree latency are nominal, so the chip's
cell derate applies to them as to any cell. Output delays are indexed by the
total load, which includes the pin capacitance that the model gives. The models
are written on sign-off's own parasitics of the run, the hand-off SPEF files
above, one corner in each session.

The router's timer, which writes the models, and sign-off's timer agree on these
parasitics to about a picosecond, not exactly. The tables therefore carry a
margin, which the library's ``comment`` states:

- every setup and hold constraint is 2 ps larger than timed,
- every late clock-to-output delay is 2 ps later than timed,
- every early clock-to-output delay is 2 ps earlier than timed.

A difference is the model's figure less sign-off's. The optimism of an arc is
the amount by which the chip's check, timed on the model, would pass where the
same check on the block would fail. It is sign-off's figure less the model's
for a setup or hold constraint and for a late clock-to-output delay, which the
chip's setup check uses, and the model's figure less sign-off's for an early
clock-to-output delay, which the chip's hold check uses. A negative optimism is
pessimism.

The timing report compares every clocked arc of the models with the routed
design on the same parasitics at zero input transition and 20 fF outside each
output, and every arc must agree within 10 ps. It then compares every arc with
sign-off's own timer, on the layout and parasitics that sign-off judged, at
nine points of the tables, one session for each corner. Three slews are taken
from the model: the largest first index and the smallest last index of every
slew axis, and their middle (0, 1.237 and 2.473 ns at the slow corner). Each
output has three loads outside its pin capacitance: none, the largest that its
tables hold, and half of that. Point (i, j) puts slew i on both clock pins,
slew j on every other input and load j on every output, so that the nine
points cover every pair of clock and data slew in the setup and hold tables,
and every pair of clock slew and load in the clock-to-output tables. At every
point no arc may be more than 5 ps optimistic, and each may differ in either
direction by 10 ps for the tables and 5% of its data and clock delays, by
which sign-off's own derates move it. The hand-off check holds the same bounds
and gives the worst optimism of each kind of arc at each point and corner. The
nine points take about 3 minutes a corner.

Sign-off's timer keeps the reduced parasitics of an output's net when
``set_load`` changes the port's load after a timing update, so the driver's
delay does not follow the new load. The comparison therefore reads the
parasitics again after every change of loads, which gives the same figures as a
session that sets the loads before it reads them. Without this the comparison
saw the early clock-to-output delays as optimistic once the outputs were
loaded. At the slow corner, with 113.1 fF outside the pin of
``cfg_out_valid``, whose port net holds 66.9 fF of wire, it timed the late
delay as 3.079 ns with the driver loaded by 113.1 fF alone, where a session
with the load set first gives 3.387 ns on 180 fF and the model 3.386 ns. The
models were right, and only the comparison changed.

On release 2.0's layout and sign-off parasitics the worst optimism of the
clock-to-output delays over the nine points is as follows, before and after
the parasitics were read again. The first column counts the 157 outputs
without exceptions that were over 5 ps at the largest load.

======  ==========================  =============  =============
corner  early, before:              early, after   late, after
        ports over 5 ps, worst
======  ==========================  =============  =============
slow    149 of 157, 264.4 ps        -0.0 ps        2.8 ps
fast    75 of 157, 94.1 ps          0.2 ps         4.0 ps
======  ==========================  =============  =============

Every arc is now within its allowance, and the hand-off check passes its
timing group. Six arc points at the slow corner and 20 at the fast are still
optimistic after the margin, all within the 5 ps bound: the late
delays of ``act_data[8]``, ``act_data[18]``, ``act_data[20]`` and
``act_data[21]`` at the middle and largest loads (worst ``act_data[18]``), and
the early falling delay of ``jtag_tdo`` at the largest load of the fast corner
(0.2 ps). Their cause was not examined.

In run r79, at the first point alone, no arc was optimistic.

======  =====  ============  ============  =================  =================
corner  arcs   setup         hold          clock-to-output,   clock-to-output,
                                           late               early
======  =====  ============  ============  =================  =================
slow    669    -1.2 ps       -1.6 ps       -2.0 ps            -0.9 ps
fast    669    -1.7 ps       -2.0 ps       -1.4 ps            -1.4 ps
======  =====  ============  ============  =================  =================

The table gives the worst optimism of each kind in r79. Without the margin the
worst arc of r79 was 1.1 ps optimistic (the early clock-to-output of
``cfg_out_data[55]`` at the slow corner), so the margin leaves at least 0.9 ps.
The largest difference is a pessimism of 31.2 ps, the hold constraint of
``cc_rx_valid`` at the slow corner. The 19 arcs on ``jtag_trst_n``, ``rst_n``
and ``scan_out[7:0]`` are compared without the exceptions that bound or cut
these ports in sign-off. The models of r76, written on the router's own
extraction, which has 2.5% more wire capacitance than sign-off's, were
optimistic on 326 of the 669 arcs at the slow corner and 333 at the fast, by up
to 33.3 ps in hold and 64.7 ps in late clock-to-output.

The hold constraints are large because the registers are clocked late. In r79
an input must be held up to 1.425 ns after the ``clk`` edge at the pin at the
slow corner (``cfg_in_data[36]``) and up to 0.708 ns at the fast
(``cfg_in_data[44]``). Sign-off times every input with a minimum delay of 0
after the mean register latency, so a chip whose port registers launch no
earlier than that meets them.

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
chain   clock         flops, r76       load at 40 ns
======  ============  ===============  =====================================
0 to 6  ``clk``       1,009 or 1,010   40.4 us
7       ``jtag_tck``  65               2.6 us, the falling-edge flops first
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
MBIST_CTRL   0b1000  1 bit, the MBIST request level, which Capture-DR loads
MBIST_STAT   0b1001  16 bits, the MBIST status
BYPASS       0b1111  1 bit
other        any     BYPASS
===========  ======  ============================================

An MBIST run applies March C- to all 12 macros at once and then clears them. It
takes about 5,640 ``clk`` cycles (49 us at 115 MHz). ``clk`` must run, and
``jtag_tck`` may stop between accesses. A run is made as follows:

1. Shift 1 into MBIST_CTRL. The rising request starts the run.
2. Read MBIST_STAT until bit 14 (acknowledge) and bit 0 (done) are 1. Done
   reads 0 from the acknowledge until the run completes, so the first read
   with both bits at 1 carries this run's result, also when ``jtag_tck`` was
   stopped through the run.
3. Read the result from bits 1 to 13. A run on good macros reads 0x4001.
4. Shift 0 into MBIST_CTRL and wait until bit 14 reads 0 before the next run.
   The result stays readable until the next run's acknowledge. A request
   lowered after the acknowledge has been read and before the march ends
   aborts the run, and done then reads 0.

=====  ============================================================
bits   MBIST status
=====  ============================================================
0      done, the last run completed
1      fail, some macro failed in the last run
13:2   fail of each macro, from bit 2: ``cc_bank`` 0 to 3,
       ``sec_tab``, ``lsp_tab`` 0 and 1, ``pw_tab`` 0 and 1,
       ``prot_tab``, ``evq_ram``, ``actq_ram``
14     acknowledge, synchronized to ``jtag_tck``
15     0
=====  ============================================================

What the chip provides
----------------------

- ``clk`` at 115 MHz and ``jtag_tck`` at no more than 25 MHz, within the
  uncertainty above.
- Port timing within the budgets above, with the port registers balanced
  against the block's mean clock latency.
- A TopMetal2 grid joined to all ten taps. At 1.25 times the peak of r76 it
  must carry 80.4 mA on each of VDD and VSS (see Supply) under the chip's own
  EM limit, and its drop from the chip's supply to the taps must stay within
  the chip's share of the 2%.
- ``test_mode`` and ``scan_en`` held at 0 in function and during MBIST.
- Metal fill over the block and the link-fault synchronizers.

What was not checked
--------------------

- The abstract has not been placed and routed in a chip. Pin access through
  the obstructions that close the block's layers, and a monitor placed and
  routed in the open keep-out, were not tried.
- The timing models are compared with sign-off's timer at nine points of
  their tables, and against the routed design at one. Between those points
  they were not compared. A few late clock-to-output delays at the middle
  and largest loads are up to 4.0 ps optimistic (see Timing models).
- There is a model of the ``func`` mode only. The other modes are timed from
  their SDC with the netlist and the SPEF.
- Power, IR drop and supply current rest on the typical Liberty and on
  activity simulated without cell delays, so glitch power is left out. IR drop
  and supply current were analysed on the whole MBIST run alone, whose clear
  draws 3% more than the run (r64). The functional workload was measured for
  power alone, on the result of r77. The static drop at the 150 mW design
  point was not analysed on r76. The fast corner combines the kit's SRAM
  models at -55 C with its cell models at -40 C, since the kit has no SRAM
  model at -40 C.
- The IR analysis ties the supply pins of each cell and macro to one node. The
  EM report judges the Metal1 rails on a model of their own metal for that
  reason, but its effect on the Metal4 and Metal5 figures over the macros was
  not examined.
- Metal density was measured over 200 um windows on Metal5 and TopMetal1 only,
  and sign-off's DRC did not check density.
- The drop across the chip's grid, the chip's clock jitter, the contents of the
  keep-out and the path to the TAP are the chip's and were not analysed.
