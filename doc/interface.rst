Congo-FPE interface
===================

This document specifies what is seen at the ports and in the configuration
registers of ``congo_fpe``. It is written so that a testbench and a reference
model can be built from it alone. Bit numbers count from 0 at the least
significant bit. Every field that is not named is reserved, is written as 0
and reads as 0.

Entities
--------

The engine keeps four kinds of entity. Each has a fixed index range and lives
in one table.

============  =========  ==========================================
entity        indices    table
============  =========  ==========================================
section       0 to 63    section table, one word per section
LSP           0 to 1023  LSP tables, even indices in the first
PW            0 to 1023  PW tables, even indices in the first
group         0 to 255   protection table
CC session    0 to 2047  lane banks, for ``CC_LANES`` = 4
============  =========  ==========================================

A CC session ``s`` is held in lane ``s mod CC_LANES`` at bank word
``s div CC_LANES``. Sessions exist from 0 to ``CC_LANES * 512 - 1``. The block
is built with four lanes, so it has 2,048 sessions, one for each of the 1,024
LSPs and 1,024 PWs.

Every entity has an own defect. An LSP or PW also has a server defect, which
its parent passes to it, and an effective defect, which is the OR of the two.

- A section's own defect is the last applied level of its ``sec_fault`` bit.
- An LSP's or PW's own defect is loss of continuity on the CC session that
  monitors it.
- A tunnel LSP takes its server defect from the section whose tunnel range
  holds it. An inner LSP takes it from the tunnel whose inner range holds it.
  A PW takes it from the LSP (tunnel or inner) whose PW range holds it.
- An LSP passes its effective defect to its children, unless it is a member of
  an enabled protection group. A member passes its group's client defect
  instead, which is the effective defect of the path that the group selects.
- A section passes its own defect to its tunnels.
- A member of a disabled group passes its own effective defect, as any other
  LSP does.

Ports
-----

Every port is synchronous to ``clk`` except the JTAG ports, which belong to
``jtag_tck``, and the two resets. Every input is registered at the block edge,
and every output comes straight from a register.

=================  ===  =====  ========================================
port               dir  width  use
=================  ===  =====  ========================================
``clk``            in   1      core clock, 115 MHz
``rst_n``          in   1      core reset, asserted low, asynchronous
``cc_rx_valid``    in   1      CC receive event offered
``cc_rx_ready``    out  1      CC receive event accepted
``cc_rx_data``     in   64     CC receive event
``sec_fault``      in   64     link-fault level of each section
``cfg_in_valid``   in   1      configuration beat offered
``cfg_in_ready``   out  1      configuration beat accepted
``cfg_in_data``    in   64     configuration beat
``cfg_in_sop``     in   1      first beat of a request packet
``cfg_in_eop``     in   1      last beat of a request packet
``cfg_out_valid``  out  1      response beat offered
``cfg_out_ready``  in   1      response beat accepted
``cfg_out_data``   out  64     response beat
``cfg_out_sop``    out  1      first beat of a response packet
``cfg_out_eop``    out  1      last beat of a response packet
``act_valid``      out  1      action word offered
``act_ready``      in   1      action word accepted
``act_data``       out  32     action word
``acf_valid``      out  1      AC-fault word offered
``acf_ready``      in   1      AC-fault word accepted
``acf_data``       out  32     AC-fault word
``prot_valid``     out  1      protection command offered
``prot_ready``     in   1      protection command accepted
``prot_data``      out  32     protection command
``jtag_tck``       in   1      test clock, 25 MHz
``jtag_tms``       in   1      test mode select
``jtag_tdi``       in   1      test data in
``jtag_tdo``       out  1      test data out, changes on the falling edge
``jtag_trst_n``    in   1      TAP reset, asserted low, asynchronous
``test_mode``      in   1      0 in function and MBIST, 1 in scan
``scan_en``        in   1      scan shift enable
``scan_in``        in   8      scan chain inputs
``scan_out``       out  8      scan chain outputs, 0 in the RTL
=================  ===  =====  ========================================

A word moves on a valid/ready port at each rising edge of ``clk`` at which
both are high. Once valid is high, the sender holds the word and valid until
the transfer. Ready may change at any edge and does not wait for valid.

``jtag_tdo`` is driven in the Shift-IR and Shift-DR states and is 0 in the
others.

Resets and the memory clear
---------------------------

``rst_n`` resets the ``clk`` domain. It is released through a two-stage
synchronizer. After every release the MBIST engine writes 0 to every word of
every table, which takes 512 cycles. Functional access is released one cycle
after that clear ends, about 520 cycles after ``rst_n`` rises. Until then
every ready output and every valid output is low. In the first cycle after the
release every input port accepts a transfer.

After the clear every table holds zeros. So every section, LSP and PW has no
range and no defect, every session is disabled and every group is disabled.
The configuration registers take the reset values given below.

``jtag_trst_n`` resets the TAP alone. The TAP goes to Test-Logic-Reset, the
instruction becomes IDCODE and the MBIST request bit becomes 0.
Test-Logic-Reset reached through TMS does the same, so it also aborts a run.
If an MBIST run is in progress, the falling request aborts it (see MBIST and
TAP). Otherwise the core is not affected. A TAP access can start in the first
``jtag_tck`` cycle after ``jtag_trst_n`` rises. ``jtag_tck`` may be stopped
low between accesses, as IEEE 1149.1 allows, and both resets take effect while
it is stopped.

A core reset alone does not touch the TAP. An MBIST request that is held high
across a core reset does not start a run and is not acknowledged.

Configuration packets
---------------------

Configuration requests arrive on ``cfg_in_*`` as packets of 64-bit beats. A
read request is one beat, with ``cfg_in_sop`` and ``cfg_in_eop`` both high. A
write request is two beats, the header and then the data word.

Request header

=======  ===========  ==========================================
bits     field        values
=======  ===========  ==========================================
63:60    opcode       1 write, 2 read
59:56    table        see the table list below
55:48    tag          returned in the response
11:0     index        entry within the table
=======  ===========  ==========================================

Tables

=====  ===========================  ===========  =================
table  content                      index range  word
=====  ===========================  ===========  =================
0      control registers            0 to 5       64 bits
1      CC sessions                  0 to 2047    session word
2      sections                     0 to 63      section word
3      LSPs                         0 to 1023    LSP word
4      PWs                          0 to 1023    PW word
5      protection groups            0 to 255     group word
=====  ===========================  ===========  =================

Every request gets exactly one response packet of two beats on
``cfg_out_*``, in request order. The engine takes the next request only after
it has queued the response to the previous one.

Response header (first beat, ``cfg_out_sop`` high)

=======  ===========  ==========================================
bits     field        values
=======  ===========  ==========================================
63:60    opcode       9 write done, 10 read data
59:56    table        as requested
55:48    tag          as requested
47:40    status       see below
11:0     index        as requested
=======  ===========  ==========================================

The second beat (``cfg_out_eop`` high) holds the word read, or 0 for a write
and for every request with a status other than 0.

======  ==================================================================
status  meaning
======  ==================================================================
0       done
1       index out of range for the table, or a session above the lanes
2       a range runs past the end of its table
3       a range field that the entry's kind does not have is not zero
4       malformed packet: unknown opcode or table, wrong number of beats
5       write to a read-only register
======  ==================================================================

A packet with status 4 is answered once, when its last beat (``eop``) has been
taken. Status 4 comes before every other status. The response of such a packet carries opcode 9 when the request opcode was 1 and 10
otherwise. A beat that arrives outside a packet (no ``sop`` while idle) is
dropped without a response. A beat with ``sop`` inside an unfinished packet
ends that packet with status 4 and starts a new one. A rejected write changes nothing.

A write changes only the configuration fields of an entry. The state fields
are kept by the unit that owns the table, and write data in those bit
positions is ignored. A read returns the whole word, configuration and state.

CC session word (table 1)
~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ===========  ======  ==============================================
bits     field        kind    meaning
=======  ===========  ======  ==============================================
15:0     mep_id       config  MEP ID expected in receive events
23:16    interval     config  receive interval, in aging ticks (1 to 255)
24       enable       config  session is monitored
25       level        config  monitored entity: 0 LSP, 1 PW
35:26    entity       config  index of the monitored LSP or PW
49:40    countdown    state   aging ticks left before loss of continuity
56       loc          state   loss of continuity
57       rdi          state   RDI bit of the last matching receive event
58       mismatch     state   the last receive event had another MEP ID
=======  ===========  ======  ==============================================

A write that changes ``enable``, ``level`` or ``entity`` restarts the
session. If the session was enabled and in loss of continuity, a clear (own
defect 0) is first applied to the entity it monitored. The session then
starts with ``loc`` 0, ``rdi`` 0, ``mismatch`` 0 and ``countdown`` equal to
three times ``interval``. A write that changes only ``mep_id`` or
``interval`` keeps the state. An interval of 0 acts as 1.

Section word (table 2)
~~~~~~~~~~~~~~~~~~~~~~

=======  =============  ======  ==========================================
bits     field          kind    meaning
=======  =============  ======  ==========================================
9:0      tunnel_first   config  first LSP of the tunnel range
20:10    tunnel_count   config  number of tunnels, 0 to 1024
56       own            state   applied ``sec_fault`` level
=======  =============  ======  ==========================================

LSP word (table 3)
~~~~~~~~~~~~~~~~~~

=======  =============  ======  ==========================================
bits     field          kind    meaning
=======  =============  ======  ==========================================
9:0      pw_first       config  first PW of the PW range
20:10    pw_count       config  number of PWs, 0 to 1024
30:21    inner_first    config  first LSP of the inner range
41:31    inner_count    config  number of inner LSPs, 0 to 1024
42       kind           config  0 tunnel, 1 inner LSP
43       member         config  member of a protection group
51:44    group          config  group index
52       role           config  0 working path, 1 protection path
56       own            state   own defect (loss of continuity)
57       server         state   server defect
58       reported       state   AIS or LDI has been sent and not cleared
59       passed         state   defect last passed to the children
=======  =============  ======  ==========================================

An inner LSP (``kind`` 1) must have ``inner_count`` 0, or the write is
rejected with status 3. Its ``inner_first`` is ignored. When a write breaks
more than one rule, the status is 1 before 3, and 3 before 2.

A pass that starts at an LSP takes its ``kind`` field to tell a tunnel from an
inner LSP. Within a pass an LSP is read by the depth at which it is met: an
LSP in a section's tunnel range is a tunnel, and an LSP in an inner range is
an inner LSP whose inner range is not visited, whatever its ``kind``. The
``passed`` bit is defined only for members of a group.

PW word (table 4)
~~~~~~~~~~~~~~~~~

=======  =============  ======  ==========================================
bits     field          kind    meaning
=======  =============  ======  ==========================================
15:0     ac_id          config  attachment circuit, returned in AC faults
56       own            state   own defect (loss of continuity)
57       server         state   server defect
58       reported       state   AIS or LDI has been sent and not cleared
=======  =============  ======  ==========================================

Group word (table 5)
~~~~~~~~~~~~~~~~~~~~

The group word is 48 bits wide. Bits 63:48 read as 0.

=======  =============  ======  ==========================================
bits     field          kind    meaning
=======  =============  ======  ==========================================
9:0      working        config  LSP index of the working path
19:10    protection     config  LSP index of the protection path
27:20    hold_off       config  hold-off time, in protection ticks
35:28    wtr            config  wait-to-restore time, in protection ticks,
                                255 for a non-revertive group
36       enable         config  group is active
37       selected       state   0 working path, 1 protection path
39:38    phase          state   0 idle, 1 hold-off, 2 wait-to-restore
47:40    timer          state   protection ticks left in the phase
=======  =============  ======  ==========================================

A write that changes ``enable`` resets the state to working path, idle phase.
Every write to a group marks it for evaluation (see Protection).

Control registers (table 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  ===========  ======  ============  ====================================
index  name         access  reset         content
=====  ===========  ======  ============  ====================================
0      id           RO      see content   15:8 version (3 in release 3.1),
                                          7:0 ``CC_LANES``, 31:16 0xCF9E
1      cc_div       RW      115000        23:0 cycles between aging ticks
2      prot_div     RW      115000        23:0 cycles between protection
                                          ticks
3      ais_div      RW      115000000     31:0 cycles between AIS refresh
                                          ticks
4      counters     RO      0             15:0 receive events dropped,
                                          31:16 MEP ID mismatches,
                                          39:32 aging overruns,
                                          47:40 protection overruns,
                                          55:48 refresh overruns
5      status       W1C     0             0 a pass reached the visit limit
=====  ===========  ======  ============  ====================================

A divider counts ``clk`` cycles and gives a one-cycle tick when the count is
reached, so a value of N gives a tick every N cycles. A divider value of 0
acts as 1, and a write to a divider restarts its count. Counters saturate at
their maximum. Each lane counts its own aging overruns into ``counters``
39:32, so a late tick adds one for every lane still sweeping. Writing a 1 to
a status bit clears it.

Each divider has a minimum at which its sweep always ends before the next
tick. An aging sweep takes 1,024 bank cycles, and a lane gives receive events
at most seven of every eight bank cycles, so the aging minimum is 8,192
cycles under full receive load and 1,024 with none. The sweep takes its
reserved slot as it starts, so under full receive load its last word is read
16 cycles before the next tick of an 8,192-cycle divider. The protection sweep
takes 512 cycles. A tick that arrives while the sweep before it still runs is
held once, starts the next sweep when the current one ends, and counts as an
overrun. A further tick during that time is lost and also counted.

A configuration access to a session also takes a bank slot. At a divider of
1,024 cycles the sweep has no slot to spare, so a single access delays the
sweep past the next tick. Every later tick then arrives during a sweep and
counts as an overrun. The 1,024-cycle minimum therefore holds only while the
lanes get neither receive events nor configuration accesses, and a divider of
8,192 cycles holds under any load. The bench run ``sessions`` writes all 2,048
sessions with the divider at 8,192 cycles, and in r76 it counts no overrun.

CC receive events
-----------------

=======  ===========  ==============================================
bits     field        meaning
=======  ===========  ==============================================
11:0     session      session number
31:16    mep_id       MEP ID of the sender
32       rdi          remote defect indication from the far end
=======  ===========  ==============================================

For an enabled session with a matching MEP ID the countdown is reloaded to
three times the interval, ``rdi`` is stored and ``mismatch`` is cleared. If
``loc`` was 1 it becomes 0 and an own-defect clear is applied to the monitored
entity. A receive event with another MEP ID sets ``mismatch``, is counted in
``counters`` 31:16 and leaves the countdown alone. A receive event for a
disabled session is ignored.

On each aging tick each lane sweeps its 512 words once. For every enabled
session with ``loc`` 0 the countdown is decreased. When it reaches 0, ``loc``
becomes 1 and an own-defect set is applied to the monitored entity.

A receive event for a session at or above ``CC_LANES * 512`` is accepted and
dropped, and counted in ``counters`` 15:0. In the bench run ``sessions`` of
r76 all 2,048 sessions are enabled at an interval of 1. Each loses continuity
at the third sweep of its word after its start and sends one LDI, and one
AC-fault raise for a PW, 13 to 56 cycles after that sweep. The receive events
for sessions 2,048 and 4,095 are dropped and ``counters`` 15:0 reads 2, while
those for sessions 1,536 and 2,047 reload their countdowns.

Section status
--------------

``sec_fault`` is sampled at every edge. When a bit differs from the level
last applied for that section, one section event is queued with the new
level. Sections that change together are queued one per cycle in index order,
starting after the section last served, and from section 0 after a reset. A
level that toggles back before it is served queues nothing.

Events and passes
-----------------

Own-defect changes from the lanes, section events, group events and
configuration accesses to the section, LSP and PW tables enter one event
queue of 512 words and are applied one at a time, in queue order. Events that
arrive in the same cycle enter in a free order.

Applying an event for an entity updates that entity and then visits its
subtree depth first. This is a pass. At each LSP or PW visited, the server
defect is set from the parent, the effective defect is formed, and the
``reported`` bit is compared with it:

- ``reported`` 0 and effective defect 1: an action word is sent, AIS when the
  server defect is 1 and LDI otherwise, and ``reported`` becomes 1.
- ``reported`` 1 and effective defect 0: a CLEAR word is sent and
  ``reported`` becomes 0.
- At a PW, the same change also sends an AC-fault word, raise or clear.

A member LSP passes its group's client defect, and its ``passed`` bit keeps
the value last passed. When a pass reaches a member whose client defect is
unchanged, the member's subtree is not visited, except in a pass that follows
a configuration write. Every other LSP passes its effective defect and its
subtree is always visited.

At every member LSP visited the signal-fail bit of its group for its role is
set to its effective defect, and the group is marked for evaluation.

A pass ends after 2,049 visits. A longer tree (overlapping or cyclic ranges)
sets ``status`` bit 0, and the defects of the entries left out or visited
twice are undefined.

Words of one pass leave in a free order. Every word of a pass leaves before
any word of a later pass on the same port. At most one action word and one
AC-fault word leave for an entity in one pass.

Configuration accesses to the section, LSP and PW tables travel through the
event queue, so they are applied in order with the defect events.

- A write to a section is followed by a pass from that section. When the
  write changes the tunnel range, every tunnel that leaves the range first
  gets a pass in which its server defect is 0, as for an LSP below.
- A write to an LSP that changes ``pw_first``, ``pw_count``, ``inner_first``,
  ``inner_count``, ``member``, ``group`` or ``role`` first clears the server
  defect of every child that leaves a range, with a pass from each such child
  in which the server defect is 0. The new word is then written, and a pass
  follows from that LSP with its stored server defect. When the group
  fields change, the old group's signal-fail bit for the old role is cleared
  and the old group is marked for evaluation.
- A write to a PW changes only ``ac_id``.
- A read returns the word as it stands after every earlier event.

Configuration accesses to the lane banks and the protection table go to the
unit that owns the table, and are applied in order with that unit's own
updates to the same word. Both a configuration write and an owner's update to
one word always take effect, in either order.

Action, AC-fault and protection words
-------------------------------------

Action word (``act_data``)

=======  ========  ===============================================
bits     field     values
=======  ========  ===============================================
31:28    code      1 AIS, 2 LDI, 3 CLEAR, 4 AIS refresh
27:26    level     1 LSP, 2 PW
25:16    index     LSP or PW index
15       own       own defect of the entity
14       server    server defect of the entity
=======  ========  ===============================================

AC-fault word (``acf_data``)

=======  ========  ===============================================
bits     field     values
=======  ========  ===============================================
31:28    code      5 raise, 6 clear
27:26    level     2
25:16    index     PW index
15:0     ac_id     the PW's ``ac_id``
=======  ========  ===============================================

The action and AC-fault words share one queue macro but have separate
regions of 256 words each, with their own pointers. A stalled ``acf_ready``
never stops action words, and a stalled ``act_ready`` never stops AC-fault
words, until the region of the stalled port is full. Passes then wait.

Protection command (``prot_data``)

=======  ========  ===============================================
bits     field     values
=======  ========  ===============================================
31:28    code      7
27:26    reason    0 signal fail, 1 wait-to-restore expired,
                   2 protection path failed, 3 group disabled
                   (release 3.1)
24       selected  0 working path, 1 protection path
17:8     lsp       LSP index of the path now selected
7:0      group     group index
=======  ========  ===============================================

AIS refresh
-----------

On each refresh tick the engine scans the LSP and PW tables once, in the
cycles in which no pass runs, and sends an AIS refresh word (code 4) for every
entry whose ``reported`` bit is 1. An event that arrives during the scan is
started within two cycles, and the scan then resumes where it stopped. A
refresh tick during a scan is held once and counted in ``counters`` 55:48.
Refresh words may leave between the words of a pass.

Protection
----------

Each enabled group holds a signal-fail bit for each path, set by the passes
through its members, and selects one path. Groups are 1:1 linear protection.
A group whose ``wtr`` reads 255 is non-revertive, and any other ``wtr`` makes
it revertive with a wait-to-restore time of ``wtr`` ticks.

A group is evaluated when a pass or a configuration write marks it, and on
each protection tick of the timer sweep. Every evaluation reads the group word
and the signal-fail bits as they stand in its cycle and applies the table
below. Only a tick takes the rows that name a tick, and only a tick decreases
``timer``. Every other row depends on the state, the signal-fail bits and the
``wtr`` that the evaluation reads, and never on whether a write, a pass or a
tick started the evaluation. An evaluation writes back only the state fields
(bits 47:37), so a configuration write is never lost.

=====================  ============================================  ===============
state                  condition                                     next
=====================  ============================================  ===============
working, idle          working fails, protection good, hold-off 0    switch, reason 0
working, idle          working fails, protection good, hold-off > 0  hold-off
working, hold-off      tick with timer 1 and the condition holding   switch, reason 0
working, hold-off      the condition no longer holds                 idle
protection, idle       protection fails, working good                revert, reason 2
protection, idle       both good, ``wtr`` 0                          revert, reason 1
protection, idle       both good, ``wtr`` 1 to 254                   WTR
protection, idle       both good, ``wtr`` 255                        stay, idle
protection, WTR        working fails                                 idle
protection, WTR        protection fails, working good                revert, reason 2
protection, WTR        both good, ``wtr`` 255                        idle
protection, WTR        tick with timer 1, both good, ``wtr`` < 255   revert, reason 1
=====================  ============================================  ===============

The rows of a state are taken in the order of the table, and the first that
matches applies. A state and condition that no row names keeps the phase, and
a tick then decreases ``timer`` in hold-off and wait-to-restore. Hold-off and
wait-to-restore load ``timer`` with their time, and ``timer`` has no meaning in
the idle phase. A switch or a revert sends a protection command with the
reason given in the table, changes ``selected`` and sets the phase to idle, so
hold-off is only reached on the working path and WTR only on the protection
path. A group that stays on the protection path sends no command.

A group reaches WTR only while it is revertive. When ``wtr`` is then written to
255, the first evaluation that reads the written word applies the failure rows
of WTR first and otherwise leaves the group idle on the protection path. That
is the write's own evaluation, or a tick that reads the word before it. A tick
that reads the group before the write's slot still sees the old ``wtr``. A non-revertive group on the protection path whose ``wtr`` is
written below 255 while both paths are good enters WTR at its next evaluation,
or reverts at once for 0. A write of ``wtr`` 0 is the way to bring a
non-revertive group back to the working path while both paths are good.

A write that changes ``enable`` comes before every row. It puts the group on
the working path in the idle phase, whichever path was selected. It also
queues a group event whatever the client defect, so that the working member's
subtree takes what the member now passes: its own effective defect after a
disable, and the client defect after an enable. A disabled group is not
evaluated and has no client defect, and re-enabling it sends no command. The
signal-fail bits of a disabled group keep following the passes.

In release 3.1 a write that clears ``enable`` while the group is on the
protection path (idle or WTR) sends a protection command with ``selected`` 0,
reason 3 and the working member of the written word, so the selector outside
follows the group back; a write that also changes the members names the new
working member. A write that clears ``enable`` on the working path sends
nothing. Writes are granted, like every evaluation, only with room in the
command queue, so the command is never lost. In releases 2.0 to 3.0 that
write sends no command, and software that disables a group on the protection
path must set the selector outside itself.

Whenever the client defect of a group (the signal-fail bit of the selected
path) or its selected path changes, a group event is queued. Its pass visits
the working member and its subtree with the new client defect. A group event
does not visit the protection member, so children under it take a changed
client defect only in a later pass that reaches it. If both paths
fail, the group stays on its path and the client defect is 1. A configuration
write that leaves a group enabled does not change its client defect. The
evaluation that the write marks takes the new value, so a write that meets a
switch never shows the switched-away path's failure to the clients.

Groups marked for evaluation (by a pass or by a configuration write) are
served ahead of the protection timer sweep, and the walker never waits for
protection.

Releases 2.1 and 3.0 read version 2 in bits 15:8 of ``id``, and release 3.0
has release 2.1's function at every port and register. Release 3.1 reads
version 3 and differs from release 3.0 only in the command of a disable on the
protection path. Release 2.0 reads
version 1 and has no non-revertive groups. It treats a ``wtr`` of 255 as a
wait-to-restore time of 255 ticks, so a group written with 255 for one version
behaves differently on the other. Every other ``wtr`` means the same in both.

Requests that meet
------------------

=======================================  ========================================
case                                     outcome
=======================================  ========================================
receive event and aging sweep on one     both take effect: the sweep decrement
session, any order                       and the reload are applied in the order
                                         of their bank slots
configuration write and owner update on  both take effect, in the order of
one session or group                     their slots
configuration write and an evaluation    in the order of their slots: an
of one group (mark or tick)              evaluation reads ``wtr`` as the
                                         writes in earlier slots left it.
                                         After a write that changes
                                         ``enable`` the working member's
                                         subtree holds what the member
                                         passes, in either order
two configuration writes to one group    the order is free: one evaluation
and its marked evaluation                may take the last word alone, or
                                         each write its own evaluation
configuration write of a group and a     the order is free: the read can give
read of it that follows at once          the state before or after the write's
                                         own evaluation
configuration write and a pass           the write is an event, in queue order
two section events in one cycle          queued one per cycle, index order
                                         from the round-robin pointer
action region full, AC-fault region not  AC-fault words keep leaving
event queue full                         lanes and sections wait, no event is
                                         lost
=======================================  ========================================

MBIST and TAP
-------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0b0101.

===========  ======  ===========================================
instruction  code    data register
===========  ======  ===========================================
IDCODE       0b0001  32 bits, 0x1CF9E001
MBIST_CTRL   0b1000  1 bit, the MBIST request level, which Capture-DR loads
MBIST_STAT   0b1001  16 bits, the MBIST status
BYPASS       0b1111  1 bit
other        any     BYPASS
===========  ======  ===========================================

The MBIST request crosses to ``clk`` as a four-phase handshake. A rising
request starts a run. The acknowledge (status bit 14) rises when the run's
march begins, after done has been cleared, and falls when the falling request
reaches ``clk``. A falling request during a run aborts it. A request that
falls after the march has ended, during the final clear, does not abort the
run, and the run completes with its result. If the request rises again before
that result reaches the TAP, done reports only the next run. The request must
be lowered and the acknowledge seen low before the next run.

A run acts on the functional logic as ``rst_n`` does: ports, queues, timers
and the packet parser are reset, a packet in progress is cut and the
configuration is lost. The run applies March C- to all 12 macros at once,
then writes 0 to every word, and then releases functional access as after a
reset. An abort goes straight to the clear.

MBIST status (captured in Capture-DR of MBIST_STAT)

=====  ============================================================
bits   content
=====  ============================================================
0      done: the last run completed
1      fail: some macro failed in the last run
13:2   fail per macro: cc_bank 0 to 3, sec_tab, lsp_tab 0 and 1,
       pw_tab 0 and 1, prot_tab, evq_ram, actq_ram
14     acknowledge, synchronized to ``jtag_tck``
15     0
=====  ============================================================

The fail flags hold one bit for each lane bank and then the eight other
macros, so with another ``CC_LANES`` the acknowledge sits at bit
``CC_LANES + 10`` and the register is ``CC_LANES + 12`` bits long.

Bits 13:0 are read from a copy in the ``jtag_tck`` domain. From the
acknowledge of a run until the run completes they read 0. Then done reads 1
with that run's own fail flags until the acknowledge of the next run, also
after the request falls. This holds when ``jtag_tck`` is stopped through a
run: the first read after it shows the acknowledge, done and the run's flags.
The acknowledge and done reach the TAP through two-flop synchronizers clocked
by ``jtag_tck``. What done reads after other events:

========================================  ====================================
event                                     done and the fail flags
========================================  ====================================
abort by a falling request or core reset  0 if the run's acknowledge has
                                          reached the TAP, else as before
abort by ``jtag_trst_n``                  0
core reset between runs                   as before
``jtag_trst_n`` between runs              1 with the last run's flags if that
                                          run completed and no core reset
                                          followed it, else 0
========================================  ====================================

A run on good macros reads 0x4001 while the request is still high (done and the
acknowledge). A fault in one macro sets the fail bit and that macro's flag
alone, so a stuck bit in ``cc_bank`` 3 reads 0x4023 and one in ``prot_tab``
reads 0x4803. The bench run ``mbist_flags`` checks the good run and a stuck
cell of ``prot_tab``, and ``make mbist-faults`` checks a stuck bit in each of
the 12 macros in turn. Both passed in r76.

Figures
-------

``walk_cycles`` is counted from the clock edge that samples a ``sec_fault``
change to the transfer of the last action or AC-fault word of that section's
pass and of the group events it causes, with every ready high and an aging
sweep running in every lane. It is measured on the largest tree: one section
over 512 tunnels in 256 groups (each working member just before its protection
member), with 512 inner LSPs
and 1,024 PWs below the working members, and all 2,048 sessions enabled on
LSPs and PWs of that tree. The limit is 4,200 cycles.

``ais_cycles`` is counted from the clock edge that samples a ``sec_fault``
change to the edge at which ``act_valid`` first carries AIS for that
section's first tunnel, with no event queued or being applied, while the
aging sweeps and an AIS refresh scan run. The limit is 14 cycles.
