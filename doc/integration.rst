Congo-FPE integration notes
===========================

Congo-FPE is handed to chip integration as one hard block, ``congo_fpe``, in
IHP SG13G2. It uses Metal1 to TopMetal1 and leaves TopMetal2 to the chip. Its
function, ports and registers are specified in *Congo-FPE interface*, and its
outline, pins, taps and grid in *Congo-FPE floorplan and power*.

Hand-off views
--------------

The Makefile builds every view from a clean checkout of the repository and the
installed tools.

====================  ==========================================================
view                  content
====================  ==========================================================
GDS                   the routed block with the kit's SRAM layouts merged
LEF abstract          outline, pins, the five VDD and five VSS TopMetal1 taps,
                      and obstructions. The keep-out corner is free of the
                      block on every layer.
Liberty               timing models at the slow (1.08 V, 125 C) and fast
                      (1.32 V) corners
netlist               the final netlist with scan chains stitched
SPEF                  parasitics extracted from the final layout
SDC                   one file for each mode (``func``, ``shift``,
                      ``capture``, ``mbist``)
IR and EM reports     static drop of each rail, and current density of each
                      grid segment and via array against 70% of half the LEF
                      DC limit, at peak power
====================  ==========================================================

Clocks
------

=============  ============  ==============================================
clock          frequency     notes
=============  ============  ==============================================
``clk``        115 MHz       pin at the middle of the south edge, 25 MHz in
                             scan shift
``jtag_tck``   25 MHz        asynchronous to ``clk``, ``jtag_tdo`` changes
                             on the falling edge
=============  ============  ==============================================

The block is timed with 0.26 ns of setup uncertainty and 0.05 ns of hold
uncertainty on both clocks, and with 5% on-chip variation. The chip's jitter
and skew at the ``clk`` pin must fit in that uncertainty. The Liberty models
give the block's clock insertion delay, and the port registers are clocked near
its mean, so the chip can balance its clock tree against that figure. The SRAM
clock pins inside the block are clocked about 0.85 ns earlier than the logic at
slow, which is internal and needs nothing from the chip.

Resets
------

``rst_n`` and ``jtag_trst_n`` are asserted asynchronously and may come from any
source. ``rst_n`` is released inside the block through a two-stage
synchronizer, so ``clk`` must run for the release. After each release the block
clears its memories and holds the ready and valid outputs low for about 520
cycles. ``jtag_trst_n`` resets only the TAP and must be asserted at power-up.
Both are described in *Congo-FPE interface*, section "Resets and the memory
clear".

An MBIST run started through the TAP resets the functional logic and clears all
tables, so the configuration is lost. The system must load it again after each
run.

Pins and taps
-------------

==================================  =====  ==================================
pins                                edge   budget outside the block
==================================  =====  ==================================
``cc_rx_*``, ``act_*``              west   3.5 ns
``sec_fault``, ``prot_*``           north  4.7 ns
``cfg_in_*``, ``cfg_out_*``         south  4.3 ns
``acf_*``                           south  3.9 ns
``scan_*``                          south  8.0 ns of the 40 ns shift period
``jtag_*``                          south  10.0 ns of the 40 ns period
``clk``, ``rst_n``, ``test_mode``   south  none
==================================  =====  ==================================

An input budget is the time after the ``clk`` edge at which the chip delivers
the signal to the block pin, and an output budget is the time that the chip
needs after the block pin. Every input is registered at the block edge and
every output comes from a register, so the budgets hold at each pin, including
``*_ready``. The block is timed with a ``sg13g2_buf_4`` driving each input and
20 fF on each output.

``clk`` and ``rst_n`` stand at the middle of the south edge, and the
configuration pins west of the keep-out. ``sec_fault`` is synchronous to
``clk``, so link-fault levels that are asynchronous in the chip must be
synchronized before the block.

VDD and VSS each enter at five TopMetal1 taps. Three stand on the north edge at
one sixth, one half and five sixths of the width, and two on the south edge at
one third of the width and about 80 um west of the keep-out. The exact
positions are in the LEF abstract. The 250 x 250 um keep-out in the southeast
corner holds the chip's process and temperature monitor. The block has no cell,
pin, wire, via, strap or fill there on any layer.

What the chip provides
----------------------

- ``clk`` at 115 MHz within the uncertainty above, and ``jtag_tck`` at no more
  than 25 MHz.
- Port timing within the budgets above.
- A TopMetal2 grid connected to all ten taps, able to carry 125 mA on each
  rail under the chip's derated EM limit.
- A supply drop from the chip's source to the taps within the chip's share of
  the IR budget. The block uses 2% of the supply at 1.25 times its peak power,
  measured from its taps, and the two drops add.
- ``test_mode`` and ``scan_en`` held at 0 in function and during MBIST.
- A path from the chip's test access to the block's TAP. The TAP has IDCODE,
  BYPASS and the MBIST registers and no boundary register.

Test
----

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, with
``scan_en`` for shift and ``test_mode`` at 1 throughout scan. Chains 0 to 6
hold the ``clk`` domain and chain 7 the ``jtag_tck`` domain. Shift runs at 25
MHz and capture at speed. The chain order is in the final netlist. No test
patterns are generated for the block. MBIST on all 11 macros takes about 49 us
and is started and read through the TAP as *Congo-FPE interface*, section
"MBIST and TAP", specifies.

Sign-off scope
--------------

Each open item of the sign-off stands in ``signoff/pending`` with its
figure, and each run is recorded in ``runs/``. The following lie outside the block's sign-off or rest on
estimates.

- Peak power is measured on the routed netlist over the peak window of each
  candidate workload: 99.7 mW for MBIST on all 11 macros and 74.3 mW for a
  full section failure during the CC sweeps. The IR and EM figures are taken
  at the MBIST peak. The activity comes from a simulation without cell
  delays, so glitch power is left out.
- Current density in the grid is judged by the project's own check against
  70% of half the LEF DC limit, not by the sign-off command. Its worst element
  reaches that limit at about 117 mW, so the margin over the measured peak is
  about 17%.
- The fast corner combines the kit's SRAM models at -55 C with its cell models
  at -40 C, because the kit has no SRAM model at -40 C.
- The drop across the chip's grid, the chip's clock jitter, the keep-out's
  contents and the path to the TAP are the chip's.
- With 3 lanes, 1,536 of the 2,048 LSPs and PWs can have a CC session at one
  time, and more than 4 lanes do not fit the MBIST status register of the
  interface.
