Congo-FPE specification
=======================

Congo-FPE (``congo_fpe``) tracks continuity for the 64 sections, 1,024 LSPs and
1,024 pseudowires of the switch and propagates their defects down the label
stack, from section to tunnel LSP, inner LSP and PW, as MPLS-TP OAM defines it.
It is one flat digital block in IHP SG13G2 with 12 SRAM macros and about 28,600
standard cells, clocked at 115 MHz (see `Sizing by CC_LANES`_). It is placed,
routed and signed off as one level.

Everything seen at the ports and in the registers, including the word formats,
is specified in *Congo-FPE interface*, which is binding. The outline, macro and
pin placement, power grid and clock tree are given in *Congo-FPE floorplan and
power*.

Operation
---------

Continuity is monitored by CC sessions held in the lane banks. A receive event
on ``cc_rx_*`` reloads the countdown of its session, and on each aging tick
each lane sweeps its bank and decrements the countdowns of the enabled
sessions. When a session runs out or recovers, its lane queues an own-defect
event for the LSP or PW that the session monitors. A change of a ``sec_fault``
level becomes a section event.

These events, group events from protection and configuration accesses to the
section, LSP and PW tables enter one event queue and are applied in order by
the walker. For each event the walker updates the entity and then visits its
subtree (a pass). At each LSP and PW that it visits it forms the effective
defect and sends AIS, LDI or CLEAR on ``act_*`` and, for a PW, a raise or clear
on ``acf_*``. At a member of a protection group it reports the member's signal
fail to protection, which runs the group state machines and queues a group
event when a group's client defect, selected path or ``enable`` changes.
Between passes the walker scans the tables on each refresh tick and repeats AIS
for the entries still in AIS.

Units
-----

===============  ================  ===========================  ===========================================
unit             module            macros                       function
===============  ================  ===========================  ===========================================
CC receive       ``cc_rx``         none                         skid buffer on ``cc_rx_*``, dispatch to a
                                                                lane
CC lane          ``cc_lane``       ``cc_bank`` (512x64)         session update, aging sweep, own-defect
                                                                events, session configuration
section monitor  ``sec_mon``       none                         ``sec_fault`` register, one event per
                                                                changed section
sequencer        ``seq``           ``evq_ram`` (two-port        event queue and in-order issue to the
                                   512x32)                      walker
walker           ``walker``        ``sec_tab`` (64x64),         passes and the AIS refresh scan
                                   ``lsp_tab`` 0 and 1,
                                   ``pw_tab`` 0 and 1 (512x64)
protection       ``prot``          ``prot_tab`` (256x48)        groups, hold-off and wait-to-restore,
                                                                ``prot_*``, group events
actions          ``act``           ``actq_ram`` (two-port       action and AC-fault queues, ``act_*`` and
                                   512x32)                      ``acf_*``
configuration    ``cfg``           none                         packet parser and responses, control
                                                                registers, ticks and counters
MBIST            ``mbist``,        none                         March C- and clear on all macros  
                 ``mbist_collar``
TAP              ``tap``           none                         IEEE 1149.1 TAP with MBIST control
reset control    ``rst_ctrl``      none                         core and functional resets
===============  ================  ===========================  ===========================================

There is one ``cc_lane`` for each lane, ``CC_LANES`` in all (4 by default).
Units are instantiated in ``congo_fpe`` as ``u_<unit>``, and the lanes as
``u_lane0`` upward. SRAMs, clock gates and synchronizers are used only through
their wrappers (``sram_sp_512x64``, ``sram_sp_64x64``, ``sram_sp_256x48``,
``sram_2p_512x32``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``).

Clocks, resets and modes
------------------------

============  ==============  ==========  ============================================
clock         port            period      use
============  ==============  ==========  ============================================
``clk``       ``clk``         8.695 ns    function and MBIST, scan capture at speed,
                                          scan shift at 40 ns
``jtag_tck``  ``jtag_tck``    40 ns       TAP, asynchronous to ``clk``
============  ==============  ==========  ============================================

There is no divided or generated clock. The aging tick, the protection tick and
the refresh tick are one-cycle enables in the ``clk`` domain, made by dividers
in ``cfg`` whose counts are the control registers ``cc_div``, ``prot_div`` and
``ais_div``. The SRAM clock pins are clocked earlier than the logic by the
offset derived under `SRAM clock offset`_.

Clock gates are ``sg13g2_slgcp_1`` cells behind ``clock_gate``, one for each
register group that loads under a common enable, with ``scan_en`` on their
test enables, as `Clock gating`_ specifies.

===============  ==============================  ==========================================
reset            acts on                         release
===============  ==============================  ==========================================
``rst_n``        the ``clk`` domain but the      two-stage reset synchronizer, then the
                 MBIST fail flags                memory clear
MBIST request    the functional logic            after the run's clear
``jtag_trst_n``  the TAP alone                   asynchronous
===============  ==============================  ==========================================

``rst_ctrl`` makes two resets. ``core_rst_n`` is the synchronized ``rst_n`` and
resets ``mbist`` and ``rst_ctrl`` itself. ``func_rst_n`` resets the functional
units. It is asserted asynchronously with ``core_rst_n`` and held while
``mbist`` asserts its functional hold, which lasts through the clear after
reset and through each MBIST run, until one cycle after ``BIST_EN`` falls. What
each reset does at the ports is specified in *Congo-FPE interface*, section
"Resets and the memory clear".

When ``test_mode`` is 1, ``rst_n`` drives both resets directly and the
functional hold is ignored, so the tester controls reset and shifted data
cannot reset the domain.

=============  =========  ===============================================
mode           ``clk``    held by case analysis
=============  =========  ===============================================
``func``       8.695 ns   ``test_mode`` 0, ``scan_en`` 0
``shift``      40 ns      ``test_mode`` 1, ``scan_en`` 1
``capture``    8.695 ns   ``test_mode`` 1, ``scan_en`` 0
``mbist``      8.695 ns   ``test_mode`` 0, ``scan_en`` 0, MBIST running
=============  =========  ===============================================

The only clock-domain crossings are between the TAP and the core and at the two
reset inputs.

=====================  ==========================  ==========================================
signal                 direction                   scheme
=====================  ==========================  ==========================================
MBIST request          ``jtag_tck`` to ``clk``     level, two-flop synchronizer, four-phase
                                                   handshake
MBIST acknowledge      ``clk`` to ``jtag_tck``     level, two-flop synchronizer, rises at
                                                   least seven cycles after done falls
MBIST done             ``clk`` to ``jtag_tck``     level, two-flop synchronizer
MBIST fail flags       ``clk`` to ``jtag_tck``     change only as done rises, copied when
                                                   the synchronized done is first seen at 1
``rst_n``              input to ``clk``            asserted asynchronously, released through
                                                   ``reset_sync``
``jtag_trst_n``        input to ``jtag_tck``       asynchronous
=====================  ==========================  ==========================================

The edge detector on the synchronized request is loaded with the request level
when ``core_rst_n`` is released. A core reset alone therefore never starts a
run, and a falling request aborts only a run whose march has not ended.

The controller clears done when it accepts a run and raises the acknowledge
once the march begins, at least seven cycles later, so acknowledge and done
never change together and the bound of one core period on their wires keeps
their order at the TAP. The fail flags load only in the last cycle of a run
or clear, in which done is set, and a core reset leaves them, so they are
steady whenever the TAP copies them. The TAP clears its copy of status bits
13:0 when it sees a new acknowledge with done at 0. It loads the copy when it
sees done rise, or sees done at 1 together with a new acknowledge, which is
how a run is read whose acknowledge and done arrive in one ``jtag_tck`` cycle
after ``jtag_tck`` was stopped through it. The capture of MBIST_STAT takes the
acknowledge from ``ack_last``, which changes on the same edge as the copy, so
a read never pairs a new acknowledge with the previous result.

Clock gating
~~~~~~~~~~~~

A register group is a set of flops in one unit that load under a common
condition. Each group of 8 or more such flops is clocked through its own gate,
one ``clock_gate`` instance (``sg13g2_slgcp_1``) whose enable is the group's
load condition. A register that loads less often than its group keeps its own
condition as a recirculating mux under the gated clock. Where the exact
condition arrives late, the gate takes a wider one formed from registers, as
`Gating hazards`_ explains. Synthesis infers no gates, because the kit marks
the cell ``dont_use``, so every gate is instantiated in the RTL, and every unit
with gates has a ``scan_en`` input.

Registers that load in every cycle need no group gate. In each functional unit
they hang on one hold gate, whose enable is ``func_rst_n``, so that they stop
while the unit is held in reset. The hold gate and the group gates of a unit
sit side by side on the tree, each with its own subtree. A few registers stay on
the ungated clock.

The flop counts below are those of the gating report of the layout of record,
run r76 with four lanes, in which synthesis has removed the constant bits of a
few registers (the event words of ``seq`` keep 26 of their 32 bits). Up to run
r16 the RTL gated only the three groups of ``cfg`` marked r16. Release 1.0
(r61, three lanes) had 6,602 flops under 171 gates.

============  =======  ======  ===========  ==========  ========
unit          flops    gates   group gates  hold gate   ungated
                                            only
============  =======  ======  ===========  ==========  ========
``cfg``       645      8       532          113         0
``cc_rx``     154      5       144          10          0
``sec_mon``   200      2       135          65          0
``cc_lane``   4 x 524  4 x 12  4 x 513      4 x 11      0
``seq``       166      5       158          8           0
``walker``    1,640    45      1,602        38          0
``prot``      1,841    61      1,830        11          0
``act``       269      6       264          5           0
``mbist``     54       1       51           0           3
``rst_ctrl``  3        0       0            0           3
``tap``       65       2       46           0           19
all           7,133    183     6,814        294         25
============  =======  ======  ===========  ==========  ========

The counts of ``cc_lane``, ``seq``, ``walker``, ``prot`` and ``act`` include
the MBIST collars of their macros, 900 flops under 12 gates.

Groups and enables
^^^^^^^^^^^^^^^^^^

Every ``cc_queue`` has one gate for its store and ``filled``, enabled by
``push | filled[0]``, because a pop needs a word at the head. Every MBIST
collar has one gate, enabled by ``ctl_en | en_q``. ``walker_slots`` and
``walker_fifo`` take their enables as ports, because the walker forms them.
Gates are named after their group as ``u_<group>_gate`` (for example
``u_served_gate`` in ``sec_mon`` and ``g_entry[i].u_entry_gate`` in the walker's
word queues), and the hold gate of each unit is ``u_hold_gate``. Submodules
that hold registers of the hold group (``walker_fifo``, ``walker_port`` and
``prot_pick``) take the unit's hold clock as the port ``hold_clk``. In ``prot``
the chunk registers are ``g_sf[c].working`` and ``g_sf[c].protection``,
``g_client[c].client`` and ``g_client[c].enabled``, and
``u_pick.g_marks[c].marked``, and the names in the table below are the 256-bit
wires that join them.

.. list-table::
   :header-rows: 1
   :widths: 10 38 40 12

   * - unit
     - group
     - enable
     - flops
   * - ``cfg``
     - input beat (``head_*``, ``skid_*``), r16
     - ``skid_valid | accept``
     - 132
   * -
     - request data ``req_data``, r16
     - ``pstate == P_DATA``
     - 64
   * -
     - response (``out_data_q``, ``second_data``), r16
     - ``response_load | out_valid_q``
     - 128
   * -
     - request header (``req_write``, ``req_table``, ``req_tag``,
       ``req_index``)
     - ``pstate == P_HEAD & beat_new``
     - 25
   * -
     - check and division (``target``, ``status``, ``remainder``,
       ``divisor``, ``quotient``, ``divide_count``)
     - ``pstate == P_CHECK | pstate == P_DIVIDE``
     - 47
   * -
     - control registers ``cc_div``, ``prot_div``, ``ais_div``
     - ``register_write``
     - 80
   * -
     - counters (``drop_count``, ``mismatch_count``, the three overrun
       counts)
     - ``drop_q | (|mismatch_q) | (|overrun_q) | prot_overrun_q |
       refresh_overrun_q``
     - 56
   * - ``cc_rx``
     - skid buffer (``head_*`` and ``skid_*`` words)
     - ``take | skid_valid``
     - 58
   * -
     - first division stage (``high_*`` but ``high_valid``)
     - ``advance & head_valid``
     - 30
   * -
     - second division stage (``middle_*`` but ``middle_valid``)
     - ``advance & high_valid``
     - 30
   * -
     - lane word (``lane_rx_word``, ``lane_rx_mep``, ``lane_rx_rdi``)
     - ``advance & middle_valid``
     - 26
   * - ``sec_mon``
     - served section (``applied``, ``above_last``, ``event_level``,
       ``event_section``)
     - ``|changed | ev_valid``
     - 135
   * - ``cc_lane``
     - receive buffer ``u_receive``
     - ``rx_take | rx_filled[0]``
     - 54
   * -
     - configuration hold (``cfg_held_write``, ``cfg_held_word``,
       ``cfg_held_data``)
     - ``cfg_take``
     - 46
   * -
     - sweep (``sweep_active``, ``sweep_word``, ``tick_held``,
       ``sweep_wait``)
     - ``sweep_active | tick``
     - 14
   * -
     - capture stage (``capture_op``, ``capture_word``, ``capture_arg``)
     - ``grant_any``
     - 28
   * -
     - read data ``read_config``, ``read_state``
     - ``capture_valid``
     - 49
   * -
     - update stage (``update_op``, ``update_word``, ``update_arg``)
     - ``capture_valid``
     - 28
   * -
     - write stage (``write_word``, ``write_config``, ``write_state``, both
       masks)
     - ``update_writes``
     - 60
   * -
     - written copy (``written_*``)
     - ``write_valid``
     - 51
   * -
     - response ``response_config``, ``response_state``
     - ``respond``
     - 49
   * -
     - event queue ``u_events``
     - ``event_push | event_filled[0]``
     - 52
   * - ``seq``
     - queue state (``write_pointer``, ``read_pointer``, ``stored``)
     - ``write | read``
     - 28
   * -
     - read data ``capture``
     - ``read_issued``
     - 26
   * -
     - command registers (``slot0``, ``slot1``, ``fill``)
     - ``push | fill[0]``
     - 54
   * - ``walker``
     - read data ``capture_section``, ``capture_lsp0``, ``capture_lsp1``,
       ``capture_pw0``, ``capture_pw1``, one gate each
     - ``s1_valid & s1_port[k]`` for port ``k``
     - 174
   * -
     - access stage (``s1_*`` but ``s1_valid``)
     - ``issue_valid``
     - 33
   * -
     - update stage (``s2_*`` but ``s2_valid`` and ``s2_kill``)
     - ``s1_valid``
     - 39
   * -
     - visit count ``visits``, ``visits_saved``
     - ``issue_valid | kill | cs_state == CS_PUSH``
     - 24
   * -
     - replayed root (``replay_*`` but ``replay_valid``)
     - ``kill``
     - 23
   * -
     - tunnel range (``tunnel_*``)
     - ``tunnel_busy | push_tunnel | cs_push_tunnel``
     - 24
   * -
     - child ranges ``u_children``
     - ``child_fill[0] | s2_visit_lsp | cs_state == CS_PUSH``
     - 141
   * -
     - leaf ranges ``u_leaves``
     - ``leaf_fill[0] | s2_visit_lsp | cs_state == CS_PUSH``
     - 72
   * -
     - configuration sequence (``cs_*``)
     - ``cs_state != CS_IDLE | take_config``
     - 136
   * -
     - refresh scan (``scan_busy``, ``scan_held``, ``scan_index``)
     - ``scan_busy | ais_tick``
     - 13
   * -
     - write buffer address and state of each ``walker_port``, one gate each
     - ``load``
     - 62
   * -
     - entries of ``u_act_words`` and ``u_acf_words``, one gate an entry
       (16 gates)
     - ``s2_live & write_pointer == i`` for entry ``i``
     - 344
   * -
     - push words ``act_push_word``, ``acf_push_word``, one gate each
     - ``s2_live``, or a word stored in that queue (``count != 0``)
     - 43
   * -
     - configuration read word ``response_word``
     - ``s2_live & s2_op == OP_READ``
     - 57
   * -
     - signal-fail report ``sf_group``, ``sf_role``, ``sf_value``
     - ``s2_visit_lsp | config_write``
     - 10
   * - ``prot``
     - ``sf_working`` and ``sf_protection`` of chunk ``c`` (16 gates)
     - ``sf_valid & sf_group[7:4] == c``
     - 512
   * -
     - ``client_defect`` and ``group_enable`` of chunk ``c`` (16 gates)
     - ``write_valid & write_word[7:4] == c``
     - 512
   * -
     - marks ``u_pick.dirty`` of chunk ``c`` (16 gates)
     - ``sf_valid & sf_group[7:4] == c | update_marks &
       update_word[7:4] == c | chunk_valid & chunk_chosen == c``
     - 256
   * -
     - pick (``chunk_chosen``, ``chunk_above``, ``pick_group``)
     - ``(|chunk_any) | chunk_valid``
     - 28
   * -
     - configuration hold (``cfg_held_*``)
     - ``cfg_take``
     - 46
   * -
     - sweep (``sweep_active``, ``sweep_word``, ``tick_held``)
     - ``sweep_active | tick``
     - 10
   * -
     - capture stage (``capture_op``, ``capture_word``)
     - ``grant_any``
     - 10
   * -
     - read data ``read_data``
     - ``capture_valid``
     - 48
   * -
     - update stage (``update_op``, ``update_word``, ``update_sf_*``,
       ``update_client``)
     - ``capture_valid``
     - 13
   * -
     - write stage (``write_*`` but ``write_valid``)
     - ``update_writes``
     - 63
   * -
     - written copy (``written_*``)
     - ``write_valid``
     - 51
   * -
     - response ``cfg_rsp_data``
     - ``respond``
     - 48
   * -
     - group events ``u_events`` and commands ``u_commands``, one gate each
     - ``push | filled[0]`` of each queue
     - 168
   * - ``act``
     - queue pointers and ``act_space``, ``acf_space``
     - ``write | read``
     - 50
   * -
     - read data ``capture``
     - ``read_issued``
     - 32
   * -
     - action output (``act_slot0``, ``act_slot1``, ``act_fill``)
     - ``act_push | act_fill[0]``
     - 66
   * -
     - AC-fault output (``acf_slot0``, ``acf_slot1``, ``acf_fill``)
     - ``acf_push | acf_fill[0]``
     - 66
   * - ``mbist``
     - controller and control bus (all but ``u_request_sync`` and
       ``request_last``)
     - ``state != S_IDLE | hold_q | request != request_last``
     - 51
   * - ``tap``
     - data shift register ``dr_shift``
     - ``state == CAPTURE_DR | state == SHIFT_DR``
     - 32
   * -
     - status copy ``status``
     - ``status_load | status_clear``: done seen rising or at 1 with a new
       acknowledge, or a new acknowledge with done at 0
     - 14

The 256-bit group arrays of ``prot`` are gated in the sixteen chunks of sixteen
groups that the pick already uses. The walker reports one member a cycle and the
timer sweep writes one group every second cycle, so a single gate for an array
would be open in half of the cycles of a sweep, where a chunk gate is open in
about 3%. The word queues of the walker take a word in most cycles of a pass,
so each entry has its own gate.

The read data registers at the macro pins, the stage payloads of ``cc_rx`` and
the walker, the walker's push words, ``response_word`` and ``sf_*`` load in
every cycle in the ungated RTL of r16. With their gates they load only with a valid
word and hold the last one otherwise. Each is read only under its valid bit.

Registers without a group gate
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

These registers hang on the hold gate of their unit:

==============================  =====  ==========================================
registers                       flops  reason
==============================  =====  ==========================================
``cc_count``, ``prot_count``,   80     count in every cycle
``ais_count``
``sampled`` in ``sec_mon``      64     samples ``sec_fault`` in every cycle, and
                                       an enable would be a 64-bit compare with
                                       the pins inside their 4.7 ns budget
valid bits, ready registers,    130    load in every cycle, and a pulse must
pulse registers and small              clear in the cycle after it, or fewer
groups (``pstate``,                    than 8 flops load under one condition
``last_grant``, ``turn_acf``,
``req_malformed`` and others)
pointers and counts of the      20     their exact enables come out of the
walker's word queues                   walker's update, and a wider one would be
                                       open in every cycle of a pass
==============================  =====  ==========================================

These stay on the ungated clock:

==============================  =====  ==========================================
registers                       flops  reason
==============================  =====  ==========================================
``reset_sync`` in ``rst_ctrl``  2      synchronizer, and the source of
                                       ``core_rst_n``
``func_release``                1      source of ``func_rst_n``, the hold gates'
                                       enable
``u_request_sync``,             3      synchronizer and the edge detector behind
``request_last`` in ``mbist``          it, which sample in every cycle
``u_status_sync``,              6      the same on ``jtag_tck``
``ack_last``, ``done_last``
``state``, ``ir``,              13     TAP controller and instruction register,
``ir_shift``, ``request``              small groups
``tdo_q``                       1      falling edge, see `Gating hazards`_
==============================  =====  ==========================================

MBIST and the functional hold
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The MBIST controller's gate is open while a run or the clear after reset is in
progress, for one more cycle in which ``hold_q`` falls, and in any cycle in
which the synchronized request changes. A collar's gate is open from the first
cycle with ``ctl_en`` at 1 to the cycle after ``ctl_en`` falls. In function
all 951 flops of the controller and the collars are therefore stopped. Among
them are the collars' copies of the read data (32 to 64 bits each), which the
ungated RTL of r16 loaded with the functional read data in every cycle.

While ``func_rst_n`` holds the functional units in reset, during each MBIST run
and the clear after each reset, their hold gates are closed, and every group
gate is closed too. Each enable is formed from registers that are held in
reset, or from an input masked by a ready register held in reset, and every
enable must keep this property. In the ``mbist`` bench run every planned enable
of the functional units stayed 0 while ``func_rst_n`` was low. The functional
units' 6,111 flops then stop, and MBIST clocks only the controller, the collars
and the six ungated ``clk`` flops.

Scan
^^^^

``scan_en`` drives the test enable of every gate, the hold gates and the two
TAP gates included. In shift every gate passes its clock, so every flop of the
eight chains shifts. In capture ``scan_en`` is 0 and each gate follows its
functional enable, formed from the shifted-in state, so a group captures only
when its enable is 1 in the pattern. ``test_mode`` makes ``func_rst_n`` follow
``rst_n``, which the tester holds high, so the hold gates are open in capture.
The gates' latches are not in the chains. Their enables and latches are tested
through the flops they clock.

Reset release
^^^^^^^^^^^^^

Every reset is asynchronous and acts on a gated flop without a clock. The
gates only decide which edges reach a register after the release.

============================  ===================================================
release of                    first edges
============================  ===================================================
``rst_n``                     ``state`` resets to ``S_HOLD``, so the controller's
                              gate is open from the first edge and the clear
                              runs. The collars open when ``ctl_en`` rises.
the functional hold           ``func_release`` rises at one edge, the hold gates
                              take ``func_rst_n`` in the low phase after it and
                              pass the next edge, the first at which a released
                              flop can load. Ready registers reload on that edge,
                              and group gates open when traffic sets their
                              enables.
``jtag_trst_n``               ``state`` resets to Test-Logic-Reset. The gate of
                              ``dr_shift`` stays closed until Capture-DR, and the
                              gate of ``status`` opens when ``done_sync`` is
                              first seen at 1, or with a new acknowledge.
============================  ===================================================

An enable that reads a register of its own group must contain the condition
that starts the group from idle: ``tick`` for the sweeps, ``take_config`` for
the configuration sequence, the push terms for the tunnel, child and leaf
ranges, ``ais_tick`` for the refresh scan and a change of ``request`` for
MBIST. A register that is loaded from the group's state in the cycle after the
state goes idle must keep the gate open for that cycle. This is why ``hold_q``
is in the controller's enable and ``en_q`` in each collar's. Without them the
functional hold would never end, and the macros would stay in BIST mode.

Gating hazards
^^^^^^^^^^^^^^

The cell's latch is transparent while its clock is low and closes at the rising
edge, so the enable must meet the latch's setup before the rising edge at the
gate's own clock pin. The kit's slow Liberty gives at most 0.37 ns for enable
slews up to 0.5 ns. The gate's clock pin leads its flops by the gate and the
subtree below it. In a timing run on the r16 netlist with its slow-corner
parasitics, the three gates of ``cfg`` lead their flops by 0.65 to 0.85 ns, and
their setup is 0.21 to 0.32 ns against 0.33 to 0.36 ns at the flops. An enable
thus has about 0.5 to 0.8 ns less time than a D input of its group.

The worst path of r16 had 0.556 ns of slack, from ``prot_ready`` into the
command queue of ``prot``, and that of r61 (release 1.0) had 1.190 ns, from
``acf_ready`` into the AC-fault output register of ``act``. No enable contains
a ready input, so the queues and output registers are gated on the valid side
(``filled[0]``, ``fill[0]``, ``act_fill[0]``) rather than on a pop, and
``sec_mon`` on ``|changed | ev_valid`` rather than on ``serve``. Valid inputs
may feed an enable, as ``cfg_in_valid`` does with 2.63 ns of slack in the r16
sign-off. Where the exact condition passes through the walker's update
(``push_child``, ``act_word_push``, ``pop_act``), the gate takes a wider
condition from registers, as in the table. The deepest planned enable is
``issue_valid``. Should it miss, it is widened to
``~levels_empty | replay_valid | cmd_valid | ~cs_idle | scan_busy``. The
clock-gating checks come from the cell's Liberty in every mode, and no timing
exception is planned. In r76 the worst enable has 1.746 ns of setup slack at
the slow corner and 0.356 ns of hold slack at the fast after the ECO stage,
and no enable is reached from a ready input.

A register read through a bypass must be clocked at every edge at which its hit
flag can be set. In ``cc_lane`` and ``prot``, ``update_hit`` requires
``write_valid``, the enable of the written copy. The walker's write buffers are
gated by ``load`` alone, so they keep the address and state of a drained word,
which the update stage still forwards. ``s2_old_hit``, ``s2_old_state`` and
``s2_new_hit`` travel with their entry in the update stage's gated payload.

Two registers of ``mbist`` serve the function as well. ``hold_q`` drives the
functional hold, and ``fail_q`` is read by the TAP after ``done``. It loads
only in the last cycle of a run or clear, in which the gate is open and the
collars' flags have not changed since the march ended, and it has no reset.
Each collar's ``en_q`` drives ``BIST_EN`` of its macro and must reach 0 before
the gate closes.

The SRAM clock branch stays ungated. ``MEN`` and ``BIST_MEN`` already stop
each access, both ports of a macro share one clock net, and a gate would add
its delay and variation to the SRAM clock offset. The offset is kept against
the mean flop latency, which the tree balances through the gates.

The TAP's gates are clocked by ``jtag_tck`` and their enables come from
``jtag_tck`` registers. Their test enables are timed against ``jtag_tck`` like
the scan enables of the TAP flops. The cell gates the high phase of its clock,
so it cannot gate the falling-edge ``tdo_q`` without moving the enable half a
cycle earlier, and ``tdo_q`` stays ungated. Synchronizers and the edge
detectors behind them stay ungated, as listed above.

``func_rst_n`` falls asynchronously with ``rst_n``. The latch sees the fall
before the reset tree reaches the flops, so a short clock pulse near a rising
edge can still reach flops that are not yet in reset. It is harmless, since
the reset clears them a moment later. The hold gates take
``func_rst_n`` at the output of the bypass mux in ``rst_ctrl``, ahead of the
reset buffer tree. Each gate's latch starts unknown in four-state simulation
and resolves in the first low phase after its enable is known, so the
four-state reset simulation must see every gated clock known before the first
release.

A flop behind a closed gate takes its reset value only from the falling edge
of its asynchronous reset. A two-state simulation that starts with the reset
already low sees no such edge, so the testbench raises ``rst_n`` at power-up,
waits until the ports open after the first clear, and only then asserts the
reset of each run.

Share and power
^^^^^^^^^^^^^^^

Of the 7,133 flops of the r76 layout, 6,814 (95.5%) are under group gates, 294
(4.1%) under hold gates alone and 25 (0.4%) on ungated clocks, against 324 of
6,602 (4.9%) under the three gates of r16. With no traffic and no sweep
running, only the 319 flops of the last two kinds are clocked.

The gates were planned on release 1.0, with three lanes and 11 macros. The
mean number of ``clk`` flops clocked in a cycle was counted by the simulator
on the ungated RTL of r16 in the bench runs ``workload`` and ``mbist``, over
the windows that the sign-off power check uses, with each planned enable
evaluated as an expression. The power change is computed with the 38 fJ a
cycle for each flop given under `Peak power`_. This agrees with the r16 power
report, in which the flops draw 29.4 mW of internal power in the functional
workload, 38.7 fJ a cycle each.

==================================  ===========  ==========  ========  ==========  ==========
workload                            clocked of   stopped by  r16 (mW)  estimate    measured
                                    6,538 flops  new gates             (mW)        (mW)
==================================  ===========  ==========  ========  ==========  ==========
full section failure during CC      1,285        4,929       74.4      53          46.5
sweeps
MBIST on all 11 macros              841          5,373       99.4      76          66.8
==================================  ===========  ==========  ========  ==========  ==========

In the functional workload the lane pipelines still run at half rate behind the
sweeps, and most of the rest is the walker's stages and ranges and the output
registers of ``act`` and ``seq``, in which a word waits for most of a pass. The
38 fJ a flop already holds the flop's share of the leaf buffers, which stop
below a closed gate as well. The 168 new gates add about 15 fJ a cycle each at
their clock pins, or 0.3 mW. The estimate thus takes 21.5 mW off the functional
workload and 23.5 mW off MBIST.

The measured figures come from the sign-off power check on the gated layout
of release 1.0, for MBIST in run r61 and for the functional workload with the
bench run ``workload`` on a build of commit 070123d, whose layout is that of
r61. Both fell further than estimated, by 27.9 mW and 32.6 mW against 21.5 mW
and 23.5 mW. In the functional workload the flops drop from 29.8 to 7.6 mW and
the clock tree from 11.6 to 6.7 mW, while the macros stay at 29.9 mW. The
fourth lane adds 524 flops under 12 gates, and the gated figures of the four
lanes are given under `Peak power`_. MBIST stays the peak workload.

Memories
--------

==============  ==================================  ==========  =============================
table           macro                               unit        content
==============  ==================================  ==========  =============================
``cc_bank`` 0   RM_IHPSG13_1P_512x64_c2_bm_bist     lane        sessions of the lane
to 3
``sec_tab``     RM_IHPSG13_1P_64x64_c2_bm_bist      walker      sections
``lsp_tab`` 0   RM_IHPSG13_1P_512x64_c2_bm_bist     walker      even and odd LSPs
and 1
``pw_tab`` 0    RM_IHPSG13_1P_512x64_c2_bm_bist     walker      even and odd PWs
and 1
``prot_tab``    RM_IHPSG13_1P_256x48_c2_bm_bist     protection  groups and their timers
``evq_ram``     RM_IHPSG13_2P_512x32_c2_bm_bist     sequencer   event queue
``actq_ram``    RM_IHPSG13_2P_512x32_c2_bm_bist     actions     action region (words 0 to
                                                                255) and AC-fault region
                                                                (256 to 511)
==============  ==================================  ==========  =============================

LSP ``i`` is held in ``lsp_tab`` ``i mod 2`` at word ``i div 2``, and PWs are
split the same way. Session ``s`` is held in lane ``s mod CC_LANES`` at word
``s div CC_LANES``. Sections and groups are held at the word of their index.
The word layouts are those of the interface tables.

Each wrapper ties ``*_DLY`` to 1 and drives the functional and BIST clock pins
from one net. The macros hold no defined data at power-up. After each release
of ``core_rst_n``, and after each MBIST run or abort, ``mbist`` writes 0 to all
words of all macros at once. Each change of ``BIST_EN`` is framed by one cycle
with ``MEN`` and ``BIST_MEN`` low on each side, as the kit requires. The
wrappers check this rule in simulation, and the two-port wrapper also checks
that no cycle reads and writes one address. The kit leaves the word undefined
that an access reaches in the cycle before or after a change of ``BIST_EN``.
The bench's models of the single-port macros therefore invert that word after
the edge, so that an access against the rule shows in the bench as corrupted
data.

Read data is registered at the macro pins with no logic in front of the
register, because the slow-corner access time takes most of the period (see
`SRAM clock offset`_).

Shared tables
-------------

Each single-port table belongs to one unit, which is the only one to access it:
the lane for its bank, protection for ``prot_tab`` and the walker for the
section, LSP and PW tables. Each access is a read-modify-write with the same
timing.

=======  ========================================================
edge     stage
=======  ========================================================
t        the macro samples the read address
t+1      the word read is captured in the pin register
t+2      the updated word is written to the macro
=======  ========================================================

A lane and protection keep the write slot of each access free when they issue
its read. The walker reads one of its five macros in most cycles, so each of
them has a one-word write buffer. A write that finds its macro busy with a read
goes to buffer, which drains in the next cycle in which the macro is idle. When
a write falls due while the buffer is still full, the macro takes a write in
that cycle and the walker holds back its next read to that macro.

At its update the pipeline compares the address that it read with the writes to
the same macro that its read may have missed. These are the write in the same
cycle, the word in the write buffer and the writes done since its read was
issued. A written word stays in the comparison until every read issued before
it has updated. Matching words are merged bit by bit under the bit mask of each
write, oldest first.

The owner writes only the state fields of a word, and configuration writes only
the configuration fields, through the macro's bit mask. Configuration accesses
to a lane bank or to ``prot_tab`` are requests to the owner, which applies them
on the same pipeline as its updates, in order with them, and answers each with
the word after the access. A configuration write and an owner update to one
word therefore both take effect, in either order. Configuration accesses to the
section, LSP and PW tables are events and travel through the event queue.

A lane serves receive events and configuration requests first, but reserves one
bank slot in eight for its sweep, so that a burst of receive events cannot stop
aging. Protection serves marked groups ahead of its timer sweep.

Units in detail
---------------

CC receive and lanes
~~~~~~~~~~~~~~~~~~~~

``cc_rx`` holds a two-entry skid buffer at the ``cc_rx_*`` pins, so that
``cc_rx_ready`` comes from a register. It divides the session number by
``CC_LANES`` in a registered stage, since the lane count need not be a power of
two, and offers the event to its lane. Sessions at or above ``CC_LANES * 512``
are accepted, dropped and counted.

A lane updates one session word for each receive event, sweep step or
configuration request. Each takes two bank cycles, a read and a write, and a
sweep of 512 words therefore takes 1,024 bank cycles. A tick that arrives
during a sweep is held once and counted as an overrun. Own-defect events leave
through a register to the sequencer, and the lane stops when the sequencer does
not take them.

A configuration write that changes ``enable``, ``level`` or ``entity`` restarts
the session. If the session was enabled and in loss of continuity, the lane
first queues a clear (own defect 0) for the entity that it monitored.

Section monitor
~~~~~~~~~~~~~~~

``sec_mon`` registers ``sec_fault`` at the block edge and compares each bit
with the level last applied for that section. Changed sections are served one a
cycle, round robin from the section after the one last served, and each queues
an event with the new level. The applied level is updated in the cycle in
which the event is loaded into the monitor's output register, so a level that
returns before it is served queues nothing, and a level that returns while its
event waits for ``seq`` queues a second event.

Sequencer
~~~~~~~~~

``seq`` takes at most one event a cycle from the lanes, the section monitor,
protection and configuration, round robin, and writes it into ``evq_ram``. It
offers the oldest event to the walker through a command register. An event
bypasses the queue straight into the command register only when nothing is
stored in the queue or being read from it. A word is read no earlier than the
edge after it was written, which keeps reads and writes of one address out of
the same cycle. When the queue is full the sources wait, and no event is lost.

Walker
~~~~~~

An event names an entity and its new own defect, a group and its new client
defect, or a configuration access. The walker updates the named entity and then
visits its subtree depth first. A section's tunnel LSPs, an LSP's inner LSPs
and an LSP's PWs are each one contiguous range (first index, count) in the
parent's word. A tunnel's PWs are visited before its inner LSPs. Range fields
are read by level. The walker therefore does not descend below an inner LSP,
and its cursor stack holds three ranges: the section's tunnels, the tunnel's
PWs or inner LSPs, and the inner LSP's PWs.

Each visit is one read-modify-write on the pipeline above. The merge forms the
server and effective defects, updates ``reported`` and ``passed``, and produces
at most one action word and one AC-fault word. A child can be read two edges
after its parent was read, once the parent's ranges have been captured. To fill
the cycle in between, the walker reads the next sibling of the parent whose
children it waits for. The prefetched sibling is updated at once, and its
ranges wait in a sibling register until the walker returns to its level.

A member of an enabled protection group passes the client defect of its group,
taken from the 256-bit array that protection keeps, and stores it in
``passed``. When a pass reaches a member whose client defect equals ``passed``,
the member's subtree is skipped, except in a pass that follows a configuration
write. At each member visited, the walker sends the member's effective defect
as the signal fail of its group for its role. The walker does not wait for
protection.

A configuration write to an LSP that changes a range first runs a pass with
server defect 0 from each child that leaves a range, so that their inherited
defects are withdrawn. It then writes the new word and runs a pass from the LSP
with its stored server defect. When the group fields change, the old group's
signal fail for the old role is cleared and the old group is marked. A write to
a section is followed by a pass from that section, so that a section already
down when the tables are loaded still reaches its children.

A pass ends after 2,049 visits, which is one section and every LSP and PW. Only
overlapping or cyclic ranges reach that limit. Such a pass sets the sticky
status bit and leaves the defects of the entries concerned undefined, but its
time stays bounded.

The walker stops issuing reads while the free space of either action region is
at or below the number of words that can still arrive from the visits in
flight.

A configuration access is taken from the command register only when the
pipeline and the cursor stack are empty. Its read, in the states ``CS_READ``
and ``CS_OLD`` of the configuration sequence, therefore finds every port free,
because a port is busy only while its write buffer is full and the update
stage writes to the same macro. For this reason the mutant that holds bit 4 of
the port term of that read at 1 (line 305 of ``walker.v``) is equivalent to the
walker. ``make walker-proof`` proves by k-induction from reset (depth 6) that
the read finds its port free in both states, with a cover that reaches a read
of the odd PW table, and ``make walker-equiv`` proves the mutated walker equal
to the walker from reset with the equivalence checker, the macros compared at
their pins. Sign-off's own mutant check has no such proof and lists the mutant
as the one survivor of r76 (29 of 30 mutants caught).

On each refresh tick the walker scans the LSP tables and then the PW tables,
reading one word a cycle in cycles in which no pass runs, and queues an AIS
refresh word for each entry whose ``reported`` bit is set. The scan only reads.
It gives way to an event within two cycles and resumes where it stopped. An
idle scan takes 2,049 cycles, so ``ais_div`` must be at least 2,049 for a scan
on an idle engine to end before the next tick.

Protection
~~~~~~~~~~

``prot`` holds in registers, for each of the 256 groups, a signal-fail bit for
each path, a mark and the client defect, and keeps the rest of the group state
in ``prot_tab``. Signal-fail updates from the walker arrive at most one a cycle
and are taken at once. Each update, and each configuration write to a group,
marks the group. Marked groups are evaluated, one read-modify-write of
``prot_tab`` each, ahead of the timer sweep. A group is evaluated with the
signal-fail bits as they stand in its update cycle.

On each protection tick protection sweeps all 256 groups, which takes 512
cycles, and steps their hold-off and wait-to-restore timers. A switch or revert
sends a protection command on ``prot_*``. A change of client defect or selected
path, and every write that changes ``enable``, queues a group event with the
working member and the new client defect. The event of a write that clears
``enable`` is needed even when the client defect stays 0, because the working
member then passes its own effective defect.

A group whose ``wtr`` reads 255 is non-revertive (release 2.1). The
evaluation decides this from the word that it reads, whether a write, a pass
or a tick started it, so the marked evaluation and the sweep's need no order
between them. The change lies only in the next-state logic of the evaluation
and in the ``id`` version, and adds no register, table bit or port. Release
2.0 treats 255 as a time and reads version 1.

Actions
~~~~~~~

``act`` keeps the action region and the AC-fault region in ``actq_ram``, each
with separate pointers, and feeds the ``act_*`` and ``acf_*`` output registers.
The write port takes one word a cycle and the read port gives one word a cycle.
A word bypasses the macro into its output register when its region is empty and
nothing of that region is being read. A stalled port stops only its region.

Configuration
~~~~~~~~~~~~~

``cfg`` parses one request packet at a time, checks the index, range and kind
fields, and routes the access to a lane, to protection or, as an event, to the
walker. It reserves a slot for the response before it queues a read, so that a
stalled ``cfg_out_ready`` cannot stop the walker. It also holds the control
registers, the three tick dividers and the counters.

Cycle budgets
-------------

The figures below are derivations from the pipeline above. They assume one read
issued a cycle, a write two edges after its read, a one-word write buffer for
each macro, one prefetched sibling, and an action queue that moves one word a
cycle. The measured figures come from the bench runs ``ais`` and ``workload``
of r76, in which an aging sweep runs in all four lanes at the 1,024-cycle
divider. Each of the two runs reads the countdown of one session word in every
lane before and after its measurement, and every lane must have counted that
word down once for each aging tick in between. A countdown read takes a bank
slot that a sweep at that divider cannot spare, so the workload makes its reads
at a divider of 2,048 cycles around the measurement.

Section defect to first AIS
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ais_cycles`` is defined in *Congo-FPE interface*, section "Figures". With the
queues empty the planned path takes 8 cycles.

====  =============================================================
edge  event
====  =============================================================
1     ``sec_fault`` bit captured at the block edge
2     change detected, event word registered
3     event bypasses the empty event queue into the command register
4     ``sec_tab`` samples the section address
5     section word captured at the pins
6     section merged, ``lsp_tab`` samples the first tunnel
7     tunnel word captured
8     tunnel merged, AIS word bypasses the empty action region
9     ``act_valid`` with AIS
====  =============================================================

A refresh scan in progress gives way within two cycles, which moves the section
read from edge 4 to edge 6 at most. Refresh words from the reads already issued
leave by edge 9 with every ready high, so the action region is empty again when
the AIS word arrives at edge 10, and ``act_valid`` carries it at edge 11. The
aging sweeps use only the lane banks and do not delay the path. The worst case
is therefore 10 cycles against the limit of 14. The bench run ``ais`` measures
9 cycles during a refresh scan, and 9 cycles for the first of two sections that
fail together.

Full section failure
~~~~~~~~~~~~~~~~~~~~

``walk_cycles`` is defined in *Congo-FPE interface*, section "Figures". Each
tree below has 1,024 LSPs and 1,024 PWs under one section and causes 2,048
action words and 1,024 AC-fault words. Both regions drain through the one read
port of ``actq_ram``. The last word therefore cannot leave before 3,071 cycles
after the first, and the first leaves at edge 9. That floor is about 3,080
cycles, and the walker's schedule must stay under it. The table below counts
read cycles from the section read, and its ``walk_cycles`` include two cycles
of queue latency on the first word.

In the unprotected trees a pair of tunnels takes ten issue cycles. The walker
reads both tunnels, the second in the cycle in which it waits for the first
one's ranges. Each tunnel then takes its PW, its inner LSP, one empty cycle
while the inner LSP's range is captured, and the inner LSP's PW. With 1,024
tunnels of one PW each, the tunnel reads and the PW reads interleave at one
visit a cycle. A write that finds its macro busy goes to the write buffer and
drains in the next idle cycle of that macro. An inner LSP on its tunnel's macro
therefore costs no stall.

In the protected tree of the interface the first pass visits the section and
the 512 tunnels at one a cycle and sends 512 AIS words. Each member passes its
group's client defect, which is still 0, and its subtree is skipped. Protection
sees both members of each group fail and raises its client defect, which queues
256 group events. The derivation takes each working member with two inner LSPs
and two PWs under each inner LSP. A group pass then has 7 visits, one empty
cycle after the root and 10 words.

The time between passes is the pass gap ``h``, counted from the last read of
one pass to the first read of the next (1 means back to back). A group pass
issues in ``7 + h`` cycles and produces 10 words, so it is bound by the action
queue while ``h`` is 3 or less.

=====================================  ======  ========  ===========  ============
tree                                   visits  ``h``     last read    walk_cycles
=====================================  ======  ========  ===========  ============
512 tunnels, each with one PW and one  2,049   any       2,561        3,082
inner LSP with one PW
the same, each inner LSP on its        2,049   any       2,561        3,082
tunnel's macro
1,024 tunnels with one PW each         2,049   any       2,049        3,082
protected, each working member just    2,305   1 to 3    2,561 to     3,084 to
before its protection member                             3,073        3,086
protected, the same                    2,305   5         3,585        3,598
protected, the same                    2,305   7         4,097        4,110
protected, all working members first,  2,561   1         2,817        3,340
hold-off 0
protected, the same                    2,561   3         3,841        3,854
=====================================  ======  ========  ===========  ============

The pass gap must be 3 cycles or less. At that gap all trees above are within
the 4,200-cycle limit, and the trees in which each working member comes before
its protection member stay on the action-queue floor. The bench run
``workload`` measures 3,086 cycles on the protected tree of the interface, with
a hold-off of 10 ticks, in each of its ten failures and ten recoveries.

When all 256 working members come before the protection members and hold-off is
0, protection evaluates each group while only its working path has failed. The
group switches, which queues a group event whose pass visits only the working
member, and it queues a second event when the protection member fails. The 256
extra passes add about ``256 * h`` cycles. With a hold-off above 0 the group
enters hold-off, raises its client defect at once and queues one event, as in
the adjacent arrangement.

No CC session may reach loss of continuity during the measurement, because each
expiry adds a pass. With ``cc_div`` at its minimum of 1,024 cycles, a session
started with an interval of 2 or more first expires after 6 ticks, or 6,144
cycles.

Waits behind other events
~~~~~~~~~~~~~~~~~~~~~~~~~

Events are applied in order, so a section defect that arrives while another
event is applied waits for that pass and for the events queued before it. With
every ready high, its first AIS leaves within 14 cycles after the last of those
passes has ended and the last action word of those passes has left. A pass ends
at the update of its last visit. The same holds for the second of two sections
that fail on one edge. Behind a full-table failure the first AIS therefore
comes within 4,214 cycles of the section's ``sec_fault`` change.

SRAM clock offset
-----------------

The SRAM clock pins are clocked earlier than the logic flops by an offset
``d``. The SRAM inputs are sampled in a window that lies after the clock edge
(negative setup, long hold), so the offset moves that window towards the
launching edge of the logic and gives the read path the same amount of time.
The figures below are read from the kit's SRAM Liberty (slow at 1.08 V and 125
C, fast at 1.32 V and -55 C) and its standard-cell Liberty (slow at 1.08 V and
125 C, fast at 1.32 V and -40 C). They are taken at a clock slew of 0.1 ns, a
data slew of 0.1 ns and a 5 fF load on the read data.

==========================  ==========  ==========  ==========  ==========
figure (ns)                 512x64      64x64       256x48      2P 512x32
==========================  ==========  ==========  ==========  ==========
hold, address, slow         0.85        0.85        0.85        0.85
hold, data and mask, slow   0.99        0.99        1.02        0.98
hold, enables, slow         0.41        0.41        0.41        0.41
hold, address, fast         0.34        0.34        0.34        0.34
hold, data and mask, fast   0.35        0.35        0.36        0.33
setup, address, slow        -0.60       -0.60       -0.60       -0.60
setup, data and mask, slow  -0.77       -0.77       -0.86       -0.80
setup, enables, slow        0.45        0.45        0.45        0.45
access, slow                6.47        5.21        5.31        6.61
access, fast                2.38        1.91        1.95        2.42
==========================  ==========  ==========  ==========  ==========

At the smallest slews in the tables the data and mask holds reach 1.08 ns at
slow and 0.42 ns at fast. The scan flop ``sg13g2_sdfrbp_1``, which all flops
become, has a clock-to-output delay of 0.33 to 0.36 ns at slow and 0.155 ns at
fast, and a setup time of 0.35 ns at slow.

The hold slack at an SRAM input driven straight from a register is
``t_cq + d - t_hold - 0.05``, with 0.05 ns of hold uncertainty. For the worst
data pin at slow it is 0 when ``d`` is 0.74 ns, which sets the lower bound of
0.75 ns. The clock tree aims at 0.85 ns at slow, which leaves about 0.1 ns for
on-chip variation on the unshared clock branches.

The read path includes a 5% derate on the access time and 0.26 ns of setup
uncertainty. Without the offset its slack would be 1.15 ns. The offset is paid
for by the paths into the macros, which must arrive ``d`` earlier. The enable
pins (``MEN``, ``WEN``, ``REN``) set the upper bound, since their setup time is
positive. The offset is kept at or below 1.1 ns, where these paths still have
6.5 ns of logic time, about 13 gate levels at the slow corner.

Offset at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~

The offset is the mean latency of the flops less the latency of an SRAM clock
pin. The register tree has more cell delay than the SRAM branch, and the
branch has more wire. The SRAM clock
report of r76 after the ECO stage splits both latencies, read late at slow and
early at fast with the 5% derates, as timing reads them:

=======================  ==========  ==========  ==========
mean latency, r76        slow (ns)   fast (ns)   fast/slow
=======================  ==========  ==========  ==========
flops, cells             1.712       0.663       0.39
flops, wires             0.258       0.198       0.77
SRAM pins, cells         0.702       0.271       0.39
SRAM pins, wires         0.347       0.261       0.75
offset                   0.921       0.329       0.36
=======================  ==========  ==========  ==========

At slow the offset is the 1.01 ns of cell delay that the register tree has
over the SRAM branch, less the 0.09 ns of wire delay that the branch has over
the tree. By the Liberty a clock buffer at a fixed input slew of 0.1 ns takes
0.44 to 0.55 times as long at fast as at slow (``sg13g2_buf_4`` to
``sg13g2_buf_16`` over the loads of the tree). In the tree every input slew
shrinks with the corner as well, and the cells take 0.42 to 0.43 times as long
without the derates (r66 and r76). The wires change far less, 0.82 to 0.85
times without the derates. The late derate at slow and the early derate at
fast take a further factor of 0.95 / 1.05 off both, which leaves 0.38 to 0.39
for the cells and 0.75 to 0.77 for the wires. The wire that the SRAM branch
takes back therefore shrinks less than the cell delay that makes the offset,
and the fast offset is about 0.3 to 0.4 times the slow one. At the aim of 0.85
ns it is about 0.30 ns. After routing, r76 has 0.760 to 1.039 ns at slow and
0.211 to 0.428 ns at fast, 0.28 to 0.41 times the slow offset of each macro.

The checks below take the Liberty figures at 0.1 ns slews, at 0.30 ns (the
aim) and 0.21 ns (the smallest offset of r76) at fast.

=========================================  ==========  ==========  ==========
check at ``d`` = 0.85 ns slow              slow (ns)   fast,       fast,
                                                       0.30 ns     0.21 ns
=========================================  ==========  ==========  ==========
hold, data and mask, from a register       +0.11       +0.04       -0.05
hold, address, from a register             +0.28       +0.06       -0.03
setup, read data into the pin register     +2.00       n/a         n/a
logic time left before an enable pin       6.78        n/a         n/a
logic time left before a data pin          8.00        n/a         n/a
=========================================  ==========  ==========  ==========

What the pins need at fast
~~~~~~~~~~~~~~~~~~~~~~~~~~

In r66 (record *SRAM clock offset at the fast corner*) the worst data pins are
driven by a register beside the pin, with a clock-to-output delay of 0.124 to
0.130 ns and a library hold of 0.385 ns at their data slew of 0.03 to 0.04 ns.
The hold check also reads the SRAM clock 5% late while the offset reads it
early, which takes about 0.05 ns off the offset. With the 0.05 ns of
uncertainty such a pin needs ``0.385 + 0.05 + 0.05 - 0.125 = 0.36`` ns at fast
to meet hold without hold cells.

The SRAM hold report of r76 times every SRAM input that has a path at the fast
corner, 2,052 pins (the others are tied), and gives the offset at which every
pin of a kind would meet hold with its hold cells taken out. It reads the flow
constraints, whose hold uncertainty on the SRAM clock pins is 0.2 ns, 0.15 ns
more than the specification's.

=============  =====  ================  ================  ==========
pins           timed  needed, flow      needed, 0.05 ns   held
                      uncertainty (ns)  uncertainty (ns)
=============  =====  ================  ================  ==========
data           626    0.521             0.37              501
BIST           848    0.503             0.35              833
mask           418    0.490             0.34              418
address        122    0.389             0.24              102
enables        38     0.037             none              7
=============  =====  ================  ================  ==========

At the specification's uncertainty the fast offset of r76 is short of what the
pins of ``sec_tab``, ``lsp_tab`` 0 and 1 and ``evq_ram`` need (0.211 to 0.276
ns against 0.24 to 0.32 ns), and above it at the other eight macros. Hold
repair covers these pins. On the extracted wires it times hold with the
flow's 0.2 ns of uncertainty on the SRAM clock pins, and before extraction with
0.1 ns, since the global routes read these pins about 0.1 ns worse than the
extraction (section *Release 4.1*). In r76, with 0.2 ns at every stage, it put
hold cells on the paths of 1,861 of the 2,052 pins (the held column), 1,159
cells on their worst paths, and on the flow's constraints the worst hold slack
at an SRAM input after the ECO stage was +0.095 ns at fast (a data pin). Meeting 0.37 ns with the offset alone would
need 1.32 ns at slow for a macro at 0.28 times, above the upper bound, and the
paths into the macros would pay for it in setup, so the tree is not changed.

About 3,300 SRAM input pins carry a hold check (8 x 280, 274, 214 and 2 x 304
across the macros, functional and BIST pins together). Without the offset the
data and mask pins would need up to 0.74 ns of hold buffering at slow, and the
address pins up to 0.57 ns.

Peak power
----------

The requirements take the larger of two workloads as the peak: a full-table
section failure during a full CC sweep, and MBIST on all macros at once. The
estimate below is for 4 lanes (12 macros) and uses the typical Liberty (1.2 V, 25 C) at 115 MHz. The macro
energies are the clock-pin internal power of each access.

=========================  ===========  ============
macro                      read (pJ)    write (pJ)
=========================  ===========  ============
512x64                     68.9         80.0
64x64                      39.1         50.5
256x48                     37.8         48.4
2P 512x32, one port        36.0         42.3
=========================  ===========  ============

March C- makes five reads and five writes at each address, and each macro takes
part while the address is below its size. The clear after the march writes all
macros in each cycle and draws the most. In the functional workload each lane
bank is busy in each cycle with its sweep, the walker reads and writes one
visit a cycle at its fastest, ``actq_ram`` writes and reads one word a cycle,
``evq_ram`` takes a group event every second cycle and ``prot_tab`` serves one
group access a cycle.

The logic is estimated from the planned size, taking about 6,000 of the 30,000
cells as scan flops. A flop costs about 38 fJ a cycle in its clock pin, clock
wiring and share of the clock tree. Data flops and gates are taken to toggle
0.15 times a cycle. During MBIST the functional units are held in reset, and
their clocks are either gated or still running, which gives a range.

=======================================  ================  ===========  ==========
workload                                 macros (pJ/cyc)   macros (mW)  total (mW)
=======================================  ================  ===========  ==========
MBIST march, all 12 macros active        762               87.6         96 to 116
MBIST clear, all 12 macros writing       824               94.7         103 to 123
full section failure during CC sweeps    589               67.8         103
=======================================  ================  ===========  ==========

The logic adds about 35 mW to the functional workload (26.5 mW clock, 4.3 mW
flop data, 4.6 mW gates) and 8 to 28 mW to MBIST. The two workloads are within
the accuracy of the estimate of each other, and the MBIST clear is the larger
unless the functional clocks are gated while their units are held in reset.
Peak power is therefore estimated at 103 to 123 mW, or 86 to 103 mA a rail at
1.2 V. The power grid is sized for 150 mW (125 mA a rail), which leaves at
least 20% above the estimate. The fast corner raises the access energies by
about 30%, but it is cold and is not the electromigration case.

The sign-off power and IR checks take their activity from a simulated workload.
Both workloads must be simulated, and the grid is judged on the larger.

The sign-off power check measures a workload on the routed layout with the
typical Liberty and activity from a simulation without cell delays, which
leaves out glitch power. The sign-off run of the layout of record, r76,
measures MBIST. The functional workload was measured by sign-off's power check
alone on r64, the four-lane RTL taken through the flow before the layout
changes of release 2.0, and was not measured on r76. Release 1.0 had three
lanes and 11 macros, and its gated functional figure was measured on a build of
commit 070123d, whose layout is that of r61.

=====================================  ===========  ===========  ===========  ===========
workload                               estimate     r16, three   r61, three   four lanes,
                                       (mW)         lanes,       lanes,       gated (mW)
                                                    before       gated (mW)
                                                    gating (mW)
=====================================  ===========  ===========  ===========  ===========
MBIST on all macros                    103 to 123   99.4         66.8         77.2 (r76)
full section failure during CC sweeps  103          74.4         46.5         54.7 (r77)
=====================================  ===========  ===========  ===========  ===========

MBIST draws the most in every layout, so it is the power workload. Sign-off's
power and IR checks and the supply current check run on the bench run
``mbist``, over the whole run, from 25,818 to 76,700 ns in r76. Its macros draw
66.2 mW in r76, and those of the functional workload 36.8 mW in r77, against
87.6 mW for the march and 67.8 mW for the functional workload in the estimate
above, so the estimate is an upper bound. In the functional workload of r77 the
flops draw 8.3 mW.

The clear at the end of a run draws more than the run as a whole. On r64 the
4.5 us from 70.0 to 74.5 us of the run drew 80.1 mW, 3% more than the 77.6 mW
of the whole run, and the IR drop and the supply currents rise in proportion
during the clear. The sign-off window stays the whole run, which the bench
marks from the ports. The grid's 150 mW design point is 1.9 times the measured
peak of r76.

Test
----

Every flop is a scan flop. There are eight chains. Chains 0 to 6 hold the
``clk`` domain and are balanced, at about 860 flops each for the estimated
6,000 flops, which is 34 us a load at the 40 ns shift period. The layout of
r76 has 7,133 flops, with 1,009 or 1,010 in each of chains 0 to 6 (40.4 us a
load) and 65 in the last. Chain 7 holds the ``jtag_tck`` domain with its
falling-edge flops at its head. No chain ends on the first stage of a
synchronizer. The RTL carries ``scan_in``, ``scan_out`` and ``scan_en`` with
the outputs tied low, and the flow swaps the flops after the floorplan and
stitches the chains by location after global placement. The macros are not in
the chains. Their read paths are covered by MBIST.

``mbist`` drives all macros through their BIST ports with a 15-bit control bus,
and a collar beside each macro generates the data, compares the registered read
data two edges after the read and holds a fail flag. The collar suppresses
accesses above its macro's size, and the 64x64 and 256x48 macros see the march
on their address range. The smaller macros therefore idle for part of each
march element.

==============================  =========  ===================================
phase                           cycles     derivation
==============================  =========  ===================================
clear after a core reset        about 516  512 words, one framing cycle on
                                           each side, two synchronizer stages
MBIST run                       about      10 accesses for each of 512
                                5,640      addresses, then the clear, framing
                                           and the request synchronizer
==============================  =========  ===================================

An MBIST run therefore lasts about 49 us (5,641 cycles in the bench run
``mbist`` of r76). It is started, aborted and read through the TAP as
*Congo-FPE interface*, section "MBIST and TAP", specifies. The TAP is an IEEE
1149.1 controller with a 4-bit instruction register and no boundary register.

The status map is checked by the bench run ``mbist_flags``. After a run on good
macros the status reads 0x4001 (done and the acknowledge). The run then holds
bit 29 of word 77 of ``prot_tab`` at 1 through the first read element of a
march, through the macro model that the bench uses, and the status must show
the fail bit and the flag of ``prot_tab`` (bit 11) alone. The cell is then
mended, and the next run must read 0x4001 again. ``make mbist-faults`` runs the
same bench run with the kit's memory models and holds bit 17 of word 5 at 1 in
each of the 12 macros in turn. Each fault must set the fail bit and its own
flag alone, from 0x4007 for ``cc_bank`` 0 (bit 2) to 0x6003 for ``actq_ram``
(bit 13). Both passed in r76.

Before those runs, ``mbist_flags`` makes seven runs one after another by the
procedure of *Congo-FPE integration notes*, section "TAP and MBIST", with no
reset between them and ``jtag_tck`` stopped low between accesses: a good run,
a run with the stuck cell of ``prot_tab``, a good run with ``jtag_tck``
stopped until it has ended, a run aborted by its falling request, a good run,
a run aborted through Test-Logic-Reset by TMS, and a run whose request falls
250 cycles before its end, in the final clear. Every read between a run's
acknowledge and its end must show the acknowledge alone, the first read with
the acknowledge and done must carry that run's own result, the result must
stay after the request falls, an aborted run must read 0 and the last run
must read 0x0001.

Sizing by CC_LANES
------------------

``CC_LANES`` is the sizing parameter, 4 by default, with 2 to 6 accepted.
Each lane adds one 512x64 macro (0.150 mm2 by its Liberty area) and 512
sessions.

==========  ========  ======  =============  =====================================
lanes       sessions  macros  macro area     notes
                              (mm2)
==========  ========  ======  =============  =====================================
2           1,024     10      1.323          one session for every second LSP or
                                             PW
3           1,536     11      1.473          not every LSP and PW can be monitored
4           2,048     12      1.623          one session for every LSP and PW
5           2,560     13      1.774          MBIST status needs 13 fail bits
6           3,072     14      1.924          MBIST status needs 14 fail bits
==========  ========  ======  =============  =====================================

Fewer than 4 lanes leave some LSPs and PWs without a CC session, and this
must then be stated to the users of the block. The MBIST status register of
the interface has room for 12 fail flags (bits 13 to 2), so a count above 4
needs a change of the interface first. The aging minimum of each lane does not
depend on the lane count, because each lane sweeps only its 512 words.

``CC_LANES`` is 4. The function needs 2,048 sessions, one for each of the
1,024 LSPs and 1,024 PWs, which only 4 or more lanes give, and the MBIST status
register holds 12 fail flags, so 4 is the only count that keeps both. It also
gives the 12 SRAMs of the requirements. Release 1.0 was built with 3 lanes,
because the first synthesis, before the clock gates, counted 29,899 cells with
3 lanes against 32,088 with 4, and 3 came nearer 30,000. That choice left 512
LSPs and PWs without a session and is corrected. With its clock gates the RTL
synthesizes to 28,628 instances with 4 lanes in r76, 12 of them the macros,
against 27,049 with 3 in r61, so 4 lanes are also the nearer count. The outline and grid in
*Congo-FPE floorplan and power* are derived for 4 lanes.

Release 2.1 ECO
---------------

The make targets that this section and those of releases 3.0 to 4.0 name are
those of commit d6073a6, which builds and signs off releases 2.0 to 4.0.

Release 2.1 adds the non-revertive groups of *Congo-FPE interface* (section
Protection) as a functional ECO on the routed database of release 2.0. The
RTL and scripts of release 2.0 stay as they are, so ``make`` still builds its
database. The RTL and testbench changes are patches in ``eco/``
(``rtl.patch`` and ``tb.patch``). Up to release 2.1 ``make`` applied them to a
copy of the sources. From release 3.0 on the sources hold the change, release
2.0 is built from a copy with the patches reversed (``make v20-src``), and the
ECO synthesizes the sources with the synthesis script of release 2.0.

The points that the patch changes are found by the equivalence checker, which
compares release 2.0's synthesized netlist with the patched one, registers
paired by name. Only register inputs differ:

==================================  ====  ==========================================
registers                           bits  function
==================================  ====  ==========================================
``u_prot.write_data``               10    group word written back, bits 37 and 39 to 47
``u_prot.cfg_rsp_data``             10    the same bits of a configuration read
``u_prot.write_event``              1     group event request
``u_prot.write_command``            1     protection command request
``u_prot.write_reason[0]``          1     command reason
``u_cfg.second_data``               2     bits 8 and 9, the ``id`` version
==================================  ====  ==========================================

The ECO stage (``flow/nonrev_eco.tcl``) copies the fan-in cones of these 25
points from the patched netlist into the routed database, moves the register
inputs onto them and removes the old gates that then drive nothing. Cells of
release 2.0 are locked while the new cells are legalized, and only the
changed nets are routed. Nets of release 2.0 on paths with less than 0.6 ns of
setup slack or 0.15 ns of hold slack are routed first and keep their distance
from new wires. Fillers are put back under their own names wherever no new
cell stands. No flop is added, so the clock tree, the scan chains and the
register names stay as they were.

The ECO has its own sign-off configuration, ``signoff/congo_fpe_nonrev.toml``,
with the limits of release 2.0 unchanged. Its frozen table starts from release
2.0's routed DEF and keeps the ports, pins, pin order, outline, clock tree and
placement. The removed gates are listed by name as its exceptions, written by
``make nonrev-frozen`` from the ECO's report and compared with it by ``make
nonrev``. The goals bound the cells moved (none), added, removed and the nets
rerouted, from the cones as synthesized before the first ECO run, and hold
setup and hold slack within 20 ps of release 2.0's.

==================  =====  ===========================================================
goal                bound  derivation
==================  =====  ===========================================================
``cells_moved``     0      no cell of release 2.0 moves
``cells_added``     378    319 gates of the patched cones, one hold buffer for each of
                           the 25 points, one buffer for every ten gates (32) and two
                           tie cells
``cells_removed``   358    the 298 gates of release 2.0's cones, with the 19.1% that
                           the tree and repair added to the four-lane layout
``nets_rerouted``   1,155  444 nets of the patched cones, 423 nets of the old cones that
                           lose loads, 57 for repair buffers, and a quarter more for
                           neighbours that the router moves (231)
setup slack         0.214  20 ps under release 2.0's +0.234 ns
hold slack          0.057  20 ps under release 2.0's +0.077 ns
==================  =====  ===========================================================

The testbench of release 2.1 is release 2.0's with ``eco/tb.patch`` applied.
The reference model evaluates a group in one function, whether a pass, a
configuration write or the sweep's tick started the evaluation, and holds
``id`` version 2. The ``config`` run checks ``id`` directly. The ``prot`` run
adds a case for each changed row of the protection table and for the review
findings N1 to N11 of *Congo-FPE design review*. Each is checked against the
model and directly, from the group's commands and the group word read back. A
write of ``wtr`` 255 is placed at every cycle from three slots before to three
slots after the sweep's read of a group in wait-to-restore, and at six offsets
around a failure of the protection path. The timer sweep races of release 2.0
run at a tick every 768 cycles, so the ``prot`` run stays near its old length.
Fourteen mutants of the changed lines (``tests/cases/nonrev_*.patch``) are
planted as faults of the ECO's sign-off, and each fails its run.

Release 3.0
-----------

Release 3.0 is a new base layout of release 2.1's function with spare cells
designed in, so that later changes of function can be made in the metal layers
alone. Releases 2.0 and 2.1 have no spare cells, and any change to them needs
new base layers. Release 3.0 keeps release 2.0's outline, macro places, pins
with their port cells and wires, taps, supply grid and clock plan, and
*Congo-FPE floorplan and power* holds for it except where this section
differs.

In release 3.0 the sources of record hold release 2.1's function. The change
of ``eco/rtl.patch`` and ``eco/tb.patch`` is made in ``rtl/`` and ``tb/``, and
``eco/`` keeps both patches as the record of the change. Release 2.0 is built
from a copy of the sources with the patches reversed. The RTL is otherwise
frozen.

The size of release 3.0 is the cell count of its synthesized netlist, 28,572
cells for release 2.1's function. The spare cells are not in that netlist.
They are never counted in the size, and they are reported apart, with kind and
place, in the hand-off views. The timing goals are those of release 2.0:
setup slack of at least +0.234 ns at sign-off, and hold met at the fast
corner. The fixes of findings P1 to P5 and T1 to T4 of *Congo-FPE design
review* are part of this section.

Spare module
~~~~~~~~~~~~

Spare cells stand in modules of 19 cells, named ``spare_NN``, whose cells are
named ``spare_NN_KIND_M``, with ``M`` counting the cells of one kind from 0.
The widths are those of the kit's cell LEF, and every cell is one row (3.78 um)
tall.

==========  ===================  =====  ===========  ====
kind        cell                 count  width (um)   row
==========  ===================  =====  ===========  ====
``flop``    ``sg13g2_sdfrbp_1``  2      18.24        1
``gate``    ``sg13g2_slgcp_1``   1      8.16         1
``inv``     ``sg13g2_inv_2``     2      1.92         2
``nand2``   ``sg13g2_nand2_2``   2      2.88         2
``nor2``    ``sg13g2_nor2_2``    2      2.88         2
``aoi21``   ``sg13g2_a21oi_1``   1      2.40         2
``oai21``   ``sg13g2_o21ai_1``   1      2.40         2
``mux2``    ``sg13g2_mux2_1``    1      4.80         2
``xor2``    ``sg13g2_xor2_1``    1      3.84         2
``buf``     ``sg13g2_buf_4``     1      3.84         2
``tielo``   ``sg13g2_tielo``     4      1.92         2
``tiehi``   ``sg13g2_tiehi``     1      1.92         2
==========  ===================  =====  ===========  ====

The first row holds ``flop_0``, the gate and ``flop_1`` (44.64 um), and the
second the logic cells and the ties (42.24 um). A module is therefore 44.64 x
7.56 um, and its cells cover 86.88 x 3.78 = 328.41 um2.

The logic cells have 22 inputs. With the data inputs of both flops, 24 inputs
are held low, and the gate's enable is held high by the tie-high. The tie-lows
are sized for all 25 tied inputs, as when the enable was tied low: the
Liberty's fanout limit of 8 makes that four tie-low cells, each with at most 8
loads, so a fix that ties an input low again still finds room on them. No
input goes to a supply rail, so a fix can lift any input from its tie in
metal. The tie-high drives the gate's enable alone. The outputs of spare
cells drive nothing.

The flops and the gate are connected as follows.

============================  ==================================================
pin                           net
============================  ==================================================
flop ``D``                    tie-low
flop ``RESET_B``              ``func_rst_n``, the output of ``u_rst_ctrl.u_bypass``,
                              which resets every functional register
flop ``CLK``                  the module's gate, ``GCLK``
flop ``SCE``                  ``scan_en``
flop ``SCD`` and ``Q``        one of the seven ``clk`` chains
gate ``CLK``                  ``clk``, a sink of the clock tree like the units'
                              gates
gate ``GATE``                 the module's tie-high
gate ``SCE``                  ``scan_en``
============================  ==================================================

The gate's enable is tied high, so the gate passes the clock in every mode
and the spare flops are clocked and timed like every other flop. Runs r85 to
r91 had the enable tied low, with the gate closed in function and opened by
``scan_en`` in shift. Sign-off's timer derives a gate's output from its clock
and enable pins alone and gives it no clock when either is constant 0, whatever
its test enable. The 136 spare flops then had no clock in any mode, shift
included, the 92 scan inputs behind them stayed unconstrained, and a chain that
started at a spare flop left its ``scan_in`` port with no timed path, which
failed the input delays of ``scan_in[0]`` and ``scan_in[2]`` once release
2.0's pins were taken (see the run record of release 3.0).

In function and MBIST each spare flop holds 0: it resets to 0 with
``func_rst_n``, which is held through every MBIST run, and with its data input
low it loads 0 at every edge. In scan shift ``scan_en`` selects the scan input
and the flops shift in their chain. In capture ``scan_en`` is 0, the gate is
open and each spare flop loads its data input, so it captures 0 whatever was
shifted into it; a pattern reads 0 at every spare flop's place. ``make
scan-capture`` shifts 1 into every spare flop, gives one capture edge and
checks that each reads 0. ``test_mode`` routes ``rst_n`` to ``func_rst_n`` as
for every functional register. A fix that needs state takes a spare flop with
its clock already built and moves the flop's data input to the new logic in
metal. A fix that uses the gate as a clock gate also moves the gate's enable
from the tie-high to its condition in metal, which makes the gate a clock gate
like the units' gates.

The open gates add clock power. At the Liberty's typical corner and 115 MHz,
each spare flop's clock pin takes 0.021 pJ a cycle (0.0105 pJ on each edge,
data and output at 0), each gate's clock output 0.015 pJ, and each gated
clock net, two flop clock pins of 2.9 fF and about 3 fF of wire, 0.013 pJ at
1.2 V. The estimate is 136 x 0.021 + 68 x (0.015 + 0.013) = 4.76 pJ a cycle,
or 0.55 mW: about 0.22 mW in the gates and their nets, which sign-off counts
as clock power, and 0.33 mW in the flops' clock pins, which it counts with the
registers. Against run r90 (5.73 mW of clock power, 77.68 mW in all) that
gives about 5.95 mW and 78.2 mW. Run r97 measured 78.95 mW: the spare gates
added 0.22 mW as estimated, the spare flops 0.64 mW against 0.33 mW, and a
clock tree of 88 more buffers 0.42 mW (the run record gives the split).

The modules are placed at fixed (FIRM) sites after the floorplan, before
global placement, so that placement works around them and the clock tree and
the scan stitching take them in like any other cell. The spare flops are
stitched by place with every other ``clk`` flop, so each of the seven ``clk``
chains grows by about two flops for every seven modules. Chain 7 is unchanged.

Grid and pitch
~~~~~~~~~~~~~~

Every standard cell must stand within 250 um of a module's centre, measured
Manhattan between the centres. The points within a Manhattan distance ``a`` of
a centre form a diamond, a square turned by 45 degrees with a diagonal of
``2a``. The modules therefore stand on a diagonal lattice, at ``(x0 + i * a,
y0 + j * a)`` with ``i + j`` even. Any point lies in a square of side ``a``
with two lattice points at opposite corners, at ``(0, 0)`` and ``(a, a)``
relative to the square, and is within ``a`` of one of them, because ``x + y``
and ``2a - x - y`` cannot both exceed ``a``. Each lattice point covers ``2 *
a**2``, twice what a square grid of the same reach covers.

The pitch ``a`` is 240 um, the 250 um rule less 10 um. A module's centre can
stand up to 8.04 um from its lattice point, 3.78 um for its own half height,
3.78 um for the snap to the rows and 0.48 um for the snap to the sites.

A lattice point that falls on a macro, its halo or the keep-out moves to the
nearest free standard-cell rows. A coverage pass over the free rows then adds
a module wherever a point of the rows is left farther than 250 um from every
module centre.

===========================================  ===========================
quantity                                     value
===========================================  ===========================
standard-cell rows, release 2.0's floorplan  2,559,826 um2 in 1,090 rows
area covered by one module, ``2 * a**2``     115,200 um2
modules for the rows alone                   22.2
modules for the whole core                   39.2 (4,510,808 um2)
lattice points over the core                 52
estimate with the coverage pass              60 to 66
modules of release 3.0 (run r97)             68
===========================================  ===========================

The rows alone would need 22.2 modules if their diamonds did not overlap, but
the lattice must reach within 10 um of every edge of the core. The core,
2693.76 x 1674.54 um, spans 12 pitches across and 7 up, which gives 13 x 8
lattice nodes and 52 lattice points. The macros, their halos and the gaps
between back-to-back macros hold no rows, about 42% of the core less the
keep-out. Points moved off them leave parts of their diamonds uncovered, and
the coverage pass adds modules there. On the rows of release 2.1's layout, a
trial of the lattice and the coverage pass at five offsets of the lattice,
outside the flow, came to 60 to 66 modules. Each module holds five tie cells,
so the estimate is 300 to 330 tie cells among 1,140 to 1,254 spare cells,
with 120 to 132 spare flops.

The layout of release 3.0 (run r97) has 68 modules. Of its 59 lattice points,
36 moved off macros, halos, the keep-out and the port cells, none was dropped,
and the coverage pass added 9. The farthest of 67,460 points sampled every 10
um along the free rows stands 244.8 um from a module centre. The 68 modules hold 1,292 spare
cells (340 tie cells and 136 spare flops) and 22,332 um2. The spare flops join
the seven ``clk`` chains, which hold 1,029 or 1,030 flops each, and chain 7
keeps its 65.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

Utilization is counted as in *Congo-FPE floorplan and power*, cells and
macros over the core less its part of the keep-out (4,453,550 um2), and
must stay within half a point of 54% with the spares counted. Release 2.0
reads 53.8% (773,214 um2 of standard cells, r77 and r82). Release 2.1's
synthesized cells are 745 um2 smaller than release 2.0's (2,168,911 against
2,169,657 um2 with the macros), and the tree and repair took 19.0% of the
cells and scan flops on release 2.0's layout, which gives about 772,300 um2
for release 3.0 without the spares.

==========================================  ====================================
quantity                                    value
==========================================  ====================================
standard cells without spares               about 772,300 um2
macros (12)                                 1,623,459 um2
utilization without spares                  53.8%
spare cells of 60 to 66 modules             19,705 to 21,675 um2
utilization with spares                     54.2% to 54.3%
bound                                       53.5% to 54.5%
==========================================  ====================================

On the routed layout of run r97 the standard cells cover 787,402 um2 with the
spares, and the utilization is 54.1% with them and 53.6% without, by the
layout check.

The spare gates add one sink of the clock tree for each module, and the spare
flops two loads of the ``scan_en`` tree. Their buffers fall within the tree
and repair allowance. The layout check's bound of 54.5% holds with 0.2 points
to spare.

Delay of a spare
~~~~~~~~~~~~~~~~

A fix that takes a spare gate up to 250 um from the net that it changes adds a
wire of up to 250 um from the net to the spare's input, the spare itself, and
a wire of up to 250 um back to the receiving pin. ``make spare-delay``
(``scripts/spare_delay.py``) derives the added delay at the slow corner from
the kit's slow Liberty, the wire settings of ``flow/rc.tcl`` and the
extraction of a signed-off layout. The figures below come from release 2.1's
sign-off, run r83, with ``LAYOUT_BUILD=build/nonrev`` and
``LAYOUT_RUN=build/signoff/congo_fpe_nonrev``.

Such nets route on Metal2 and Metal3. The flow's settings are the platform's
correlated figures, and sign-off extracts with the kit's rules and scales the
capacitance by 1.12 at the slow corner. The extracted figures are fitted over
the 1,171 nets of 100 um or more that route on Metal2 and Metal3 alone, with
their routed lengths from the DEF.

==========  ============  ==========  ================  ===============
layer       flow          flow        extracted,        extracted,
            (ohm/um)      (fF/um)     slow (ohm/um)     slow (fF/um)
==========  ============  ==========  ================  ===============
Metal2      2.535         0.169       0.436             0.129
Metal3      1.543         0.183       0.442             0.149
signal      2.073         0.173
per via                               20.1              0.208
==========  ============  ==========  ================  ===============

The flow's resistance is 3.5 to 5.8 times the extracted one, and its
capacitance 1.2 to 1.3 times. The derivation takes the extracted figures,
because sign-off's slack rests on them, with the larger of the two layers
each way (0.442 ohm/um and 0.149 fF/um), the route at its Manhattan length and
four vias a wire (a Via1 and a Via2 at each end) lumped at the driving end.
The net's driver and the receiving cell are ``sg13g2_nand2_1``, a gate of
drive 1 like most of the netlist, with a 0.1 ns input slew and a 10 fF load.
Each cell is timed on its worst arc, rising or falling, at the slew that
reaches it, and a wire's slew adds as ``ln 9`` times its Elmore delay. The
total carries the 5% late derate of the constraints. The kit's Liberty and the
platform's copy, which the flow and sign-off read, give the same figures for
these cells.

====================  ======  ======  =====  ======  =========  =====  =========
spare at 250 um (ns)  driver  wire    spare  wire    receiver   total  total,
                              out            back                      flow rc
====================  ======  ======  =====  ======  =========  =====  =========
``sg13g2_inv_2``      0.296   0.006   0.301  0.006   0.035      0.676  0.855
``sg13g2_nand2_2``    0.296   0.006   0.378  0.006   0.055      0.778  0.969
``sg13g2_nor2_2``     0.296   0.006   0.425  0.006   0.071      0.845  1.027
``sg13g2_a21oi_1``    0.279   0.006   0.636  0.006   0.122      1.100  1.331
``sg13g2_o21ai_1``    0.281   0.006   0.718  0.006   0.139      1.207  1.450
``sg13g2_mux2_1``     0.291   0.006   0.533  0.006   0.049      0.928  1.087
``sg13g2_xor2_1``     0.296   0.006   0.643  0.006   0.119      1.123  1.350
``sg13g2_buf_4``      0.283   0.006   0.350  0.006   -0.006     0.670  0.806
====================  ======  ======  =====  ======  =========  =====  =========

The wires themselves add only 6 ps each. The delay comes from their
capacitance, 37 fF for 250 um, which the net's driver must now carry (0.28 to
0.30 ns) and which the spare drives back at the slow input slew that the
driver gives it. The receiver's column is the change of its delay with its
input slew. The weakest kinds take longest, the OAI21 and AOI21 of drive 1
and the XOR2.

=================  =====  =====  =====  =====  =====
added delay (ns)   50 um  100    150    200    250
                          um     um     um     um
=================  =====  =====  =====  =====  =====
``inv``            0.188  0.304  0.424  0.547  0.676
``nand2``          0.254  0.381  0.510  0.640  0.778
``nor2``           0.282  0.425  0.567  0.704  0.845
``aoi21``          0.360  0.549  0.737  0.917  1.100
``oai21``          0.404  0.608  0.814  1.010  1.207
``mux2``           0.444  0.573  0.698  0.813  0.928
``xor2``           0.391  0.581  0.768  0.944  1.123
``buf``            0.286  0.386  0.484  0.577  0.670
=================  =====  =====  =====  =====  =====

A fix may need any kind, so the delay that a spare at 250 um adds is taken as
1.21 ns, that of the OAI21. A route 10% longer than its Manhattan length adds
about 0.07 ns to a NAND2. The flow's wire figures would give 1.45 ns, so the
router's own timing of a fix reads later than sign-off.

The setup endpoints of release 2.1's sign-off (func mode, slow corner) are
grouped by the unit of their register, the macro of their pin or the output
ports. Five groups have endpoints with less slack than 1.21 ns.

=======================  =========  ===========  ==============
group                    endpoints  worst slack  under 1.21 ns
                                    (ns)
=======================  =========  ===========  ==============
``u_walker`` macro pins  928        +0.217       74
``u_cfg``                1,296      +0.292       13
``u_sec_mon``            402        +0.335       62
``u_prot``               3,741      +1.108       1
``u_act``                543        +1.201       2
=======================  =========  ===========  ==============

Every other group has 1.22 ns or more, the walker's own registers +1.223 ns,
``u_seq`` +1.396 ns, the lanes +1.794 ns and the output ports +2.179 ns. The
walker's pins are the address, data, mask and enable pins of ``sec_tab``,
``lsp_tab0`` and ``lsp_tab1`` and the enables of ``pw_tab0`` and ``pw_tab1``.
In ``cfg`` they are the configuration response (``second_data``) and the
parser (``pstate``, ``target``, ``status``), in ``sec_mon`` the served
section (``above_last``, ``applied``, ``event_section``, ``event_level``), in
``prot`` ``write_event`` and in ``act`` one bit each of ``acf_slot0`` and
``acf_slot1``. A fix whose changed net ends at one of these endpoints needs
base layers, unless a nearer spare of a faster kind fits its slack in the
table by distance. The worst walker pin into ``sec_tab`` has less slack than
any kind but the inverter adds at 50 um.

The groups are those of release 2.1's layout. On release 3.0's own sign-off
(run r97, ``make spare-delay`` on its layout and run) the fit of the
extraction gives 1.267 ns for the OAI21 at 250 um and 0.700 ns for the buffer,
and no endpoint has less slack: the worst are ``u_cfg`` at +1.544 ns
(``second_data``), ``u_sec_mon`` at +1.623 ns and the walker's macro pins at
+1.705 ns.

``make spare-splice`` checks the derivation on a copy of release 3.0's routed
database. It takes the walker's worst setup endpoint on the router's
extraction and the buffer of the nearest module. On run r97 that is
``A_ADDR[4]`` of ``lsp_tab0`` and ``spare_42_buf_0``, 253.9 um away. The
buffer's input leaves its tie for the net, and the pin moves to the buffer's
output, in metal alone. The routed splice left no violation and added 0.652 ns
at the slow corner (slack +1.713 ns before and +1.061 ns after on that
extraction), against 0.700 ns that the derivation gives for a buffer at 250
um, which takes both wires at full length and a drive-1 driver. On run r90 the
same check took ``spare_49_buf_0``, 148.8 um from ``A_ADDR[5]`` of
``sec_tab``, and added 0.269 ns.

Pins, port cells and port wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip top owns the pin positions, so release 3.0 and every later base
layout keeps release 2.0's pins. Run r90 ran the pin placer on release 2.1's
netlist, which orders the pins by the netlist, and 353 of the 393 signal pins
moved along their edges. The pins now come from a pin table,
``flow/pin_table.tsv``, which ``scripts/pin_table.tcl`` writes from release
2.0's routed database (``make pin-table-update``) and which is committed
with it. The table holds three kinds of row:

==========  ==================================================================
row         fields
==========  ==================================================================
``pin``     port, direction, placement status, layer and box of every signal
            pin, 393 in all (``rst_n`` is FIRM, the others PLACED)
``cell``    port, instance, master, origin, orientation and pin of every cell
            on the port's net, 360 in all; 35 inputs that the function leaves
            unread have none, ``jtag_trst_n`` has two buffers and ``clk``
            its trunk root and the sram feeder
``wire``    port, path, layer, wire type, non-default rule and items of the
            port net's routed wire, 3,220 paths in all
==========  ==================================================================

The floorplan places every pin from the table. The port buffers that global
placement adds take the table's masters, places and orientations, FIRM and
do-not-touch, before the incremental global placement, and the port nets are
do-not-touch from then on, so that no repair buffers them again. Where
release 2.0 has two cells on a port's net, as on ``jtag_trst_n``, a second
buffer is added beside the first and the loads are shared between them. The
spare modules keep clear of the port cells' places. The roots of the ``clk``
and ``jtag_tck`` trees and the sram feeder take their places after the tree
is built. Before global routing each port net takes release 2.0's wire from
the table as FIXED wiring, which the router routes around, and the trunk
redraw leaves those wires as they are. Each pin's wire to its cells, and with
it the pin's antenna figures in the abstract, is then release 2.0's. The
scan chains keep their eight ports and their lengths; the stitching follows
placement, so a chain can start at a spare flop, which the enable tie lets
sign-off time.

Checks
~~~~~~

Besides the sign-off command, release 3.0 is held by the module distance
check (every standard cell within 250 um of a module centre), the module check
(each module's cells and ties, its gate a sink of the clock tree with its
enable on the module's tie-high, each spare flop behind its module's gate and
in a chain), the capture check of the spare flops (``make scan-capture``), the
pin table check (``make pin-table``: the committed table against release
2.0's layout, and release 3.0's pins, port cells and port wires against the
table), the abstract comparison with release 2.0 in the hand-off check, and
the layout check's utilization on the placed design.

Release 3.1
-----------

Release 3.1 changes one behaviour of the protection unit, review entry N8 of
*Congo-FPE design review*, and makes the change in the metal layers alone on
release 3.0's routed database, from its spare cells. Release 3.0's base
layers then serve both releases. Releases 2.0, 2.1 and 3.0 stay
signed off with their figures.

Function
~~~~~~~~

==========================================  ==========================  ==========================================
case                                        release 3.0                 release 3.1
==========================================  ==========================  ==========================================
write clears ``enable``, group on           working path, idle, no      working path, idle, and a command:
protection (idle or WTR)                    command                     ``selected`` 0, the working member of the
                                                                        written word, reason 3 (disabled)
write clears ``enable``, group on working   working, idle, no command   unchanged
(idle or hold-off)
write sets ``enable``, or leaves it         as the table of rows        unchanged
``id`` bits 15:8                            version 2                   version 3
==========================================  ==========================  ==========================================

Every other port and register behaves as in release 3.0, and *Congo-FPE
interface* (section Protection) gives the behaviour of each release. Reason 3
is unused before release 3.1. The command names the working member of the
written word, so a write that clears ``enable`` and changes the members names
the new working member. Writes, like every grant of the protection unit, wait
for room in the command queue (two free entries when an update is in flight,
one otherwise), so the new command never overflows it. The group event that
the change of ``selected`` queues is release 3.0's. A group disabled after a
switch sends the switch's command (reason 0) and then the disable's (reason
3). A group that reverts before the disable is on the working path when the
write is evaluated and sends no reason-3 command. Evaluations after the write
see the group disabled, and re-enabling sends no command.

Sources
~~~~~~~

Release 3.0's ``rtl/``, ``tb/``, model and scripts stay as they are, so
``make`` still builds release 3.0's database. The change is a patch of the
RTL, the model and the bench in ``eco/v31/``, applied forward by ``make
v31-src`` to a copy in ``build/v31/src``. Release 2.0's reversed copy names
release 2.1's two patches (``eco/rtl.patch`` and ``eco/tb.patch``) and never
sees the new ones (review entry U1). From release 4.0 on, the sources hold
release 3.1's function and the patches of ``eco/v31/`` are taken out again
for releases 2.0, 2.1 and 3.0 instead (section *Release 4.0*, review entry
V1).

The RTL patch states the function that the metal builds, gate for gate. The
read data, the held write and the written word are registers, which
equivalence treats as free, so the term is written from the registers that
the metal taps:

* ``u_prot``: ``disable_command = (update_op == OP_WRITE) && old_selected &&
  !cfg_held_data[36]`` is ORed into ``write_command`` and both
  ``write_reason`` bits. A write sends no other command and its reason is 0,
  so the command carries reason 3. The term does not name ``old_enable``: a
  group on the protection path is enabled in every reachable state, but the
  metal leaves that factor out, so the RTL does too.
* ``u_cfg``: the ``id`` value of index 0 reads version 3. In the netlist this
  sets bit 8 of the response's second beat on the load of a local read of
  index 0 with status 0, which is the function of that value.

Before any routing, ``make v31-change-equiv`` applies the change to release
3.0's netlist and proves it equal to the patched RTL; release 3.0's netlist
unchanged fails the same proof.

Metal change
~~~~~~~~~~~~

``eco/v31/metal.tcl`` lists the change pin by pin. It takes the logic from the
two spare modules nearest to the changed flops, ``spare_65`` (centre 2129.3,
1425.1 um; 15 to 45 um from the three protection flops) and ``spare_35``
(1087.7, 1103.8 um; 126 um from the nand3 that ends ``second_data[8]``). No
flop and no gate enable is used, so each module's ``GATE`` stays on its
tie-high, and every spare input that the change does not use stays on its tie.
The table gives the change as signed off; section Attempts gives the two
earlier forms of the ``id`` term.

==========================  ======================================================
spare cell                  function
==========================  ======================================================
``spare_65_nand2_0``        !(write op & ``old_word[37]``)
``spare_65_nor2_0``         ``disable_command``: that term low and ``cfg_held_data[36]`` low
``spare_65_mux2_0``         ``write_command`` D: old D, or the term while it is high
``spare_65_nor2_1``         with ``spare_65_inv_0``: ``write_reason[0]`` D, old D or the term
``spare_65_inv_0``
``spare_65_inv_1``          with ``spare_65_oai21_0``: ``write_reason[1]`` D, old D or the term
``spare_65_oai21_0``
``spare_35_nand2_0``        !(``net3784`` & ``net13210``)
``spare_35_inv_1``          ``net3784`` & ``net13210``, the ``id`` term
``spare_35_inv_0``          ``_15828_`` (the ``ais_div`` term of bit 8) inverted
``spare_35_nor2_0``         new input B of ``_37057_``: the ``ais_div`` term and not the
                            ``id`` term, driving the wire back
==========================  ======================================================

``net2697`` is ``update_op == OP_WRITE``, ``_10140_`` is ``old_word[37]``,
``net3784`` is the response load (``_15407_`` through a buffer) and
``net13210`` is index 0, not waiting, status 0 and a read. Each was read back
from the netlist as a function of its registers before it was chosen. The
``id`` term enters the last nand3 at input B, whose path has the most setup
slack of the three (+2.177 ns, against +1.885 and +1.566 ns at A and C on
run r97's parasitics); at the flop's D pin it would have followed the
critical path.

The metal stage (``make v31-metal``, ``mk/v31_metal.mk``) applies the change
file to release 3.0's routed database and writes release 3.1's:

#. the router moves each listed pin and writes the changed nets, with the
   pins that each keeps, gains and loses;
#. a net that loses a pin loses what touches that pin and then every dead end
   that touches no kept pin, one after the other; wire on a held layer, and
   what touches it, stays;
#. in a scratch design read from that DEF every other net is made special,
   its wires held, and the kept wiring of each net that gains a pin is held
   the same way; each gained pin is routed as a branch onto the nearest piece
   of its net's kept wire, new nets are routed whole, on Metal2 to Metal4,
   without timing and with antennas cured by bridges alone;
#. the new wiring is spliced into release 3.0's DEF text, where every other
   line stays as it is, and each branch is joined to a point of its kept wire
   by a segment of its own, since extraction joins no two pieces that touch
   through a patch alone;
#. the router reads the DEF back, writes the stage database, and checks the
   rules on the changed nets and on the whole design, and antennas;
#. every net of the two DEFs is compared: the nets whose wiring differs must
   be the changed nets, no shape of a held layer may change, no cell may
   move, and each changed net must join its pins without patches.

A tie's strap runs from cell to cell over the inputs it ties, so once an input
leaves the tie the strap still covers its pin, and the router finds no access
to it. Such a tie is routed again whole on Metal2 and Metal3 between its
remaining pins instead of losing its stub alone, and none reaches a held
layer: ``spare_65_low_1`` in the change as signed off, and ``spare_35_low_1``
as well in its first form.

Nets and loads
~~~~~~~~~~~~~~

The change moves 35 pins. It changes 24 nets, and no other net may be
rerouted:

* 5 tapped nets keep their wiring and gain a branch: ``net2697``,
  ``_10140_``, ``u_prot.cfg_held_data[36]`` (two branches), ``net3784`` and
  ``net13210``;
* 4 nets lose the flop or gate pin at their end and gain a spare input:
  ``_19967_``, ``_15092_``, ``_15093_`` and ``_15828_``;
* 4 tie-low nets lose the pins that leave them: ``spare_65_low_0`` and
  ``_2`` and ``spare_35_low_0`` lose only their stubs, and
  ``spare_65_low_1``, whose strap ran over those pins, is routed again whole
  (section Metal change; found on the first route, after the estimate);
* 11 nets are new, ``v31_*``.

The estimate below was written for the first form of the change, with 31 pin
moves and 24 nets (the tie-high ``spare_65_high_0`` in place of
``v31_disable_command`` at the mux, and three cells for the ``id`` term in
place of four). The change as signed off was estimated again with the same
script, and no figure of the table moved by more than 0.003 pF or 0.003 ns.

``make v31-estimate`` gives each touched net's fanout, load and driver slew
at the slow corner before and after the change, on wires estimated from
placement, against the sign-off limits (fanout 8, 0.3 pF and 2.507 ns from the
slow Liberty). No net reaches a limit, so none is tapped behind a spare buffer
(review entry U5). The largest loads after the change:

============================  =======  ========  ========  ==========  ==========
tapped net                    fanout   before    after     slew        slew
                                       (pF)      (pF)      before      after
============================  =======  ========  ========  ==========  ==========
``u_prot.cfg_held_data[36]``  4 to 6   0.040     0.086     0.266 ns    0.547 ns
``net2697``                   3 to 4   0.023     0.059     0.214 ns    0.407 ns
``_10140_``                   6 to 7   0.025     0.056     0.253 ns    0.412 ns
``net3784``                   6 to 7   0.081     0.088     0.091 ns    0.097 ns
``net13210``                  6 to 7   0.026     0.037     0.220 ns    0.285 ns
============================  =======  ========  ========  ==========  ==========

Timing estimate
~~~~~~~~~~~~~~~

Each changed path's slack at the slow corner is release 3.0's on run r97's
parasitics less the delay of the spare cells at their distance, from the
spare-delay fit (section Delay of a spare), with 0.06 ns for each second
stage in the module (an inverter) and 0.15 ns for an and-or stage:

===================================  ========  ==============================  =========
path                                 r97       added                           estimate
===================================  ========  ==============================  =========
old D to ``write_command``           +4.252    mux2 at 35 um: 0.45             +3.80
old D to ``write_reason[0]``         +4.420    nor2 at 54 um, inverter: 0.35   +4.07
old D to ``write_reason[1]``         +5.453    inverter at 51 um, oai21: 0.35  +5.11
``old_word[37]`` to the three D      +4.103    nand2 at 149 um, nor2, mux2     +3.4
``_15828_`` to ``second_data[8]``    +2.177    inverter at 126 um, aoi21:      +1.44
                                               0.68 + 0.06
``net13210`` to ``second_data[8]``   +2.15     aoi21 at 50 and 126 um: 0.53,   +1.58
                                               its own new load: 0.04
``net3784`` to ``second_data[8]``    +3.21     aoi21 at 80 and 126 um: 0.65    +2.56
paths through the tapped nets        +1.566    a branch of 7 to 45 fF          +1.54
===================================  ========  ==============================  =========

The worst estimate is +1.44 ns, on the ``ais_div`` term of bit 8. The worst
path of release 3.0 (+1.544 ns, into ``second_data[15]``) does not pass the
change. Hold only gains: every changed path gains cells, and the new ``id``
term passes the hold cells of bit 8.

Attempts
~~~~~~~~

The goals below were fixed from this estimate before the first run and were
not changed. The setup goal, +1.42 ns, bounds the path of the ``ais_div``
term of bit 8 through the ``id`` term's cells, which is the only changed path
near it. Three forms of that term were routed, each proved equal to the
patched RTL before routing:

==================================  ======  ============  ==============================
form of the ``id`` term             run     estimate      measured, slow corner
==================================  ======  ============  ==============================
inverter and aoi21 (the estimate    r101    +1.44 ns      +1.406 ns into
above)                                                    ``second_data[8]``: 14 ps short
mux2 passing the ``ais_div`` term   r102    +1.52 ns      +1.313 ns: the mux2_1 took
while the term is low                                     0.52 ns with a 0.42 ns slew at
                                                          its input, where the fit
                                                          assumes 0.1 ns
inverter and nor2_2 driving the     r103                  the path no longer the worst
wire back, the term from a nand2                          of ``second_data[8]``, whose
and an inverter                                           worst is +1.554 ns; the design's
                                                          worst +1.542 ns
==================================  ======  ============  ==============================

On r101 the first leg of the path, ``_37051_`` (a nand2_1) driving 126 um of
wire to the module, took 0.48 ns and the aoi21_1 driving the wire back 0.25
ns; the fit had taken both legs as driven by stronger cells. The third form
puts the module's nor2_2 on the wire back. To keep the 24 changed nets, the
``write_command`` mux takes the term on its second input, where it had the
module's tie-high: the mux then gives the term while the term is high, the
same function.

Goals
~~~~~

The goals of ``signoff/congo_fpe_v31.toml`` are fixed from this estimate,
before the first ECO run:

========================  =========  =====================================================
goal                      bound      derivation
========================  =========  =====================================================
``cells_added``           0          metal alone: no cell, filler or tie added, removed,
``cells_removed``         0          resized or moved
``cells_resized``         0
``cells_moved``           0
``nets_rerouted``         24         the nets listed above, and no neighbour
setup slack               +1.42 ns   the smaller of r97's +1.544 ns and the worst estimate
                                     (+1.44 ns), less 20 ps
hold slack                +0.052 ns  r97's +0.072 ns less 20 ps
========================  =========  =====================================================

Checks
~~~~~~

Besides the sign-off command, with its frozen table on release 3.0's routed
DEF, release 3.1 is held by the change proved on release 3.0's netlist before
routing (``make v31-change-equiv``, with release 3.0's netlist unchanged
failing the same proof), the estimate against the sign-off limits (``make
v31-estimate``, refusing a ninth load on a net at fanout 8), the metal stage's
net-by-net comparison with release 3.0's DEF (``make v31-metal-fails`` plants a
moved cell, a neighbour's wire, a Metal5 wire and a branch joined by a patch
alone), the spare check with the used cells, the capture of the 136 spare
flops, the pin table check, the abstract held equal to release 3.0's, the
spare list with the used cells marked, and the layer-by-layer comparison of
the GDS with release 3.0's (``make v31-masks``), besides the checks of every
release. The fails cases of the spare check, the capture, the abstract, the
spare list and the masks run together as ``make v31-checks-fails``, on
release 3.0's layout with a test change of two spare cells; the pin table
check runs its own.

Release 4.0
-----------

Release 4.0 is release 3.1's function laid out afresh for a core clock of 140
MHz (7.142 ns), a second speed grade beside the 115 MHz releases. It keeps
release 3.0's outline, macro places and orientations, halos, keep-out, pins
with their port cells and port wires, taps, supply grid and clock plan, so its
abstract equals release 3.0's and it fits the same place in a chip top.
*Congo-FPE floorplan and power* holds for it except where this section
differs. Releases 2.0 to 3.1 were signed off with their figures (runs r104 to
r107) in the same make signoff. The sign-off configuration of the grade is
``congo_fpe_140``, with limits of its own for the period.

The sources are release 3.1's. Both grades build from one frozen RTL with
release 3.1's reset values, ``id`` reads version 3, and the testbench is the
one that signed off release 3.1. The tick dividers therefore reset to their
counts for 115 MHz, which software rewrites for 140 MHz as *Congo-FPE
integration notes* states. A timing change of the RTL is made only when a
routed path report shows that placement and repair cannot close a path. It is
then a patch of its own, applied to a copy, which the same bench passes with
the same cycle figures.

The figures below that rest on release 3.0's layout come from its sign-off
run r106, whose routed layout is r97's, timed at 8.695 ns. At 7.142 ns every
setup check of that layout loses 8.695 - 7.142 = 1.553 ns, and every hold
check is unchanged. These figures plan the layout, and the run of release 4.0
replaces them.

Clocks and modes
~~~~~~~~~~~~~~~~

================================  =====================  =====================
item                              releases 3.0 and 3.1   release 4.0
================================  =====================  =====================
``clk`` in ``func``, ``capture``  8.695 ns (115 MHz)     7.142 ns (140 MHz)
and ``mbist``
``clk`` in ``shift``              40 ns                  40 ns
``jtag_tck``                      40 ns                  40 ns
uncertainty, setup and hold       0.26 ns, 0.05 ns       0.26 ns, 0.05 ns
port budgets                      as the requirements    the same, in ns
                                  give them, in ns
``walk_cycles`` limit             4,200 cycles, 36.5 us  4,200 cycles, 30.0 us
``ais_cycles`` limit              14 cycles, 122 ns      14 cycles, 100 ns
================================  =====================  =====================

The port budgets stay in nanoseconds, because the delays of the neighbouring
blocks do not shrink with this clock, so each functional port keeps 1.553 ns
less of the period inside the block. The cycle limits stay in cycles.
Release 3.0's bench measured 3,086 and 9 cycles (r106), which are 22.0 us and
64 ns at 7.142 ns. The mode constraints take the period of the grade, and the
one-period bounds of the crossings follow it. No exception is added for the
grade.

The design description of the grade gives ``clk`` a period of 7.142 ns, so
every bench run of sign-off, the power workload and MBIST included, runs at
140 MHz. The project's MBIST run with a stuck bit in each macro takes the same
period, and scan shift runs at 40 ns in both grades. The four-state reset
bench is part of the locked testbench and clocks ``clk`` at its own 8.695 ns.
That run has no cell delays, so its outcome does not depend on the period,
but it is listed as open for the grade.

Path budgets
~~~~~~~~~~~~

The figures below are read from the kit's Liberty, for the SRAMs at slow (1.08
V, 125 C) and fast (1.32 V, -55 C) and for the standard cells at slow (1.08 V,
125 C) and fast (1.32 V, -40 C), at slews of 0.06 ns. The SRAM clock pins of
r106 have slews of 0.04 to 0.07 ns at slow. The registers are scan flops
(``sg13g2_sdfrbpq_1`` and ``sg13g2_sdfrbp_1``), with a setup time of 0.35 ns
at slow and 0.14 ns at fast and a clock-to-output delay of 0.31 to 0.35 ns at
slow and 0.14 to 0.16 ns at fast.

A read into the pin register needs the access time with its 5% late derate,
the register's setup time and the 0.26 ns of uncertainty. Each macro type is
taken at the largest read-data load of r106, the wire of its largest net from
sign-off's extraction and two register inputs of 2.6 fF. The rows "left" give
the period less that need, with no SRAM clock lead and no wire delay.

===============================  ==========  ==========  ==========  ==========
read (ns)                        512x64      64x64       256x48      2P 512x32
===============================  ==========  ==========  ==========  ==========
load (fF)                        15.4        29.3        28.5        12.4
access, slow                     6.473       5.248       5.352       6.605
1.05 x access + 0.35 + 0.26      7.407       6.121       6.231       7.546
left of 8.695 ns, slow           +1.288      +2.574      +2.464      +1.149
left of 7.142 ns, slow           -0.265      +1.021      +0.911      -0.404
access, fast                     2.378       1.923       1.960       2.412
left of 7.142 ns, fast           +4.248      +4.726      +4.687      +4.212
===============================  ==========  ==========  ==========  ==========

At 7.142 ns a read from a 512x64 table or a queue needs the SRAM clock lead
at slow, at least 0.27 or 0.40 ns of it as setup reads it, before the wire.
The 64x64 and 256x48 reads meet the period without a lead, and at fast every
read has more than 4.2 ns.

A path into a macro has ``T - 0.26 - t_setup - L`` for the launching
register's clock-to-output delay, its logic and its wire, where ``L`` is the
lead, because the macro's clock edge comes ``L`` before the registers'. The
setup times of the macro inputs are negative except at the enables.

===========================  ==========  ==========  ==========  ==========
macro input (ns)             setup,      hold,       setup,      hold,
                             slow        slow        fast        fast
===========================  ==========  ==========  ==========  ==========
address                      -0.59       0.84        -0.18       0.34
data and mask                -0.79 to    1.01 to     -0.22 to    0.36 to
                             -0.88       1.05        -0.25       0.38
``MEN`` and ``WEN``          0.45        0.37 to     0.20 to     0.17 to
                                         0.38        0.21        0.18
``REN``                      0.12        0.41        0.09        0.19
===========================  ==========  ==========  ==========  ==========

At 7.142 ns and a lead of 0.80 ns this leaves 6.67 ns to an address pin,
6.87 to 6.96 ns to a data or mask pin and 5.63 ns to ``MEN`` or ``WEN``,
1.553 ns less than at 8.695 ns with the same lead.

Every port is registered at the block edge, and its budget is the part of the
period that the chip takes. The part left inside the block shrinks by
1.553 ns.

==============  ======  ========  ========  ==================  =======  =======
interface       budget  inside,   inside,   worst port, r106    slow,    slow,
                (ns)    8.695 ns  7.142 ns                      8.695    7.142
                                                                ns       ns
==============  ======  ========  ========  ==================  =======  =======
CC receive      3.5     5.195     3.642     ``cc_rx_valid``     +1.624   +0.071
actions         3.5     5.195     3.642     ``act_ready``       +1.934   +0.381
section status  4.7     3.995     2.442     ``sec_fault[51]``   +1.623   +0.070
protection      4.7     3.995     2.442     ``prot_ready``      +1.710   +0.157
configuration   4.3     4.395     2.842     ``cfg_in_valid``    +1.823   +0.270
AC faults       3.9     4.795     3.242     ``acf_ready``       +1.637   +0.084
==============  ======  ========  ========  ==================  =======  =======

The outputs have more slack. The worst is ``prot_data``, at +2.100 ns in
r106 and +0.547 ns at 7.142 ns.

The table gives the worst endpoint of each class of path in r106, and its
slack with the same layout and lead timed at 7.142 ns. The ``capture`` and
``mbist`` modes give the same figures as ``func`` in every class. At fast the
worst of a class can lie in another group.

====================  =============  ========  ========  ========  ========
class                 worst group,   slow,     slow,     fast,     fast,
                      slow           8.695     7.142     8.695     7.142
                                     ns        ns        ns        ns
====================  =============  ========  ========  ========  ========
register to register  ``u_cfg``      +1.544    -0.009    +5.826    +4.273
macro reads           ``evq_ram``    +1.798    +0.245    +5.939    +4.386
macro address pins    ``lsp_tab0``   +1.705    +0.152    +5.773    +4.220
macro data pins       ``lsp_tab0``   +1.841    +0.288    +5.799    +4.246
macro mask pins       ``lsp_tab0``   +2.421    +0.868    +6.028    +4.475
macro enables         ``pw_tab1``    +1.981    +0.428    +5.908    +4.355
macro BIST pins       ``lsp_tab1``   +2.615    +1.062    +6.100    +4.547
input ports           ``sec_fault``  +1.623    +0.070    +2.892    +1.339
output ports          ``prot_data``  +2.100    +0.547    +3.127    +1.574
====================  =============  ========  ========  ========  ========

Release 3.0's layout timed at 7.142 ns would miss by 9 ps, at one endpoint of
``u_cfg`` (``pstate[0]`` to ``second_data[15]``). The reads, the address and
data pins and the input ports would keep 0.07 to 0.29 ns at slow.
The fast corner keeps more than 1.3 ns in every class. Release 4.0 is placed
and repaired at 7.142 ns from release 3.1's netlist, and the worst paths
above are the ones that its run record compares with r106.

SRAM clock lead
~~~~~~~~~~~~~~~

The lead ``L`` of a macro is the mean latency of the ``clk`` registers less
the latency of the macro's clock pin, both read late at slow, as the clock
tree stage counts it. Setup reads the macro's clock late and the capturing
register's early, 5% each way on the branches that they do not share, so a
read sees less than ``L``. The Liberty estimate above against r106's read
slack gives 0.54 ns for ``lsp_tab0`` (+1.826 - 1.288) and 0.65 ns for
``evq_ram`` (+1.798 - 1.149), where the flow counts 0.812 and 0.838 ns. The
early capture, the late launch and the read-data wire thus take 0.19 to
0.27 ns. The clock tree stage makes the lead with delay buffers ahead
of the register tree. Each nanosecond that it adds to ``L`` reaches a read as
0.95 / 1.05 = 0.905 ns and costs a path into a macro a full nanosecond,
because that path is launched late.

For each macro the read bound is the lead at which its worst read in r106
would have zero slack at 7.142 ns, ``L - (S_read - 1.553) / 0.905``, and the
input bound is the lead at which its worst input path would, ``L + S_input -
1.553``. Both take r106's lead ``L`` from the SRAM clock report of its layout
after the ECO stage, on the router's extraction, and the slacks ``S`` from
sign-off at slow.

==============  ======  ======  ========  =======  ===================  =======
macro           lead,   lead,   read,     read     worst input,         input
                slow    fast    r106      bound    r106                 bound
==============  ======  ======  ========  =======  ===================  =======
``cc_bank0``    0.947   0.362   +2.036    0.41     enable +3.573        2.97
``cc_bank1``    0.949   0.364   +2.045    0.41     enable +3.275        2.67
``cc_bank2``    1.012   0.427   +2.136    0.37     BIST +3.645          3.10
``cc_bank3``    1.011   0.425   +2.134    0.37     enable +3.424        2.88
``sec_tab``     0.797   0.250   +2.964    none     address +1.853       1.10
``lsp_tab0``    0.812   0.261   +1.826    0.51     address +1.705       0.96
``lsp_tab1``    0.813   0.262   +1.842    0.49     address +1.716       0.98
``pw_tab0``     0.973   0.403   +2.100    0.37     address +2.166       1.59
``pw_tab1``     0.945   0.370   +2.061    0.38     address +1.918       1.31
``prot_tab``    1.065   0.392   +3.068    none     enable +3.458        2.97
``evq_ram``     0.838   0.283   +1.798    0.57     data +2.216          1.50
``actq_ram``    0.934   0.354   +1.828    0.63     address +3.409       2.79
==============  ======  ======  ========  =======  ===================  =======

The window for 7.142 ns runs from 0.63 ns, the read bound of ``actq_ram``, to
0.96 ns, the input bound of ``lsp_tab0``. The ``lsp_tab0`` path carries 1.05
ns of hold-repair delay cells in r106 (the run record of release 3.0), and
``lsp_tab1``'s worst path 1.28 ns. With that delay off the path, as the hold
plan below requires, the upper bound becomes ``sec_tab``'s 1.10 ns, whose
worst address path has no delay cell in that record. At fast the lead is
0.31 to 0.42 times the slow lead, and every read and input path keeps more
than 4.2 ns at 7.142 ns, so at fast the lead matters for hold alone (see
`Hold at the SRAM inputs`_).

Release 3.0 required 0.75 ns, for the slow-corner hold of a data pin driven
straight from a register. No SRAM input has such a path in r106, whose worst
hold at an SRAM input at slow is +0.564 ns (``A_DIN[41]`` of ``cc_bank1``),
so slow hold does not bound the lead.

The clock tree stage adds delay buffers ahead of the register tree only while
the latest SRAM clock pin leads the register mean by less than
``sram_clock_offset_min`` on placement estimates, so the setting is a floor
that raises a shorter lead and leaves a longer one. In r106 that check read
0.889 ns and added no buffer, and after routing the leads were 0.797 to
1.065 ns, each inside its own macro's bounds in the table. At those leads the
walker's tables and the queues keep +0.15 to +0.30 ns at slow on both sides.
The ``lsp_tab0`` read keeps +0.273 ns and its address +0.152 ns, the
``evq_ram`` read +0.245 ns, the ``actq_ram`` read +0.275 ns and the
``sec_tab`` address +0.300 ns. The ``lsp_tab0`` read and address paths
balance at 0.75 ns, with +0.22 ns each.

The floor is 0.75 ns at the check, where the ``lsp_tab0`` read and address
paths balance. The tree of release 4.0 reaches 0.765 ns there with no delay
buffer. A floor of 0.80 ns, tried first (run r112), added one delay buffer
between the ``clk`` pin and the register tree's root, which changed the
cells and wire of the ``clk`` port net from release 2.0's and with them the
pin's antenna figures. Routing took 0.09 ns off the smallest lead of r106
(0.889 to 0.797 ns), so a tree at the floor gives about 0.67 to 0.68 ns for
the latest macro, inside the window with about 0.03 ns to its lower bound.

==============================  ================  ================
clock tree setting (ns)         release 3.0       release 4.0
==============================  ================  ================
``sram_clock_offset_min``       0.85              0.75
``sram_clock_offset_required``  0.75              0.65
``sram_clock_offset_max``       1.1               0.95
==============================  ================  ================

The SRAM clock report marks a macro short when its lead is under
``sram_clock_offset_required``, the read bound rounded up by 20 ps, and over
when its lead exceeds ``sram_clock_offset_max``, the input bound of
``lsp_tab0`` rounded down. At r106's leads the report would mark four macros
over (``cc_bank2``, ``cc_bank3``, ``pw_tab0`` and ``prot_tab``), whose own
input bounds are 1.59 ns or more. A mark matters on ``sec_tab``,
``lsp_tab0``, ``lsp_tab1``, ``pw_tab1`` and ``evq_ram``, and the run record
gives the slack of each marked macro's input paths.

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

Hold does not depend on the period, and the lead gives the SRAM inputs their
hold. At fast the lead of r106 is 0.250 to 0.427 ns, while the pins need about
0.36 ns at fast at sign-off's uncertainty (section *What the pins need at
fast*), so hold repair still adds delay at some pins. The read data loses the
lead from its hold, but its hold at fast in r106 is at least +1.44 ns.

Release 3.0's worst setup paths carry the delay cells of hold repair. The
run record of release 3.0 gives the delay-cell delay on the worst path of each
group of r97, whose layout r106 signed off.

========================  ===============  ===============
group                     delay cells,     worst at 7.142
                          slow (ns)        ns, slow (ns)
========================  ===============  ===============
``u_sec_mon``             1.56             +0.070
``u_cc_rx``               1.33             +0.071
``lsp_tab1`` pins         1.28             +0.163
``lsp_tab0`` pins         1.05             +0.152
output ports              0.94             +0.547
``u_cfg``                 0.71             -0.009
lanes                     0.69             +0.420
``u_act``                 0.67             +0.084
========================  ===============  ===============

Each of these exceeds what its group has left at 7.142 ns. The delay is more
than the endpoint itself needs. ``A_ADDR[6]`` of ``lsp_tab0`` keeps +0.739 ns
of hold at fast with its 1.05 ns of delay cells, and the delay cells of the
kit take 0.46 to 0.48 times as long at fast as at slow (Liberty), so it would
keep at least about +0.25 ns without them.

The hold plan of release 4.0 therefore puts delay only on the short path's
own branch, after the last fork towards a setup endpoint of the long path, and
never on a segment that a long path shares. Where the short and the long path
are one path, as from a port to the register at its pin (``sec_fault[51]``
keeps +0.495 ns of hold at fast behind 1.56 ns of delay cells), the delay is
sized to that path's own hold at fast and must fit its setup slack at slow.
The flow's hold repair chooses the places of its delay cells itself and does
not enforce this plan. The run record gives, for each group's worst setup
path, its delay-cell delay against r106, and lists the groups whose worst
path still carries delay cells.

Repair in the flow times hold at the SRAM clock pins with 0.2 ns of
uncertainty, 0.15 ns above sign-off's 0.05 ns. The extra 0.15 ns is kept. On
the layout of r106 the router's timing after the ECO stage, on its own
extraction with the flow's uncertainty, and sign-off's timing, with 0.05 ns,
give these worst hold slacks at the inputs of each macro at fast:

==============  ==========  ==========  ==========
macro           router,     sign-off    sign-off
                0.2 ns      0.05 ns     less router
==============  ==========  ==========  ==========
``cc_bank0``    +0.113      +0.198      0.085
``cc_bank1``    +0.116      +0.195      0.079
``cc_bank2``    +0.124      +0.245      0.121
``cc_bank3``    +0.186      +0.295      0.109
``sec_tab``     +0.349      +0.423      0.074
``lsp_tab0``    +0.332      +0.372      0.040
``lsp_tab1``    +0.376      +0.416      0.040
``pw_tab0``     +0.250      +0.342      0.092
``pw_tab1``     +0.204      +0.313      0.109
``prot_tab``    +0.327      +0.391      0.064
``evq_ram``     +0.354      +0.430      0.076
``actq_ram``    +0.115      +0.198      0.083
==============  ==========  ==========  ==========

If both timers read the same delays, sign-off would read 0.15 ns more than the
router at every macro. It reads 0.040 to 0.121 ns more, so the router reads
these pins 0.03 to 0.11 ns optimistic at fast. Cut to sign-off's 0.05 ns, the
flow would repair to a slack that sign-off reads up to 0.11 ns lower, which
the 0.15 ns margin of repair alone would have to cover. The worst pins of the
two reports need not be the same pins, and sign-off's cover all four modes.
The extra uncertainty costs setup only where its delay lands on a shared
segment, which the rule above forbids.

Power, IR drop and supply current
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power workload stays the bench run ``mbist``, which runs the same cycles
at 7.142 ns. The energy of each cycle does not change with the clock, so the
dynamic power scales with the frequency, by 8.695 / 7.142 = 1.2174, and the
leakage does not.

=============================  ===========  ===========
power, typical (mW)            r106,        estimate,
                               115 MHz      140 MHz
=============================  ===========  ===========
internal                       74.865       91.144
switching                      4.068        4.952
leakage                        0.014        0.014
total                          78.947       96.11
of it, macros                  66.244       80.65
of it, clock network           6.494        7.91
=============================  ===========  ===========

At 1.2 V the peak of 96.1 mW draws 80.1 mA on each rail. The static drop
scales with the current. Run r106 reads 0.45% on VDD and 0.43% on VSS at peak,
and 0.56% and 0.53% at 1.25 times peak, so release 4.0 is expected at about
0.55% and 0.52% at peak and 0.68% and 0.65% at 1.25 times peak, against the
limit of 2%. The worst grid element of r106, a Metal1 rail of VDD, carries
50.2% of its limit at 78.95 mW and reaches it at 157.3 mW. At 96.1 mW it is
expected at 61% of the limit, and the first limit stays 1.64 times above the
estimated peak and above the grid's design point of 150 mW. The IR drop and
the supply current are measured on the 140 MHz run.

That expectation holds only while the tree's placement stays like r106's. A
Metal1 rail carries to the two rail stacks at the ends of its piece the
current of the cells between them, and a clock buffer of drive 16 that no
clock gate stops draws 0.07 to 0.09 mW at the peak workload, as much as 15
to 20 scan flops. The first layouts of the grade (r112, r113) had the tree's
``clkbuf_2_0_0_clk`` and a gated branch's root beside the west third's SRAM
feeder, on one VSS piece below ``cc_bank2``, and that piece reached its limit
at 114 to 115 mW. From release 4.0 on, no two such buffers share a rail
piece of either supply: the clock tree stage moves a buffer of the tree that
does two rows at a time, up to eight rows, and fails if one still shares a
piece after repair. The SRAM feeders and the port's cells keep their places.
Releases 2.0 to 3.1 keep their layouts, on which two pieces each hold two
such buffers and every element reaches its limit above the design point.

Spare cells at 7.142 ns
~~~~~~~~~~~~~~~~~~~~~~~

Release 4.0 keeps release 3.0's module lattice and module contents, so every
standard cell stands within 250 um of a module, the gates are tied open and
the spare flops are in the chains. A spare at 250 um adds 0.662 ns as a
buffer and 1.190 ns as an OAI21, the slowest kind, on release 4.0's own
extraction at the slow corner (section *Delay of a spare*; 0.700 and
1.267 ns on r106's). At 7.142 ns the worst path of most groups below keeps
neither. The share of endpoints whose sign-off slack at slow exceeds each,
from release 4.0's layout (run r116, ``make spare-delay``):

========================  =========  ==========  ==========  ==========
group                     endpoints  worst at    over 0.662  over 1.190
                                     7.142 ns    ns          ns
========================  =========  ==========  ==========  ==========
``u_act``                 544        +0.215      88.2%       74.3%
``u_walker``              3,324      +0.224      87.7%       81.0%
``u_seq``                 337        +0.237      81.9%       78.9%
lanes 0 to 3              4,238      +0.411      89.3%       84.7% to
                                                             89.3%
``u_prot``                3,741      +0.421      97.7%       97.5%
``u_cfg``                 1,296      +0.431      94.6%       87.6%
``u_sec_mon``             402        +0.445      98.3%       76.1%
``u_walker`` macro pins   928        +0.468      98.2%       88.5%
``u_seq`` macro pins      107        +0.635      99.1%       92.5%
output ports              158        +0.665      100.0%      70.3%
``u_cc_rx``               313        +1.142      100.0%      97.4%
========================  =========  ==========  ==========  ==========

The groups are those of the spare-delay report, which files each port input
under the unit of its register. The macro pins of ``u_act``, the lanes and
``u_prot`` keep +1.28 ns or more and ``u_mbist`` +2.87 ns. The table of r106
at 7.142 ns that stood here before the first layout gave the same groups at
the top, with ``u_cfg`` at -0.009 ns. *Congo-FPE integration notes* names
the groups whose fixes need base layers.

Checks
~~~~~~

The run of release 4.0 checks the SRAM clock report against the window above
at both corners, sign-off's slack on the read and input paths of each macro,
and each group's worst setup path with its delay-cell delay against r106. The
power, IR drop and supply current are measured on the bench run ``mbist`` at
7.142 ns, MBIST passes on the final netlist at the same period, and the scan
shift passes at 40 ns. The abstract is compared with release 3.0's, pins, shapes, taps and
antenna figures included.

Release 4.1
-----------

Release 4.1 is release 4.0 with three faults mended, laid out afresh by release
4.0's recipe and signed off at both grades. The layout is placed and repaired
at 7.142 ns, and the sign-off configurations ``congo_fpe_140`` (7.142 ns) and
``congo_fpe`` (8.695 ns) judge the same routed database, each with its own
limits, bench period and power run. The outline, macro places, pins with their
port cells and port wires, taps, supply grid, clock plan, spare lattice and
the settings of section *Release 4.0* stand, so the abstract equals release
3.0's. ``id`` reads version 3, as on releases 3.1 and 4.0.

The mends are these, each carried by release 4.1 alone:

- Protection. A configuration write that changes a group's ``enable`` queues a
  group event whatever the client defect (section *Protection*).
- MBIST status. Each run reports its own result: the controller raises the
  acknowledge only once the march runs, and the TAP clears its copy of done on
  a new acknowledge and takes the result when done rises, or when done is
  already 1 with a new acknowledge (section *Clocks, resets and modes*).
- Abstract. The LEF abstract closes every block layer over the outline outside
  the keep-out and leaves the keep-out open on every layer (*Congo-FPE
  integration notes*, section *Outline, pins and keep-out*).

The bench run ``prot`` meets a disable with the marked evaluation at every
spacing from six cycles before the failure to twelve after it and during a
stall of ``prot_ready``, and ``mbist_flags`` makes runs one after another by
the integration notes' procedure. Each mend has a planted fault that puts the
old logic back, which sign-off's fault check requires the bench to catch.

The layout follows release 4.0's recipe with these rules:

- Synthesis builds its operators as release 4.0's synthesis built them, from
  that synthesis's record, so that a change of a few flops and gates leaves
  the rest of the mapping as it was.
- Hold is repaired with no margin on the placement estimates after the clock
  tree, to 0.05 ns on the global routes, and to 0.05 ns in the ECO rounds on
  the extraction, scaled at each corner as sign-off scales it. The SRAM clock
  pins carry 0.1 ns of hold uncertainty before extraction and 0.2 ns on the
  extraction (section *SRAM clock offset*).
- The flow constraints time the shift ports against the core period with the
  shift budget's 8 ns inside the block, or the whole period where it is
  shorter, so their delay outside the block is never under 0.
- A port net with several cells gets one port buffer before its cells take
  release 2.0's places.
- The rail spread repeats on the legal places, and the spread clock buffers
  then stay FIRM.
- The SRAM branch's buffers keep their input pins 1 um clear of the rail via
  stacks under the supply straps, so that the clock trunk reaches them at its
  double width.

Releases 2.0 to 4.0 and the ECOs of releases 2.1 and 3.1 are built and signed
off by ``make signoff`` at commit d6073a6. Their make files and sign-off
configurations stand in ``eco/``, beside the patches, and are not part of the
build of this release.
