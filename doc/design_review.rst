Congo-FPE design review
=======================

Findings R1 to R16 come from the review of the plan, made before design work by
reviewers who had no part in it and were given only the requirements and the
plan. R16 was added to that review after release 1.0. Findings S1 to S6 come
from a second review of the revised design. Findings G1 to G8 come from the
review of the clock gating plan, made before the gated RTL was written by a
reviewer who had no part in the plan and was given only the requirements, the
specification and the interface document. G1 and G2 are faults shown by a
failing case. G3 to G8 are conditions that the plan relies on and that the
review asked to be asserted. Findings E1 to E12 come from the review of the
plan of the change to the supply EM method and the grid at the taps, made
before that change by a reviewer who had no part in it and was given only the
requirements, the specification, the floorplan and power document and the
plan of the change. That review graded its findings high, medium or low.
Findings N1 to N4 come from the review of the plan of release 2.1, the
non-revertive protection groups made as an ECO, and N5 to N11 from a second
review of that change, made before the RTL patch by a reviewer who had no part
in it and was given only the requirements, the plan and the amended
Protection section of the interface. Findings P1 to P5 come from the review
of the spare-cell plan, made on the requirements, the plan and the records of
releases 2.0 and 2.1 by working a spare-cell ECO on release 2.1's layout
through the sign-off checks, the scan rules and later metal-only fixes. The
plan was then changed from that ECO to a new base layout, release 3.0.
Findings T1 to T4 come from the review of the release 3.0 sign-off plan,
made by one reviewer on the requirements, the plan, the runs of release 3.0
and the project's constraints and flow, by working the change through the
four modes, the pins and the budgets. Findings U1 to U5 come from the review
of the release 3.1 plan, made by one reviewer on the requirements, the plan
and release 3.0's sources, records and sign-off configurations, by working the
disable command through every order of requests on one group, the command
queue, the ``id`` read path, equivalence and the timing budget, by reading
alone; it saw no routed database, so U3 and U5 were worked from the flow
scripts. Findings V1 to V5 come from the review of the release 4.0 plan, made
by one reviewer on the requirements, the plan, the locked limits and
testbench of the 140 MHz grade, releases 3.0 and 3.1's sources, records and
configurations and the SRAM Liberty tables, by reading alone. Each
finding is a failing case worked step by step. Each fix of R1 to G8, of P1
to P5, of T1 to T4, of U1 to U5 and of V1 to V5 is part of the specification, and each fix of E1 to E12 is part of the
supply EM check or the grid. Tests are the testbench runs, named by their ``+test`` argument.
The first review also recomputed, and found consistent, the macro area and
outline, the pins per edge, the SRAM read path, the port budgets, the derating
of the EM limits, the IR figure and the peak macro power. The review of the
supply EM change found sound the die and core figures, the planned
utilization, the tap positions and pin centres, the south tap straps clear of
macros within 250 um, the four-lane peak power and IR drop, the band density
arithmetic, the worst tap on TopMetal1, the orientation of currents on both
nets, a missing node voltage failing the check, and linear scaling with power. The
review of the spare-cell plan found sound a tie cell on every spare input, a
spare flop in reset holding 0 from any start, the spare leakage against the
power, IR and EM figures, the keep-out and macro halos kept clear, and the
spares kept out of the size. The review of the release 3.0 sign-off plan found
sound the spare flops clocked in all four modes with the enable tied high,
their clock arrival against the port skew allowances, the gating report's
separate row, equivalence with ``scan_en`` at 0, reset recovery and removal on
the 136 spare flops timed on the existing reset tree, and about 0.7 mW more
clock power against 77.7 mW and the 150 mW design point. The review of the
release 3.1 plan found sound the command word (reason 3 in bits 27:26,
``selected`` 0, the written working member, the group), no new gate enable
since ``update_writes`` covers writes, ``cfg_held_data`` steady through the
update stage, the queue capped at four for writes as for every grant, a
disable after a switch (reason 0, then 3), a revert before the disable (no
reason-3 command), evaluations after the disable seeing the group disabled,
re-enabling, a disable that changes the members, the ``id`` term built from
registers, and setup budgets of +0.277 ns for ``u_cfg`` and +0.475 ns for
``u_prot`` with the slowest spare at 250 um.
The review of the release 4.0 plan found sound the setup estimates at
7.142 ns from release 3.0's group table, the port budgets in nanoseconds
against the mean arrival, SRAM hold at the fast corner, the tick dividers'
widths and reset values, the walk budget of 30 us, IR near 0.68% at 1.25
times a 96 mW peak, the first EM limit at 157.3 mW and the shift input
budget. It did not check the command's reading of a pending row beyond the
lock check, the capture and MBIST group slacks, the queue macros' own leads
or the hand-off scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A section fails while a long pass or an AIS refresh pass runs with
       both queues empty, and its first AIS comes thousands of cycles late. A
       second section that fails on the same edge waits for the first one's
       pass.
     - serious
     - AIS refresh is a scan in idle cycles that gives way to an event within
       two cycles. Events stay in order, and the wait behind other passes is
       bounded in the specification.
     - ``ais``
   * - R2
     - The aging sweep writes loss of continuity for a session while a
       receive event for that session writes back the word it read before,
       so the bank shows the session up and its LSP stays in AIS. The
       protection sweep and a walker request collide the same way.
     - serious
     - Each read-modify-write pipeline compares its address with the writes
       in flight on its macro and takes the newer word.
     - ``cc`` (receive at -3 to +3 cycles around the sweep), ``prot``
       (request at each offset around the timer sweep)
   * - R3
     - The host writes back a session or LSP word read before a state
       change, so a clear is not sent or AIS stops. A section already down
       when its tables are loaded does not reach its children.
     - serious
     - Configuration writes change only configuration fields, through the
       bit mask. A write that sets a range, or any section word, is followed
       by a pass.
     - ``config``
   * - R4
     - The working tunnel fails and protection switches after hold-off, but
       the PWs under the group stay in defect with no clear.
     - serious
     - Members pass their group's client defect, and protection queues a
       group event when the client defect or the selected path changes.
     - ``prot``
   * - R5
     - MBIST started in mid-traffic drops valid during transfers, cuts
       packets, and leaves the queues popping zero words after the clear.
     - serious
     - An MBIST request resets the functional logic as ``rst_n`` does, as the
       interface states.
     - ``mbist``, ``resets``
   * - R6
     - ``BIST_EN`` changes at reset release, at the end of the clear and at
       MBIST start with accesses in the neighbouring cycles, which the kit
       forbids and no sign-off check sees.
     - serious
     - One idle cycle on each side of every change, one clock net for both
       ports, and an assertion in each wrapper.
     - every run (wrapper assertion), ``mbist``
   * - R7
     - A range of 40 from LSP 1000 wraps onto LSPs 0 to 15. Overlapping
       ranges, a tree of a million visits and an inner LSP with an inner range
       of its own break the walker.
     - serious
     - Configuration rejects ranges past the end and range fields of the wrong
       level, the walker reads ranges by level, and a pass ends after 2,049
       visits with a sticky status bit.
     - ``unprotected``
   * - R8
     - With the protection sweep running the walker waits for protection,
       and a legal full-table failure takes about 4,590 cycles. With
       ``acf_ready`` low each action word waits behind an AC-fault word.
     - serious
     - Signal-fail updates set per-group flags and do not stall the walker.
       Action and AC-fault words have separate regions and pointers in the
       one macro.
     - ``prot``, ``backpressure``
   * - R9
     - With even and odd interleave and the write two edges after the read,
       siblings run at two in three cycles and each descent adds a cycle. The
       worst trees take 3,075 to 3,840 cycles, not about 2,100.
     - serious
     - A write buffer on each macro within the hazard compare, next-sibling
       reads during descents, and budgets derived for the worst trees.
     - ``workload`` (``walk_cycles``), ``unprotected`` (both worst trees at or
       under 4,200 cycles)
   * - R10
     - An SRAM clock offset of 0.5 ns leaves about -0.2 ns of hold at slow and
       -0.1 ns at fast on about 3,300 SRAM inputs.
     - minor
     - An offset of at least 0.75 ns at slow, 0.85 ns planned, checked at both
       corners before the tree is built.
     - routed hold at both corners in the run records
   * - R11
     - With 3, 5 or 6 lanes some session numbers name no lane and hang
       ``cc_rx``.
     - minor
     - Session ``s`` goes to lane ``s mod CC_LANES`` at word
       ``s div CC_LANES``. Sessions above the lanes are dropped and counted.
     - ``cc``, and every run at the lane count chosen
   * - R12
     - A two-port queue read of the address being written in the same cycle
       is undefined in the macro and hidden by its model. An event can bypass
       one that is still being read out.
     - minor
     - Bypass only when the queue is empty and nothing is being read, a read
       no earlier than the edge after the write, and an assertion in the
       two-port wrapper.
     - ``backpressure`` (queue near full), ``cc``, every run (wrapper
       assertion)
   * - R13
     - A configuration read waits for the response port inside the walker, so
       a stalled ``cfg_out_ready`` stops defect handling.
     - minor
     - ``cfg`` reserves a response slot before it queues a read.
     - ``backpressure``
   * - R14
     - Smaller limits and mode changes. The stall threshold ignored words in
       the pipeline, a divider below one sweep overran it, a receive burst
       starved aging, and PWs after inner LSPs needed four ranges. An MBIST
       request held across a core reset restarted MBIST, a status read across
       a core reset sampled changing bits, and the reset bypass was missing in
       shift.
     - minor
     - Each is fixed in the specification.
     - ``backpressure``, ``cc``, ``resets``, and the scan shift simulation
   * - R15
     - Macro signal pins are on Metal2 only, the array supply band of
       ``sec_tab`` is 18.9 um tall and a sparse strap pitch misses it, the
       ``clk`` pin location contradicted itself, and a south tap far from the
       keep-out did not match the stated current crowding.
     - minor
     - Corrected in *Congo-FPE floorplan and power*.
     - floorplan check in CI, IR and EM reports
   * - R16
     - Three lanes, chosen by the cell count of the first synthesis, hold
       1,536 sessions, so 512 of the 2,048 LSPs and PWs cannot be monitored,
       and the block has 11 SRAMs against 12.
     - serious
     - ``CC_LANES`` is 4. The outline and grid are derived again, and the
       outline goal is the four-lane outline.
     - ``sessions`` (2,048 sessions), ``mbist_flags``, and ``make
       mbist-faults`` (a fault in ``cc_bank`` 3 sets bit 5 alone)
   * - S1
     - A configuration write to a lane bank or to ``prot_tab`` meets an update
       of the same word by the unit that owns it, and one of the two is lost
       or corrupts the other's fields.
     - serious
     - Configuration accesses to these tables enter the owner's
       read-modify-write pipeline. Each write-back is masked to its fields,
       and forwarding is bit by bit.
     - ``cc`` (configuration write against the sweep, both orders) and
       ``prot`` (group writes against the timer sweep and against walker
       updates, both orders). The ``prot`` case found a raised and cleared
       client defect around a switch, fixed by keeping the client defect
       on a configuration write.
   * - S2
     - A full section failure over protected LSPs takes more than 4,200
       cycles, while ``walk_cycles`` stopped at the end of the first pass and
       missed the group passes.
     - serious
     - A member's subtree is skipped while the client defect it passed is
       unchanged. ``walk_cycles`` counts to the last word of the group events
       and is measured with 256 groups.
     - ``workload``
   * - S3
     - An LSP joins a group while it is down. The group does not see the
       failure and can switch to that path.
     - serious
     - A change of an LSP's group fields is followed by a pass that sets the
       signal fail of the new group and clears that of the old. Every write to
       ``prot_tab`` marks the group.
     - ``prot`` (an LSP made a member while it is down)
   * - S4
     - A write that completes between another read of the same word and that
       read's update is missed by the walker's forwarding, and the stale word
       is written back.
     - serious
     - A written word stays in the comparison until every read issued before
       it has updated.
     - ``unprotected`` (inner LSPs on the tunnel's macro), ``workload``
   * - S5
     - An expired CC session is moved to another entity with loss of
       continuity still set. The old entity is not cleared, and the new
       one's failure goes undetected.
     - serious
     - The old entity gets a clear, and the session restarts.
     - ``cc`` (entity change in loss of continuity)
   * - S6
     - Children removed from the range of a failed parent keep their server
       defect and stay in AIS.
     - serious
     - Before the new range is written, each leaving child gets a pass with
       server defect 0.
     - ``refresh`` (children removed from a failed parent's range)
   * - G1
     - A section's level returns to 0 one cycle after it was served. If the
       applied level loaded only when ``seq`` took the event, the monitor's
       gate (enable ``|changed``) would already be closed, no clear would be
       queued and the section would stay in AIS.
     - serious
     - The monitor's gate also opens while an event waits (``|changed |
       ev_valid``), and the specification states that the applied level
       loads with the output register, at the serve.
     - ``ais`` (one-cycle pulse on an idle engine, AIS then clear),
       ``backpressure`` (level returns while its event waits behind a full
       event queue), and every run's final check of each section's own
       defect against its ``sec_fault`` level
   * - G2
     - The power estimate counted the leaf buffers below a closed gate twice
       and took its functional baseline from an older layout.
     - minor
     - The saving counts the 38 fJ a flop once, and the baseline is r16's
       74.4 mW.
     - sign-off power check on the gated layout, both workloads (r61:
       MBIST 66.8 mW, functional 46.5 mW)
   * - G3
     - A held tick restarts its sweep one cycle after the sweep ends, when
       the sweep's gate has closed, and the sweep is lost.
     - minor
     - The sweep restarts on the edge of its last grant.
     - RTL assertions ``held_tick_restart`` (``cc_lane``, ``prot``) and
       ``held_scan_restart`` (walker), each seen to fail with the gate closed
       at the last grant (``make sweep-gate-fails`` for ``prot``)
   * - G4
     - ``visits`` is cleared when a pass ends rather than at the issue of
       the next root, so a pass starts from the old count and meets the
       visit limit early.
     - minor
     - ``visits`` loads 1 at every root issue, inside its gate's enable.
     - RTL assertion ``visit_count_restart``, and ``unprotected`` (the visit
       limit reached inside a child range)
   * - G5
     - A gate enable built with a pop term carries a ``*_ready`` input, and
       the path from ``prot_ready`` (0.556 ns of slack in r16) misses the
       gate's earlier setup.
     - minor
     - No enable holds a ready input. Queues are gated on a waiting word.
     - the flow's gate enable check after the clock tree, routing and the
       ECO stage, which stops on any path from a ``*_ready`` port to a gate
       enable (none in r61), seen to fail with ``act_ready`` planted into a
       gate enable (``make gate-enable-fails``)
   * - G6
     - A collar's gate stops its read data register, and the compare sees a
       stale word, so a macro fault escapes MBIST.
     - minor
     - The collar's gate is open from the first cycle of ``ctl_en`` to the
       cycle after it falls.
     - sign-off fault run (stuck bit in ``sec_tab``), which still fails
       ``mbist``
   * - G7
     - A gate opens while ``func_rst_n`` is low, and a register leaves reset
       with a loaded value.
     - minor
     - Every group enable is 0 while its unit is in reset.
     - RTL assertions ``gates_closed_in_reset`` in ``cfg``, ``cc_lane`` and
       ``cc_queue``, seen to fail with an enable taken from ``cfg_in_valid``
       (``resets``). The other units have no such assertion.
   * - G8
     - An MBIST request raised during the clear after an abort is lost, or
       releases the functional units between the two runs.
     - minor
     - The controller starts one whole run with no release in between.
     - ``mbist`` (request raised 212 cycles into the clear after an abort)
   * - E1
     - A 2.6 um strap as two parallel resistors of +0.90 and -0.50 mA nets
       0.40 mA, 22% of the limit, while one half carries 99%. A net flow is
       never above the sum of magnitudes.
     - high
     - A cross-section carries the larger of its net flow and its largest
       resistor, on the shape's width. The solved network draws a strap as
       one chain along its centre line, so parallel resistors come only from
       overlapping shapes.
     - ``make em-network`` (counterflow strap 0.090 mA against a net flow of
       0.060 mA), ``make em-network-fails`` (counterflow fault)
   * - E2
     - A 4-cut TopVia1 array with +0.40 and +0.30 mA up and -0.30 and -0.35
       mA down nets 0.0125 mA a cut (2.6%), while its worst cut carries 0.40
       mA (82%). An even share also hides an unequal cut that flows one way.
     - high
     - A via array's cut carries its largest resistor over the cuts that the
       resistor stands for.
     - ``make em-network`` (two-way Via1 array) and its fault
   * - E3
     - The grid change can pass on the new method alone, since Metal5 needs a
       figure only 9.7% lower to clear 150 mW.
     - medium
     - Old and new figures per layer recorded on r61 and r64, and the grid
       change judged with the new method on r74 and r76.
     - run record *Supply EM at the taps*
   * - E4
     - A band strap at a row middle, 1.89 um from the rails and beside the
       other net's rail-stack pads, is capped near 2.66 um, and VDD and VSS
       band straps 3.78 um apart short at 3.57 um.
     - high
     - No widening. Near each tap the band gets a 2.6 um strap in every row
       instead (80 straps).
     - r69 to r71, sign-off DRC, LVS, grid and IR, ``make density-check``
   * - E5
     - The tap boundary is undefined, and a VSS band strap lies inside the
       south VSS pin, so current rising inside the pin can be missed or
       counted twice. This would fit the VSS excess of 9.5% on r61.
     - medium
     - A tap's current is the net flow across its pin's edge. The r61 excess
       was a strap node inside each north VSS pin, counted twice by the
       magnitudes. The taps now balance within 0.05% on r61, r64 and r76.
     - tap balance of ``make em-check``, tap fault of ``make
       em-network-fails``
   * - E6
     - Kirchhoff's law holds at nodes, so a resistor mapped to the wrong shape
       leaves no remainder. A remainder is an attached source, a missing
       resistor or a broken node join, and on VSS a cell only injects.
     - medium
     - The grid nodes that no cell joins must balance. The Metal1 remainder
       comes from the IR analysis tying each cell's supply pin rectangles to
       one node, so the cells bridge the rail. Rails are judged on their own
       one-dimensional model.
     - rail case and rail fault of ``make em-network``, ``make em-check`` on
       r76
   * - E7
     - ``cc_bank0`` lies 168 to 359 um below the VDD 435 and VSS 459 taps,
       with strap pairs at 195 to 347 um. A 250 um reach leaves three pairs
       on the tap strap and rebuilds the r16 shunt.
     - medium
     - The SRAM straps of the whole first macro under each tap stay off the
       tap's strap, and rail stacks are freed to its far edge plus the halo.
     - r67, r68, Via4 and Metal4 figures of ``make em-check``
   * - E8
     - The reach does nothing for the corner that the requirements name. The
       keep-out edge is at x = 2446.16 um, the next VSS strap east lies in
       the keep-out, and the corner at (2446, 250) is above the band.
     - medium
     - None needed. The filled band stops at the keep-out, the band straps
       beside those taps carry at most 0.39 mA with no crowding at the
       corner, and the worst elements lie elsewhere.
     - r69 to r71, ``make em-check`` on r76
   * - E9
     - The widening runs over ``actq_ram`` (x = 137.7 to 823.3 um), its
       ``VDD!`` band and SRAM strap pair.
     - low
     - The filled rows end at a macro's halo.
     - bands group of ``make check-floorplan``, Metal4 figure of ``make
       em-check``
   * - E10
     - A resistor with equal node voltages has no direction, and a
       cross-section taken at a node counts both neighbouring resistors.
     - low
     - Cross-sections lie between neighbouring nodes. A resistor without a
       direction counts at its full current where that raises a figure.
     - ``make em-network`` (a cross-section at the node would read 0.120 mA)
   * - E11
     - The planted test can pass for the wrong reason. Its fail target
       accepts any failure, the hand-worked loop builds in E1, net and
       magnitude agree when every resistor flows one way, and sign-off's sign
       convention is never tested.
     - medium
     - Four planted faults (tap, counterflow, two-way via, rail), each matched
       by its own lines and figures and by the count of failures.
     - ``make em-network-fails``, run by ``make em-check-fails``
   * - E12
     - The peak is the whole MBIST run. The clear, about 516 of 5,640
       cycles, draws about 8% more a cycle, so figures at the peak and IR at
       1.25 times the peak read about 7% low.
     - low
     - None adopted. On r64 the clear window (70.0 to 74.5 us) drew 80.1 mW
       against 77.6 mW over the whole run, 3% more. The sign-off window stays
       the whole MBIST run, and the 150 mW design point is not affected.
     - sign-off power check on r64 over the clear window
   * - N1
     - A group in WTR with timer 1 is written to ``wtr`` 255. The timer sweep
       reads the word before the write's marked evaluation and, keyed on the
       operation, takes the revertive row, reverts and reports reason 1.
     - serious
     - The rows are keyed on the state and the ``wtr`` read, for any
       evaluation, marked or on a tick.
     - ``prot`` (the write and the sweep's tick on one group in consecutive
       slots, timer 1 and timer 2)
   * - N2
     - A write of 255 and a pass failing the protection member are served by
       one evaluation. The group goes idle on protection with its client
       defect at 1 until the next sweep, up to one protection tick.
     - serious
     - The failure rows of WTR come first: working fails gives idle,
       protection fails with working good reverts at once with reason 2.
     - ``prot`` (write of 255 and the protection member's failure in one
       evaluation)
   * - N3
     - ``wtr`` 255 changes meaning with no visible version. A release 2.0
       configuration with 255 ticks never reverts on release 2.1, and
       software cannot tell the two apart.
     - serious
     - ``id`` version 2. The interface states that version 1 treats 255 as a
       time.
     - ``config`` (reads ``id``)
   * - N4
     - Gates of the replaced cones are dead after the change. Removing them
       fails the frozen placement check, keeping them leaves cells that serve
       no function.
     - medium
     - They are removed and listed by name in the frozen table's exceptions,
       with the reason.
     - the ECO's sign-off, frozen check passing with the list, whose count
       equals the cells removed
   * - N5
     - A write of ``wtr`` 255 lands a cycle after the tick's read of a group
       in WTR with timer 1. The tick reverts with reason 1 and the write's
       evaluation then finds the working path, so the outcome turns on
       internal timing. Two writes before one marked evaluation can give
       different revert times, and nothing said whether an evaluation's
       write-back can undo a configuration write.
     - minor
     - The interface's table of requests that meet gives the order of slots
       for a write and an evaluation and leaves the order of two writes
       before one evaluation free. An evaluation writes back only bits 47:37.
     - ``prot`` (the write at each offset around the tick, checked against
       the reference model, and the word read back)
   * - N6
     - "Never on which operation started it" let a marked evaluation in WTR
       with timer 1 take the tick row and revert one tick early.
     - minor
     - Only a tick takes the rows that name a tick, and only a tick
       decreases ``timer``.
     - ``prot`` (passes marking groups in hold-off and WTR between ticks)
   * - N7
     - The phase after a switch or a revert was not given, so a group could
       be read as left on protection in hold-off, which no row leaves.
     - minor
     - A switch or a revert sets the phase to idle. Hold-off is only reached
       on the working path and WTR only on the protection path.
     - ``prot`` (group words read back after switches and reverts)
   * - N8
     - A non-revertive group parked on protection is disabled to bring it
       back. The write resets it to working with no command, the selector
       outside stays on protection, and a later protection failure sends
       nothing. One write of ``enable`` 0 and ``wtr`` 255 met two rules with
       no precedence.
     - serious
     - Releases 2.1 and 3.0: none in the logic, because the ECO keeps release
       2.0's handling of ``enable``. The interface states that a change of
       ``enable`` comes before every row, sends no command and leaves the
       selector outside to software, that a disabled group is not evaluated,
       and that a write of ``wtr`` 0 brings a non-revertive group back with a
       command. Release 3.1, in metal alone on release 3.0: a write that
       clears ``enable`` on the protection path sends a command to the
       written working member with reason 3 (*Congo-FPE specification*,
       section *Release 3.1*).
     - ``prot`` (``wtr`` 0 written to a non-revertive group on protection,
       and ``enable`` cleared on protection with no command); release 3.1's
       ``prot`` (each disable row, disables around a tick, a failure and a
       write, six disables with the queue held full, re-enabling) with its
       four mutants, run r107 and its release run r108
   * - N9
     - The interface named version 1 for release 2.0 but not version 2 for
       release 2.1, so the bench could not check the read-back from it.
     - minor
     - The interface gives version 2 for release 2.1 and says that only
       ``wtr`` 255 differs between the two.
     - ``config`` (reads ``id``)
   * - N10
     - The plan let a non-revertive group enter WTR when ``wtr`` is written
       below 255 "while working is good", though a failed protection path
       reverts in the same evaluation.
     - minor
     - The specification says "while both paths are good". The failure row
       comes first and reverts with reason 2.
     - ``prot`` (``wtr`` written below 255 with the protection path failed)
   * - N11
     - The reason code of a switch was not given.
     - minor
     - The table gives reason 0 for both switch rows.
     - ``prot`` (the scoreboard compares the reason of every command)
   * - P1
     - The first plan fixed 45 spare clusters, on a 200 um rule at half
       pitch over four units. That rule needs 120 to 170 clusters, and each
       cluster's 27 tied inputs need at least four tie cells at the fanout
       limit of 8. The spares then come to 5% to 7% of the logic cells and
       utilization to 54.4% to 54.7%, so count, spread and utilization cannot
       all hold.
     - serious
     - The count follows from a 250 um grid, tie cells counted, and
       utilization with the spares stays within half a point of 54%.
     - the module distance check and the layout check on the placed design
       (run r90: 68 modules, farthest cell 244.7 um, 54.1% with the spares)
   * - P2
     - A spare flop with its clock tied low is an unclocked register. It
       leaves unconstrained endpoints in every mode, stands in no chain
       although every flop is scanned, and is a register that neither the
       RTL nor the synthesized netlist holds.
     - serious
     - Spare flops are placed before the clock tree and clocked by a spare
       gate whose enable is tied low and whose test enable is ``scan_en``.
       They are reset by the functional reset and stitched into the chains.
     - sign-off's constrained, equivalence and RTL checks on a trial
       database with a few modules, before the full layout, and the scan
       shift simulation with the spare flops in the chains (run r85:
       equivalence, RTL and the scan shift pass; the constrained check
       refuses the spare flops because its timer holds the gate's output at
       0; the enable is tied high since, by the fix of T3, and sign-off
       times the spare flops in every mode, run r97)
   * - P3
     - A fix that needs a flop cannot be made in metal. After the clock tree
       a spare flop needs a ninth load on a leaf built to the fanout limit,
       which moves that leaf's arrival against 0.079 ns of hold slack, and
       no tie-high is at hand for a flop without reset.
     - serious
     - Spare flops come with their clock built (P2), and every module has a
       tie-high.
     - the module check (each module's gate a sink of the clock tree, each
       spare flop in a chain, one tie-high), all six groups pass on run r90
   * - P4
     - The planned rehearsal, an inverter pair and a cloned gate, is exactly
       what the frozen logic item allows, so it could not fail on anything
       that a real fix needs.
     - minor
     - No rehearsal. The release after 3.0 is a real metal-only change with
       a patch of its own, using a flop, a MUX2 and an XOR2 of the modules.
     - that release's sign-off with the base layers of release 3.0 kept
   * - P5
     - The distance rule was not derived from slack. A spare 100 um from the
       walker's update logic adds 0.3 to 0.5 ns against +0.217 ns of slack,
       so a fix there cannot be made in metal at any pitch.
     - serious
     - The delay that a spare at 250 um adds at the slow corner is derived,
       and the endpoint groups with less slack are named as needing base
       layers (*Congo-FPE specification*, section *Release 3.0*).
     - the splice run, a spare spliced into the worst walker cone from the
       nearest module and timed at the slow corner on extracted wires,
       recorded with the derivation (run r90: 0.269 ns at 149 um)
   * - T1
     - Equal pins still fail the abstract comparison on antenna figures. The
       comparison holds each pin's wiring antenna areas within 10% of release
       2.0's or 0.1 um2, and a port's buffer is placed freely after
       stitching, so the wire from the pin to its first cell changes with
       every layout (2 um of Metal2 is about 0.4 um2).
     - serious
     - The pin table gives each port's cells with their masters and places
       from release 2.0's routed layout, placed FIRM before the incremental
       global placement. The cells alone were not enough: on the first
       routed trial 807 antenna figures still differed, because the router
       took other routes to the same cells. The table therefore also holds
       each port net's routed wire, written as FIXED wiring before global
       routing.
     - ``make pin-table`` and the hand-off check's abstract comparison on a
       routed trial (run r92: 393 pins, 360 port cells and 3,220 wire paths
       equal to the table, abstract comparison passed with 3,034 antenna
       figures on 358 pins) and on the layout of record (run r97)
   * - T2
     - The setup goal may be missed on release 2.0's pins. Both layouts on
       release 2.0's pins gave +0.234 and +0.217 ns, and the +0.986 ns of
       r90 came on other pins with its cause unanalysed.
     - serious
     - A trial with the pin table went through the clock tree and to GDS
       before the full run, and its walker to ``sec_tab`` slack was compared
       with r88's and r90's. The gain did not rest on the pins: on release
       2.0's pins it stayed, so no region or padding was needed. The worst
       path of each endpoint group is compared with release 2.1's in the run
       record, with the cause of each change.
     - the trial's timing reports (run r92: walker to ``sec_tab`` +2.166 ns
       after the tree and +1.699 ns routed on the router's extraction,
       against +1.579 and +0.342 ns for r88 and +1.442 and +1.309 ns for
       r90), then sign-off with the goal (run r97)
   * - T3
     - The pin table alone repeats the scan input failure. The likeliest
       cause of "scan_in[0], scan_in[2]: no [[timing.port]] gives input_ns"
       is a chain that starts at an unclocked spare flop, so the port has no
       timed path before the idle false path, and the limits give ``scan_*``
       a budget in shift alone.
     - serious
     - The spare gates' enable is tied high, landed before the pin table.
       The cause was confirmed on the placed design of commit fd27ca6, built
       again: chains 0 and 2 start at ``spare_00_flop_0`` and
       ``spare_20_flop_0``, whose gates took their enable from a tie-low,
       and its early run failed the input delays of exactly ``scan_in[0]``
       and ``scan_in[2]``.
     - ``make scan-heads`` and the early sign-off run of the placed design
       with the pin table and the tie (run r93 for the cause; run r92:
       constrained 33 of 33, SDC 39 of 39, with chain 0 starting at
       ``spare_00_flop_0``)
   * - T4
     - The capture behaviour of the spare flops changes. With the gate open
       the spare flops load their tied-low input in capture, where the
       specification says the gate is closed.
     - minor
     - The specification states that the spare flops load 0 in capture.
     - the scan shift simulation and the capture check (``make
       scan-capture``: 1 shifted into every spare flop, one capture edge, all
       136 read 0; a copy of the netlist with one gate's enable tied low
       again fails on that module's two flops alone)
   * - U1
     - A patch of release 3.1 in ``eco/`` stops release 2.0 from building: the
       Makefile reversed every ``eco/*.patch`` into release 2.0's copy, the
       new patch is not in ``rtl/``, so its reverse fails and releases 2.0
       and 2.1 fail in ``make signoff``.
     - serious
     - Release 3.1's patches stand in ``eco/v31/`` and are applied forward to
       a copy in ``build/v31/src`` (``make v31-src``); release 2.0's reversed
       copy names release 2.1's two patches alone. Release 4.0's fold
       replaced the forward copy (V1).
     - ``make signoff`` building all four releases (runs r104 to r107), and
       continuous integration building both copies
   * - U2
     - Two inherited mutants cannot fail on release 3.1:
       ``nonrev_enable_command`` equals release 3.1 in every reachable
       state, and ``nonrev_id_version`` edits the line that the 3.1 patch
       edits, so its build fails and counts as no catch.
     - minor
     - Release 3.1's configuration plants its own four mutants (reason 0
       where 3 is due, a command on re-enable, a command on a disable from
       the working path, version 2) and the twelve mutants of release 2.1 that
       still apply and differ; the two are left out with the reason.
     - the faults check of release 3.1's release run (run r108: 17 of 17
       caught)
   * - U3
     - Rerouting a changed net whole can change held masks and neighbours: a
       tapped net whose route reaches Via4 or Metal5 would change a held
       mask, and a detailed route of the whole design moves neighbours and
       the clock trunks.
     - serious
     - The metal stage prunes only the stubs of the pins that leave a net,
       holds every other net as special wiring in a scratch design, routes
       each gained pin as a branch onto its net's held kept wire, and
       splices the wiring into release 3.0's DEF; no detailed route of the
       whole design runs. A tie of the used cells whose strap runs on over
       the pins that leave it is routed again whole on Metal2 and Metal3
       (one net, ``spare_65_low_1``).
     - the frozen check with the four held layers and 24 nets rerouted, the
       stage's net-by-net comparison with release 3.0's DEF, and the
       layer-by-layer GDS comparison (``make v31-masks``), run r107
   * - U4
     - The spare check fails on any used spare: release 3.0's check holds
       every spare input on a tie and every output open.
     - minor
     - The check reads the used cells from the change file; a used cell
       takes a tie or a signal on every input and drives a load, and every
       other spare cell is held to release 3.0's rules.
     - the spare check on release 3.1 (run r107) and its fails case with an
       unused input lifted off its tie (``make spare-check-used-fails``)
   * - U5
     - A tapped net can pass its fanout or slew limit, for nets such as the
       ``update_op`` decode or ``old_word[37]``.
     - minor
     - ``make v31-estimate`` gives each touched net's fanout, load and slew
       before and after the change, against the sign-off limits, before the
       first run, and fails on a net over a limit; no net reached one (the
       largest: ``u_prot.cfg_held_data[36]``, fanout 4 to 6, 0.086 pF and
       0.547 ns against 0.3 pF and 2.507 ns), so none is tapped behind a
       spare buffer.
     - sign-off's electrical check on release 3.1 (run r107), and
       ``make v31-estimate-fails`` (a ninth load on ``_03782_`` refused)
   * - V1
     - Folding release 3.1 into ``rtl/`` and ``tb/`` breaks the sign-off of
       releases 2.1, 3.0 and 3.1: release 2.1's netlist (version 2) meets a
       bench that expects version 3, release 3.0's fault
       ``nonrev_id_version`` finds ``8'd3`` where it replaces ``8'd2``, and
       release 3.1's forward copy stops on patches that already apply.
     - serious
     - Releases 2.1 and 3.0 share a copy with release 3.1's patches reversed
       (``make v30-src``), release 2.0 takes it with release 2.1's two
       patches also reversed, and releases 3.1 and 4.0 read the checkout.
       Each configuration points its design description and macro models at
       its release's sources, and the mutants of release 2.1 are planted in
       the copy after the reversal (``make v30-src FAULT=...``).
     - run r109: the routed DEFs of releases 2.0, 2.1, 3.0 and 3.1 rebuilt
       from the folded tree are byte for byte those of r104 to r107, and the
       mutants' patches apply to the copy; run r116, the make signoff of a
       clean clone: the same DEFs again, and the faults of releases 2.1 and
       3.0 planted in the copy each caught (15 of 15 in each)
   * - V2
     - The locked open row ``*`` matches every configuration, so a miss of
       releases 2.0 to 3.1 would end as SIGNOFF OPEN with exit 0 and
       ``make signoff`` would go on.
     - serious
     - ``tb/pending`` narrows the row to items of ``congo_fpe_140``; the
       earlier releases have no row, and ``make signoff`` requires SIGNOFF
       PASS of each.
     - the lock check (continuous integration); run r116, in which all five
       releases ended in SIGNOFF PASS with the narrowed list
   * - V3
     - The read budget leaves out clock OCV: setup reads the capturing
       flop's latency early, so a 0.76 ns lead is worth about 0.57 ns, and
       after a 512x32 read about 0.10 ns is left at 7.142 ns.
     - moderate
     - The lead window is derived in the specification with launch late and
       capture early on the unshared branches, from r106's read and input
       paths: required 0.65 ns, planned 0.75 ns, at most 0.95 ns at the slow
       corner, set in the flow's settings of the grade.
     - the SRAM clock report of release 4.0 against the window, and sign-off's
       slack on the read groups (runs r112, r113 and r116)
   * - V4
     - No spare fits a critical endpoint at 140 MHz: every group keeps
       +0.61 ns or less against 0.70 ns for a buffer and 1.27 ns for an
       OAI21 at 250 um.
     - moderate
     - The specification gives, for each endpoint group, the share of
       endpoints whose slack exceeds the nearest module's delay, and the
       integration notes name the groups where a fix needs base layers.
     - the spare-delay report of release 4.0's routed layout (runs r112 and
       r116; the specification's table is r116's)
   * - V5
     - Power and MBIST could be measured at 115 MHz, since the bench's clock
       is 8.695 ns unless a period is given and the four-state bench states
       8.695 ns.
     - moderate
     - The grade's design description gives ``clk`` 7.142 ns, so every bench
       run of sign-off, the power workload and MBIST included, runs at
       140 MHz, and the MBIST fault run takes the grade's period. The
       four-state bench is part of the locked testbench and keeps its own
       8.695 ns, which is listed as open.
     - the power check's window and the bench's MBIST run on the final
       netlist at 7.142 ns (runs r112 and r116); the four-state run stays open in
       ``tb/pending``
