--- a/tb/congo_fpe_tb.sv
+++ b/tb/congo_fpe_tb.sv
@@ -1029,10 +1029,12 @@
 
       // a reset that is low from time 0 makes no edge in a two-state simulation, so a flop behind a closed clock
       // gate would keep its initial value; the core therefore leaves its first clear before rst_n is asserted
+      // A random start can fall inside an MBIST run, which holds the ports closed for up to 5,650 cycles,
+      // so the wait covers one whole run and the clear after it.
       rst_request = 1;
       while (!cc_rx_ready) begin
         @(negedge clk);
-        if (cycle > 2000) fail("the ports never opened after power-up");
+        if (cycle > 8000) fail("the ports never opened after power-up");
       end
       rst_request = 0;
       trst_request = 0;
@@ -1512,6 +1514,14 @@
       int sessions[6];
       sec_write(7, 1);
       power_on();
+
+      // id: version 2, the lane count that the session range gives
+      cfg_read(T_CONTROL, 0, word);
+      if (word[15:8] != 8'd2 || word[31:16] != 16'hCF9E || word[63:32] != 0)
+        fail($sformatf("id reads %h, expected version 2 and 0xCF9E", word));
+      cfg_read(T_SESSION, int'(word[7:0]) * 512 - 1, stale);
+      cfg_read(T_SESSION, int'(word[7:0]) * 512, stale, 1);
+
       sessions = '{0, 1, 2, 3, 5, model.sessions - 1};
       model.exact_overruns = 1;
       for (int i = 0; i < 6; i++) cfg_check(T_CONTROL, i);
@@ -2758,8 +2768,14 @@
       void'(post_write(T_SECTION, 57, section_word(241, 1)));
       void'(post_write(T_SECTION, 58, section_word(242, 1)));
       void'(post_write(T_SECTION, 62, section_word(244, 1)));
+      void'(post_write(T_SECTION, 63, section_word(245, 1)));
+      void'(post_write(T_LSP, 246, lsp_word(0, 0, 0, 0, 0, 1, 112, 0)));
+      void'(post_write(T_LSP, 247, lsp_word(0, 0, 0, 0, 0, 1, 112, 1)));
+      void'(post_write(T_SECTION, 59, section_word(246, 1)));
+      void'(post_write(T_SECTION, 51, section_word(247, 1)));
       void'(post_write(T_GROUP, 110, group_word(240, 241, 0, 20, 1)));
       void'(post_write(T_GROUP, 111, group_word(242, 243, 20, 30, 1)));
+      void'(post_write(T_GROUP, 112, group_word(246, 247, 1, 1, 1)));
       cfg_drain();
 
       // cycles from posting a request to its last beat, on an idle port
@@ -2773,19 +2789,422 @@
       lead_write = request_cycle[id] - posted;
       settle();
 
-      // timer sweep
-      set_divider(2, 1024);
-      wait_phase(2, 600, 700);
+      // timer sweep, with a tick every 768 cycles, which the 512-cycle sweep and the marked groups never overrun
+      set_divider(2, 768);
+      wait_phase(2, 350, 450);
       void'(sec_set(62, 1));
       settle();
       sweep_races();
       race_summary(0, 3);
+      sweep_nonrevertive();
+      marked_timers();
+      sweep_wtr_zero();
 
       // walker updates, with the ticks stopped
       set_divider(2, 24'hFFFFFF);
       wait_cycles(600);
       walker_races();
       race_summary(4, RACE_KINDS - 1);
+      walker_nonrevertive();
+      nonrevertive_return();
+      restore_meets_failure();
+    endtask
+
+    // direct checks of a group's commands and state
+    function automatic void check_commands(int g, int earlier, int added, int reason, bit selected, string what);
+      bit [31:0] words[$];
+      words = board.got_list[PORT_PROT][g];
+      if (words.size() != earlier + added)
+        fail($sformatf("%s: %0d protection commands for group %0d, expected %0d", what, words.size() - earlier, g, added));
+      if (added > 0 && (words[words.size() - 1][27:26] != reason || words[words.size() - 1][24] != selected))
+        fail($sformatf("%s: group %0d command %h, expected reason %0d to the %s path", what, g, words[words.size() - 1],
+                       reason, selected ? "protection" : "working"));
+    endfunction
+
+    task automatic check_group(int g, bit selected, bit [1:0] phase, int timer, string what);
+      bit [63:0] word;
+      cfg_read(T_GROUP, g, word);
+      if (word[37] != selected || word[39:38] != phase || (timer >= 0 && word[47:40] != timer))
+        fail($sformatf("%s: group %0d reads selected %0d, phase %0d, timer %0d, expected %0d, %0d, %0d", what, g, word[37],
+                       word[39:38], word[47:40], selected, phase, timer));
+    endtask
+
+    // read as soon as the command has left, ahead of the evaluation that the group event's pass marks
+    task automatic check_switched(int g, bit selected, string what);
+      bit [63:0] word;
+      read_group(g, word);
+      if (word[37] != selected || word[39:38] != PHASE_IDLE)
+        fail($sformatf("%s: group %0d reads selected %0d, phase %0d after its command, expected %0d, idle", what, g, word[37],
+                       word[39:38], selected));
+    endtask
+
+    // a write of wtr 255 at an offset from the sweep's read of group 100 in wait-to-restore, judged by the model, by the
+    // word read back and by the order of the two
+    task automatic wtr_race(int timer, int offset);
+      int kind;
+      longint tick;
+      longint anchor;
+      longint sampled_at;
+      int taken;
+      int earlier;
+      bit write_first;
+      bit [63:0] data;
+      bit [63:0] seen;
+      string what;
+      group_word_t before_word;
+      kind = (timer > 1) ? 2 : 3;
+      tick = prot_ticks;
+      while (prot_ticks == tick) @(sampled);
+      anchor = prot_sweep_start + 2 * 100;
+      before_word = model.grp[100];
+      what = $sformatf("wtr 255 written at offset %0d to the sweep's read with timer %0d", offset - race_late[kind], timer);
+      if (!before_word.selected || before_word.phase != PHASE_WTR || before_word.timer != timer)
+        fail($sformatf("%s: group 100 is not in wait-to-restore with that timer", what));
+      earlier = board.got_list[PORT_PROT][100].size();
+      data = group_word(244, 245, 0, 255, 1);
+      race_request(100, 1, data, -1, 0, anchor, offset, sampled_at, taken, seen);
+      if (taken != offset) fail($sformatf("%s: the write was taken at offset %0d, not %0d", what, taken, offset));
+      wait_until(anchor + 80);
+      settle();
+      race_check(kind, 100, data, taken);
+      write_first = taken < race_late[kind];
+
+      // a tick that reads timer 1 before the write reverts, as any tick of a revertive group does
+      if (write_first || timer > 1) begin
+        check_commands(100, earlier, 0, 0, 0, what);
+        check_group(100, 1, PHASE_IDLE, -1, what);
+      end else begin
+        check_commands(100, earlier, 1, 1, 0, what);
+        check_group(100, 0, PHASE_IDLE, -1, what);
+      end
+      if (trace) note($sformatf("%s: %0d commands", what, board.got_list[PORT_PROT][100].size() - earlier));
+    endtask
+
+    // from non-revertive back to a wait-to-restore time, both paths good
+    task automatic wtr_restore(int wtr);
+      string what;
+      what = $sformatf("wtr %0d written to a non-revertive group on protection", wtr);
+      wait_phase(2, 350, 450);
+      cfg_write(T_GROUP, 100, group_word(244, 245, 0, wtr, 1));
+      settle();
+      check_group(100, 1, PHASE_WTR, wtr, what);
+    endtask
+
+    // group 100 non-revertive at the sweep: both orders of a write and a tick, then the table's rows
+    task automatic sweep_nonrevertive();
+      int earlier;
+      longint tick;
+      longint tick_at;
+      longint sampled_edge;
+      if (race_late[2] != PROT_SWEEP_LAG + 1 || race_late[3] != PROT_SWEEP_LAG + 1)
+        fail($sformatf("requests from offsets %0d and %0d follow the sweep's read of group 100, but the model's tick from %0d",
+                       race_late[2], race_late[3], PROT_SWEEP_LAG + 1));
+
+      // wait-to-restore with timer 2, from working idle
+      void'(sec_set(62, 0));
+      settle();
+      cfg_write(T_GROUP, 100, group_word(244, 245, 0, 2, 0));
+      cfg_write(T_GROUP, 100, group_word(244, 245, 0, 2, 1));
+      earlier = board.got_list[PORT_PROT][100].size();
+      void'(sec_set(62, 1));
+      settle();
+      check_commands(100, earlier, 1, 0, 1, "working failure with hold-off 0");
+      wait_phase(2, 350, 450);
+      void'(sec_set(62, 0));
+      settle();
+
+      wtr_race(2, race_late[2] - 1);
+
+      // 254 stays a time, and 255 written in wait-to-restore leaves it
+      wtr_restore(254);
+      earlier = board.got_list[PORT_PROT][100].size();
+      cfg_write(T_GROUP, 100, group_word(244, 245, 0, 255, 1));
+      settle();
+      check_commands(100, earlier, 0, 0, 0, "wtr 255 written in wait-to-restore");
+      check_group(100, 1, PHASE_IDLE, -1, "wtr 255 written in wait-to-restore");
+
+      wtr_restore(2);
+      wtr_race(2, race_late[2]);
+
+      // with timer 1, a write in each of the three slots before and after the sweep's read, taken at every cycle
+      for (int offset = race_late[3] - 6; offset < race_late[3] + 6; offset++) begin
+        if (model.grp[100].selected) begin
+          wtr_restore(1);
+        end else begin
+          // back to protection, then wait-to-restore from the working path's recovery
+          earlier = board.got_list[PORT_PROT][100].size();
+          cfg_write(T_GROUP, 100, group_word(244, 245, 0, 1, 1));
+          void'(sec_set(62, 1));
+          wait_words(PORT_PROT, 100, earlier + 1, 1000);
+          check_switched(100, 1, "working failure with hold-off 0 and wtr 1");
+          settle();
+          check_commands(100, earlier, 1, 0, 1, "working failure with hold-off 0 and wtr 1");
+          check_group(100, 1, PHASE_IDLE, -1, "working failure with hold-off 0 and wtr 1");
+          void'(sec_set(62, 0));
+          settle();
+          check_group(100, 1, PHASE_WTR, 1, "working recovery with wtr 1");
+        end
+        wtr_race(1, offset);
+      end
+      note($sformatf("wtr 255 written at offsets %0d to %0d to the sweep's read with timer 1, each as the model predicts",
+                     -6, 5));
+
+      // working path rows with wtr 255: hold-off and switch
+      wait_phase(2, 350, 450);
+      cfg_write(T_GROUP, 100, group_word(244, 245, 1, 255, 1));
+      earlier = board.got_list[PORT_PROT][100].size();
+      void'(sec_set(62, 1));
+      settle();
+      check_group(100, 0, PHASE_HOLD_OFF, 1, "working failure with hold-off 1 and wtr 255");
+      tick = prot_ticks;
+      while (prot_ticks == tick) @(sampled);
+      tick_at = cycle;
+      wait_words(PORT_PROT, 100, earlier + 1, 1000);
+      check_commands(100, earlier, 1, 0, 1, "hold-off expiry with wtr 255");
+      check_window("switch at the tick that ends hold-off, wtr 255", board.got_cycle[PORT_PROT][100][earlier] - tick_at, 1,
+                   512 + 64);
+      settle();
+      check_group(100, 1, PHASE_IDLE, -1, "hold-off expiry with wtr 255");
+
+      // working recovers: no command and no group event, at the pass's evaluation and at the next tick
+      wait_phase(2, 350, 450);
+      void'(sec_set(62, 0));
+      settle();
+      tick = prot_ticks;
+      while (prot_ticks == tick) @(sampled);
+      wait_phase(2, 350, 450);
+      settle();
+      check_commands(100, earlier + 1, 0, 0, 0, "working recovery with wtr 255");
+      check_group(100, 1, PHASE_IDLE, -1, "working recovery with wtr 255");
+
+      // protection fails: revert at once
+      sampled_edge = sec_set(63, 1);
+      wait_words(PORT_PROT, 100, earlier + 2, 1000);
+      check_commands(100, earlier + 1, 1, 2, 0, "protection failure with wtr 255");
+      check_window("revert on a protection failure with wtr 255", board.got_cycle[PORT_PROT][100][earlier + 1] - sampled_edge, 1,
+                   100);
+      settle();
+      check_group(100, 0, PHASE_IDLE, -1, "protection failure with wtr 255");
+      void'(sec_set(63, 0));
+      settle();
+    endtask
+
+    // passes mark group 100 in wait-to-restore and group 112 in hold-off, both with timer 1, between two ticks, and only
+    // the second tick ends either
+    task automatic marked_timers();
+      int earlier[2];
+      longint tick;
+      longint tick_at;
+      longint next_at;
+      string what;
+      what = "marked evaluations with timer 1";
+      earlier[0] = board.got_list[PORT_PROT][100].size();
+      earlier[1] = board.got_list[PORT_PROT][112].size();
+      wait_phase(2, 350, 450);
+      cfg_write(T_GROUP, 100, group_word(244, 245, 0, 1, 1));
+      void'(sec_set(62, 1));
+      wait_words(PORT_PROT, 100, earlier[0] + 1, 1000);
+      check_switched(100, 1, "working failure with hold-off 0 and wtr 1");
+      settle();
+      check_commands(100, earlier[0], 1, 0, 1, "working failure with hold-off 0 and wtr 1");
+      check_group(100, 1, PHASE_IDLE, -1, "working failure with hold-off 0 and wtr 1");
+
+      // both timers loaded once the sweep has passed both groups
+      tick = prot_ticks;
+      while (prot_ticks == tick) @(sampled);
+      tick_at = prot_sweep_start;
+      wait_until(tick_at + 2 * 112 + 16);
+      void'(sec_set(62, 0));
+      void'(sec_set(59, 1));
+      settle();
+      check_group(100, 1, PHASE_WTR, 1, "working recovery with wtr 1");
+      check_group(112, 0, PHASE_HOLD_OFF, 1, "working failure with hold-off 1");
+
+      // a pass over every member with the defects it holds
+      void'(post_write(T_SECTION, 62, section_word(244, 1)));
+      void'(post_write(T_SECTION, 63, section_word(245, 1)));
+      void'(post_write(T_SECTION, 59, section_word(246, 1)));
+      void'(post_write(T_SECTION, 51, section_word(247, 1)));
+      cfg_drain();
+      settle();
+      check_commands(100, earlier[0] + 1, 0, 0, 0, what);
+      check_commands(112, earlier[1], 0, 0, 0, what);
+      check_group(100, 1, PHASE_WTR, 1, what);
+      check_group(112, 0, PHASE_HOLD_OFF, 1, what);
+      if (cycle >= tick_at + model.prot_div + 2 * 100)
+        fail($sformatf("%s: the next sweep reached group 100 before the marked groups were read", what));
+
+      // the next tick ends both
+      while (prot_ticks == tick + 1) @(sampled);
+      next_at = cycle;
+      wait_words(PORT_PROT, 100, earlier[0] + 2, 1000);
+      check_switched(100, 0, "wait-to-restore of 1 after marked evaluations");
+      wait_words(PORT_PROT, 112, earlier[1] + 1, 1000);
+      check_switched(112, 1, "hold-off of 1 after marked evaluations");
+      check_commands(100, earlier[0] + 1, 1, 1, 0, "wait-to-restore of 1 after marked evaluations");
+      check_commands(112, earlier[1], 1, 0, 1, "hold-off of 1 after marked evaluations");
+      check_window("revert at the sweep's read after marked evaluations", board.got_cycle[PORT_PROT][100][earlier[0] + 1] - next_at,
+                   2 * 100, 2 * 100 + 32);
+      check_window("switch at the sweep's read after marked evaluations", board.got_cycle[PORT_PROT][112][earlier[1]] - next_at,
+                   2 * 112, 2 * 112 + 32);
+      settle();
+      check_group(100, 0, PHASE_IDLE, -1, "wait-to-restore of 1 after marked evaluations");
+      check_group(112, 1, PHASE_IDLE, -1, "hold-off of 1 after marked evaluations");
+    endtask
+
+    // switch at once, then wtr 0 written: revert at once
+    task automatic sweep_wtr_zero();
+      int earlier;
+      int id;
+      string what;
+      what = "wtr 0 written to a non-revertive group on protection";
+      earlier = board.got_list[PORT_PROT][100].size();
+      wait_phase(2, 350, 450);
+      cfg_write(T_GROUP, 100, group_word(244, 245, 0, 255, 1));
+      void'(sec_set(62, 1));
+      wait_words(PORT_PROT, 100, earlier + 1, 1000);
+      check_switched(100, 1, "working failure with hold-off 0 and wtr 255");
+      settle();
+      check_commands(100, earlier, 1, 0, 1, "working failure with hold-off 0 and wtr 255");
+      check_group(100, 1, PHASE_IDLE, -1, "working failure with hold-off 0 and wtr 255");
+      void'(sec_set(62, 0));
+      settle();
+      id = post_write(T_GROUP, 100, group_word(244, 245, 0, 0, 1));
+      wait_response(id);
+      wait_words(PORT_PROT, 100, earlier + 2, 1000);
+      check_switched(100, 0, what);
+      check_commands(100, earlier + 1, 1, 1, 0, what);
+      check_window("revert on wtr 0 written", board.got_cycle[PORT_PROT][100][earlier + 1] - request_cycle[id], 1, 64);
+      settle();
+      check_group(100, 0, PHASE_IDLE, -1, what);
+    endtask
+
+    // group 110 in wait-to-restore: wtr 255 written well before the evaluation of its protection path's failure, in the
+    // cycles before it, which can meet it in one evaluation, and after it
+    task automatic walker_nonrevertive();
+      int offsets[6];
+      offsets = '{race_late[6] - 12, race_late[6] - 3, race_late[6] - 2, race_late[6] - 1, race_late[6], race_late[6] + 1};
+      foreach (offsets[i]) begin
+        int offset;
+        longint sampled_at;
+        int taken;
+        int earlier;
+        bit [63:0] seen;
+        bit [63:0] word;
+        string what;
+        group_word_t group;
+        offset = offsets[i];
+        void'(sec_set(56, 1));
+        settle();
+        void'(sec_set(56, 0));
+        settle();
+        group = model.grp[110];
+        if (!group.selected || group.phase != PHASE_WTR) fail("group 110 is not in wait-to-restore");
+        earlier = board.got_list[PORT_PROT][110].size();
+        race_request(110, 1, group_word(group.working, group.protection, group.hold_off, 255, 1), 57, 1, cycle + 40, offset,
+                     sampled_at, taken, seen);
+        settle();
+        what = $sformatf("wtr 255 written at offset %0d to the protection path's failure", taken);
+        check_commands(110, earlier, 1, 2, 0, what);
+        check_group(110, 0, PHASE_IDLE, -1, what);
+        cfg_read(T_LSP, 240, word);
+        if (word[59]) fail($sformatf("%s: the working member passes a client defect of 1", what));
+        void'(sec_set(57, 0));
+        settle();
+        cfg_write(T_GROUP, 110, group_word(group.working, group.protection, group.hold_off, group.wtr, 1));
+      end
+    endtask
+
+    // group 110 made non-revertive and parked on protection with both paths good
+    task automatic park(string what);
+      int earlier;
+      earlier = board.got_list[PORT_PROT][110].size();
+      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 255, 1));
+      void'(sec_set(56, 1));
+      wait_words(PORT_PROT, 110, earlier + 1, 1000);
+      check_switched(110, 1, what);
+      settle();
+      check_commands(110, earlier, 1, 0, 1, what);
+      check_group(110, 1, PHASE_IDLE, -1, what);
+      void'(sec_set(56, 0));
+      settle();
+      check_commands(110, earlier + 1, 0, 0, 0, what);
+      check_group(110, 1, PHASE_IDLE, -1, what);
+    endtask
+
+    // with the ticks stopped: wtr 0 brings a parked group back at once, and enable changes send nothing
+    task automatic nonrevertive_return();
+      int earlier;
+      int id;
+      bit [63:0] word;
+      string what;
+      park("group 110 parked before wtr 0");
+      what = "wtr 0 written to a parked group";
+      earlier = board.got_list[PORT_PROT][110].size();
+      id = post_write(T_GROUP, 110, group_word(240, 241, 0, 0, 1));
+      wait_response(id);
+      wait_words(PORT_PROT, 110, earlier + 1, 1000);
+      check_switched(110, 0, what);
+      check_commands(110, earlier, 1, 1, 0, what);
+      check_window("revert on wtr 0 written, ticks stopped", board.got_cycle[PORT_PROT][110][earlier] - request_cycle[id], 1, 64);
+      settle();
+      check_group(110, 0, PHASE_IDLE, -1, what);
+
+      // enable cleared on protection
+      park("group 110 parked before enable 0");
+      what = "enable cleared on a parked group";
+      earlier = board.got_list[PORT_PROT][110].size();
+      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 255, 0));
+      settle();
+      check_commands(110, earlier, 0, 0, 0, what);
+      cfg_read(T_GROUP, 110, word);
+      if (word[36] || word[37] || word[39:38] != PHASE_IDLE)
+        fail($sformatf("%s: group 110 reads enable %0d, selected %0d, phase %0d, expected the working path, idle", what,
+                       word[36], word[37], word[39:38]));
+
+      // a disabled group is not evaluated, so a working failure sends nothing
+      void'(sec_set(56, 1));
+      settle();
+      void'(sec_set(56, 0));
+      settle();
+      check_commands(110, earlier, 0, 0, 0, "working failure of a disabled group");
+
+      // enabled again with both paths good
+      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 255, 1));
+      settle();
+      check_commands(110, earlier, 0, 0, 0, "group 110 enabled again");
+      check_group(110, 0, PHASE_IDLE, -1, "group 110 enabled again");
+    endtask
+
+    // wtr 10 written to a parked group well before the evaluation of its protection path's failure and in the cycles that
+    // can meet it: the failure reverts at once with reason 2, and the group never waits to restore
+    task automatic restore_meets_failure();
+      int offsets[4];
+      offsets = '{race_late[6] - 12, race_late[6] - 2, race_late[6] - 1, race_late[6]};
+      foreach (offsets[i]) begin
+        longint sampled_at;
+        int taken;
+        int earlier;
+        bit [63:0] data;
+        bit [63:0] seen;
+        bit [63:0] word;
+        string what;
+        park($sformatf("group 110 parked before wtr 10 at offset %0d", offsets[i] - race_late[6]));
+        earlier = board.got_list[PORT_PROT][110].size();
+        data = group_word(240, 241, 0, 10, 1);
+        race_request(110, 1, data, 57, 1, cycle + 40, offsets[i], sampled_at, taken, seen);
+        what = $sformatf("wtr 10 written at offset %0d to the protection path's failure", taken - race_late[6]);
+        wait_words(PORT_PROT, 110, earlier + 1, 1000);
+        check_switched(110, 0, what);
+        settle();
+        check_commands(110, earlier, 1, 2, 0, what);
+        cfg_read(T_GROUP, 110, word);
+        if (word[36:0] != data[36:0] || word[37] || word[39:38] != PHASE_IDLE)
+          fail($sformatf("%s: group 110 reads %h, expected configuration %h on the working path, idle", what, word,
+                         data[36:0]));
+        void'(sec_set(57, 0));
+        settle();
+      end
     endtask
 
     // refresh
--- a/tb/fpe_model.sv
+++ b/tb/fpe_model.sv
@@ -22,7 +22,7 @@
   localparam bit [23:0] RESET_CC_DIV = 24'd115000;
   localparam bit [23:0] RESET_PROT_DIV = 24'd115000;
   localparam bit [31:0] RESET_AIS_DIV = 32'd115000000;
-  localparam bit [63:0] ID_WORD = 64'h0000_0000_CF9E_0100;
+  localparam bit [63:0] ID_WORD = 64'h0000_0000_CF9E_0200;
 
   typedef struct packed {
     bit [6:0]  reserved_high;
@@ -548,14 +548,17 @@
       emit_command(reason, selected, selected ? grp[g].protection : grp[g].working, g);
     endfunction
 
-    function void evaluate_group(int g, int after);
+    // one evaluation, marked or on a tick, keyed on the state and the wtr it reads
+    function void evaluate_group(int g, int after, bit tick = 0);
       bit old_selected;
       bit working_fails;
       bit protection_fails;
+      bit non_revertive;
       if (!grp[g].enable) return;
       old_selected = grp[g].selected;
       working_fails = sf_working[g];
       protection_fails = sf_protection[g];
+      non_revertive = grp[g].wtr == 8'd255;
       if (!grp[g].selected) begin
         if (grp[g].phase == PHASE_IDLE) begin
           if (working_fails && !protection_fails) begin
@@ -568,6 +571,8 @@
           end
         end else if (grp[g].phase == PHASE_HOLD_OFF) begin
           if (!(working_fails && !protection_fails)) grp[g].phase = PHASE_IDLE;
+          else if (tick && grp[g].timer == 1) switch_path(g, 1, 2'd0);
+          else if (tick && grp[g].timer > 1) grp[g].timer--;
         end
       end else begin
         if (grp[g].phase == PHASE_IDLE) begin
@@ -576,7 +581,7 @@
               switch_path(g, 0, 2'd2);
             end else if (grp[g].wtr == 0) begin
               switch_path(g, 0, 2'd1);
-            end else begin
+            end else if (!non_revertive) begin
               grp[g].phase = PHASE_WTR;
               grp[g].timer = grp[g].wtr;
             end
@@ -584,6 +589,9 @@
         end else if (grp[g].phase == PHASE_WTR) begin
           if (working_fails) grp[g].phase = PHASE_IDLE;
           else if (protection_fails) switch_path(g, 0, 2'd2);
+          else if (non_revertive) grp[g].phase = PHASE_IDLE;
+          else if (tick && grp[g].timer == 1) switch_path(g, 0, 2'd1);
+          else if (tick && grp[g].timer > 1) grp[g].timer--;
         end
       end
       finish_group(g, old_selected, after);
@@ -620,25 +628,7 @@
 
     // timer sweep of one group
     function void protection_tick(int g);
-      bit old_selected;
-      if (!grp[g].enable) return;
-      old_selected = grp[g].selected;
-      if (grp[g].phase == PHASE_HOLD_OFF) begin
-        if (grp[g].timer == 1) begin
-          if (sf_working[g] && !sf_protection[g]) switch_path(g, 1, 2'd0);
-          else grp[g].phase = PHASE_IDLE;
-        end else if (grp[g].timer > 1) begin
-          grp[g].timer--;
-        end
-      end else if (grp[g].phase == PHASE_WTR) begin
-        if (grp[g].timer == 1) begin
-          if (!sf_working[g]) switch_path(g, 0, 2'd1);
-          else grp[g].phase = PHASE_IDLE;
-        end else if (grp[g].timer > 1) begin
-          grp[g].timer--;
-        end
-      end
-      finish_group(g, old_selected, -1);
+      evaluate_group(g, -1, 1);
       drain();
     endfunction
 
