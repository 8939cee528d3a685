--- a/tb/congo_fpe_tb.sv
+++ b/tb/congo_fpe_tb.sv
@@ -1515,10 +1515,10 @@
       sec_write(7, 1);
       power_on();
 
-      // id: version 2, the lane count that the session range gives
+      // id: version 3, the lane count that the session range gives
       cfg_read(T_CONTROL, 0, word);
-      if (word[15:8] != 8'd2 || word[31:16] != 16'hCF9E || word[63:32] != 0)
-        fail($sformatf("id reads %h, expected version 2 and 0xCF9E", word));
+      if (word[15:8] != 8'd3 || word[31:16] != 16'hCF9E || word[63:32] != 0)
+        fail($sformatf("id reads %h, expected version 3 and 0xCF9E", word));
       cfg_read(T_SESSION, int'(word[7:0]) * 512 - 1, stale);
       cfg_read(T_SESSION, int'(word[7:0]) * 512, stale, 1);
 
@@ -2799,6 +2799,7 @@
       sweep_nonrevertive();
       marked_timers();
       sweep_wtr_zero();
+      disable_at_tick();
 
       // walker updates, with the ticks stopped
       set_divider(2, 24'hFFFFFF);
@@ -2808,6 +2809,10 @@
       walker_nonrevertive();
       nonrevertive_return();
       restore_meets_failure();
+      disable_rows();
+      disable_meets_failure();
+      disable_meets_write();
+      disable_queue_full();
     endtask
 
     // direct checks of a group's commands and state
@@ -2829,6 +2834,25 @@
                        word[39:38], word[47:40], selected, phase, timer));
     endtask
 
+    // exactly one command since earlier: reason 3 to the working member of the written word
+    function automatic void check_disable_command(int g, int earlier, int working, string what);
+      bit [31:0] words[$];
+      words = board.got_list[PORT_PROT][g];
+      if (words.size() != earlier + 1)
+        fail($sformatf("%s: %0d protection commands for group %0d, expected one with reason 3", what, words.size() - earlier, g));
+      if (words[earlier] != protection_word(2'd3, 0, working, g))
+        fail($sformatf("%s: group %0d command %h, expected %h (reason 3 to working member %0d)", what, g, words[earlier],
+                       protection_word(2'd3, 0, working, g), working));
+    endfunction
+
+    task automatic check_disabled(int g, string what);
+      bit [63:0] word;
+      cfg_read(T_GROUP, g, word);
+      if (word[36] || word[37] || word[39:38] != PHASE_IDLE)
+        fail($sformatf("%s: group %0d reads enable %0d, selected %0d, phase %0d, expected disabled on the working path, idle",
+                       what, g, word[36], word[37], word[39:38]));
+    endtask
+
     // read as soon as the command has left, ahead of the evaluation that the group event's pass marks
     task automatic check_switched(int g, bit selected, string what);
       bit [63:0] word;
@@ -3132,11 +3156,10 @@
       check_group(110, 1, PHASE_IDLE, -1, what);
     endtask
 
-    // with the ticks stopped: wtr 0 brings a parked group back at once, and enable changes send nothing
+    // with the ticks stopped: wtr 0 brings a parked group back at once, a disable sends reason 3 and enabling sends nothing
     task automatic nonrevertive_return();
       int earlier;
       int id;
-      bit [63:0] word;
       string what;
       park("group 110 parked before wtr 0");
       what = "wtr 0 written to a parked group";
@@ -3156,23 +3179,20 @@
       earlier = board.got_list[PORT_PROT][110].size();
       cfg_write(T_GROUP, 110, group_word(240, 241, 0, 255, 0));
       settle();
-      check_commands(110, earlier, 0, 0, 0, what);
-      cfg_read(T_GROUP, 110, word);
-      if (word[36] || word[37] || word[39:38] != PHASE_IDLE)
-        fail($sformatf("%s: group 110 reads enable %0d, selected %0d, phase %0d, expected the working path, idle", what,
-                       word[36], word[37], word[39:38]));
+      check_disable_command(110, earlier, 240, what);
+      check_disabled(110, what);
 
       // a disabled group is not evaluated, so a working failure sends nothing
       void'(sec_set(56, 1));
       settle();
       void'(sec_set(56, 0));
       settle();
-      check_commands(110, earlier, 0, 0, 0, "working failure of a disabled group");
+      check_commands(110, earlier + 1, 0, 0, 0, "working failure of a disabled group");
 
       // enabled again with both paths good
       cfg_write(T_GROUP, 110, group_word(240, 241, 0, 255, 1));
       settle();
-      check_commands(110, earlier, 0, 0, 0, "group 110 enabled again");
+      check_commands(110, earlier + 1, 0, 0, 0, "group 110 enabled again");
       check_group(110, 0, PHASE_IDLE, -1, "group 110 enabled again");
     endtask
 
@@ -3207,6 +3227,288 @@
       end
     endtask
 
+    // group 100 in wait-to-restore with timer 1, disabled in the slots around the sweep's read that reverts it: a disable
+    // ahead of the read sends reason 3 from wait-to-restore, and one after it finds the group reverted with reason 1
+    task automatic disable_at_tick();
+      for (int offset = race_late[3] - 3; offset < race_late[3] + 3; offset++) begin
+        int earlier;
+        longint tick;
+        longint anchor;
+        longint sampled_at;
+        int taken;
+        bit [63:0] data;
+        bit [63:0] seen;
+        string what;
+        what = $sformatf("disable at offset %0d to the sweep's read with timer 1", offset - race_late[3]);
+
+        // enabled again, switched and back in wait-to-restore with timer 1
+        wait_phase(2, 350, 450);
+        earlier = board.got_list[PORT_PROT][100].size();
+        cfg_write(T_GROUP, 100, group_word(244, 245, 0, 1, 1));
+        void'(sec_set(62, 1));
+        wait_words(PORT_PROT, 100, earlier + 1, 1000);
+        settle();
+        check_commands(100, earlier, 1, 0, 1, "working failure with hold-off 0 and wtr 1");
+        void'(sec_set(62, 0));
+        settle();
+        check_group(100, 1, PHASE_WTR, 1, "working recovery with wtr 1");
+
+        tick = prot_ticks;
+        while (prot_ticks == tick) @(sampled);
+        anchor = prot_sweep_start + 2 * 100;
+        earlier = board.got_list[PORT_PROT][100].size();
+        data = group_word(244, 245, 0, 1, 0);
+        race_request(100, 1, data, -1, 0, anchor, offset, sampled_at, taken, seen);
+        if (taken != offset) fail($sformatf("%s: the write was taken at offset %0d", what, taken));
+        wait_until(anchor + 80);
+        settle();
+        race_check(3, 100, data, taken);
+        if (taken < race_late[3]) check_disable_command(100, earlier, 244, what);
+        else check_commands(100, earlier, 1, 1, 0, what);
+        check_disabled(100, what);
+      end
+      note($sformatf("disables at offsets %0d to %0d to the sweep's read with timer 1, reason 3 before it and reason 1 after",
+                     -3, 2));
+      cfg_write(T_GROUP, 100, group_word(244, 245, 0, 1, 1));
+      settle();
+      check_group(100, 0, PHASE_IDLE, -1, "group 100 enabled again");
+    endtask
+
+    // group 110 switched from working idle and recovered with the ticks stopped, which leaves it in wait-to-restore
+    task automatic switch_and_recover(int earlier, string what);
+      void'(sec_set(56, 1));
+      wait_words(PORT_PROT, 110, earlier + 1, 1000);
+      settle();
+      check_commands(110, earlier, 1, 0, 1, what);
+      void'(sec_set(56, 0));
+      settle();
+      check_group(110, 1, PHASE_WTR, 10, what);
+    endtask
+
+    // the rows of a disable, with the ticks stopped
+    task automatic disable_rows();
+      int earlier;
+      bit [63:0] word;
+      string what;
+
+      // working, idle
+      what = "enable cleared on the working path, idle";
+      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 10, 1));
+      settle();
+      check_group(110, 0, PHASE_IDLE, -1, what);
+      earlier = board.got_list[PORT_PROT][110].size();
+      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 10, 0));
+      settle();
+      check_commands(110, earlier, 0, 0, 0, what);
+      check_disabled(110, what);
+      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 20, 0));
+      settle();
+      check_commands(110, earlier, 0, 0, 0, "disabled group written with enable 0");
+      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 10, 1));
+      settle();
+      check_commands(110, earlier, 0, 0, 0, "group 110 enabled again on the working path");
+      check_group(110, 0, PHASE_IDLE, -1, "group 110 enabled again on the working path");
+
+      // working, hold-off, and enabled again while the working path still fails
+      what = "enable cleared on the working path in hold-off";
+      earlier = board.got_list[PORT_PROT][111].size();
+      cfg_write(T_GROUP, 111, group_word(242, 243, 20, 30, 1));
+      void'(sec_set(58, 1));
+      settle();
+      check_group(111, 0, PHASE_HOLD_OFF, 20, "working failure with hold-off 20");
+      cfg_write(T_GROUP, 111, group_word(242, 243, 20, 30, 0));
+      settle();
+      check_commands(111, earlier, 0, 0, 0, what);
+      check_disabled(111, what);
+      cfg_write(T_GROUP, 111, group_word(242, 243, 20, 30, 1));
+      settle();
+      check_commands(111, earlier, 0, 0, 0, "group 111 enabled again with its working path failed");
+      check_group(111, 0, PHASE_HOLD_OFF, 20, "group 111 enabled again with its working path failed");
+      void'(sec_set(58, 0));
+      settle();
+      check_group(111, 0, PHASE_IDLE, -1, "working recovery in hold-off");
+
+      // protection, right after the switch, with the working path still failed
+      what = "enable cleared after a switch";
+      earlier = board.got_list[PORT_PROT][110].size();
+      void'(sec_set(56, 1));
+      wait_words(PORT_PROT, 110, earlier + 1, 1000);
+      settle();
+      check_commands(110, earlier, 1, 0, 1, "working failure with hold-off 0");
+      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 10, 0));
+      settle();
+      check_disable_command(110, earlier + 1, 240, what);
+      check_disabled(110, what);
+      void'(sec_set(56, 0));
+      settle();
+      check_commands(110, earlier + 2, 0, 0, 0, "working recovery of a disabled group");
+      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 10, 1));
+      settle();
+      check_commands(110, earlier + 2, 0, 0, 0, "group 110 enabled again after a disable on protection");
+      check_group(110, 0, PHASE_IDLE, -1, "group 110 enabled again after a disable on protection");
+
+      // protection, wait-to-restore
+      what = "enable cleared in wait-to-restore";
+      earlier = board.got_list[PORT_PROT][110].size();
+      switch_and_recover(earlier, "working failure and recovery with wtr 10");
+      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 10, 0));
+      settle();
+      check_disable_command(110, earlier + 1, 240, what);
+      check_disabled(110, what);
+      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 10, 1));
+      settle();
+      check_commands(110, earlier + 2, 0, 0, 0, "group 110 enabled again after a disable in wait-to-restore");
+
+      // a revert on the protection path's failure before the disable
+      what = "enable cleared after a revert";
+      earlier = board.got_list[PORT_PROT][110].size();
+      switch_and_recover(earlier, "working failure and recovery with wtr 10");
+      void'(sec_set(57, 1));
+      wait_words(PORT_PROT, 110, earlier + 2, 1000);
+      settle();
+      check_commands(110, earlier + 1, 1, 2, 0, "protection failure in wait-to-restore");
+      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 10, 0));
+      settle();
+      check_commands(110, earlier + 2, 0, 0, 0, what);
+      check_disabled(110, what);
+      void'(sec_set(57, 0));
+      settle();
+
+      // parked, a write that keeps enable, then a disable that changes the members
+      park("group 110 parked before a disable with new members");
+      what = "enable cleared with new members";
+      earlier = board.got_list[PORT_PROT][110].size();
+      cfg_write(T_GROUP, 110, group_word(240, 241, 5, 255, 1));
+      settle();
+      check_commands(110, earlier, 0, 0, 0, "parked group written with enable kept");
+      check_group(110, 1, PHASE_IDLE, -1, "parked group written with enable kept");
+      cfg_write(T_GROUP, 110, group_word(248, 249, 0, 255, 0));
+      settle();
+      check_disable_command(110, earlier, 248, what);
+      check_disabled(110, what);
+      cfg_read(T_GROUP, 110, word);
+      if (word[9:0] != 248 || word[19:10] != 249) fail($sformatf("%s: group 110 reads %h", what, word));
+      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 255, 1));
+      settle();
+      check_commands(110, earlier + 1, 0, 0, 0, "group 110 enabled again with its members back");
+      check_group(110, 0, PHASE_IDLE, -1, "group 110 enabled again with its members back");
+    endtask
+
+    // words of a group captured since a count, exactly one expected
+    function automatic void check_captured(int g, int earlier, bit [31:0] expected, string what);
+      bit [31:0] words[$];
+      void'(board.captured_words(PORT_PROT, g, words));
+      if (words.size() != earlier + 1)
+        fail($sformatf("%s: %0d protection commands for group %0d, expected one", what, words.size() - earlier, g));
+      if (words[earlier] != expected)
+        fail($sformatf("%s: group %0d command %h, expected %h", what, g, words[earlier], expected));
+    endfunction
+
+    // parked group 110 disabled in the slots around the evaluation of its protection path's failure and the signal-fail
+    // update before it: a disable ahead of the evaluation sends reason 3, one after it finds the group reverted with
+    // reason 2. The model applies the write at its last beat, not at its slot, so the commands are judged here.
+    task automatic disable_meets_failure();
+      for (int offset = race_late[6] - 6; offset <= race_late[6] + 1; offset++) begin
+        longint sampled_at;
+        int taken;
+        int earlier;
+        bit [31:0] words[$];
+        bit [63:0] data;
+        bit [63:0] seen;
+        string what;
+        park($sformatf("group 110 parked before a disable at offset %0d", offset - race_late[6]));
+        board.capture(PORT_PROT, 110, 1);
+        earlier = board.captured_words(PORT_PROT, 110, words);
+        data = group_word(240, 241, 0, 255, 0);
+        race_request(110, 1, data, 57, 1, cycle + 40, offset, sampled_at, taken, seen);
+        what = $sformatf("disable at offset %0d to the protection path's failure", taken - race_late[6]);
+        settle();
+        if (taken < race_late[6]) check_captured(110, earlier, protection_word(2'd3, 0, 240, 110), what);
+        else check_captured(110, earlier, protection_word(2'd2, 0, 240, 110), what);
+        board.capture(PORT_PROT, 110, 0);
+        check_disabled(110, what);
+        void'(sec_set(57, 0));
+        settle();
+      end
+      note($sformatf("disables at offsets %0d to %0d to the protection path's failure, reason 3 before it and reason 2 after",
+                     -6, 1));
+    endtask
+
+    // a disable right behind a write of wtr 0 to a parked group: the order of the second write and the first one's marked
+    // evaluation is free, so exactly one command leaves, the revert with reason 1 or the disable with reason 3
+    task automatic disable_meets_write();
+      int earlier;
+      int id;
+      bit [31:0] words[$];
+      string what;
+      what = "disable behind a write of wtr 0";
+      park("group 110 parked before a write of wtr 0 and a disable");
+      board.capture(PORT_PROT, 110, 1);
+      earlier = board.captured_words(PORT_PROT, 110, words);
+      void'(post_write(T_GROUP, 110, group_word(240, 241, 0, 0, 1)));
+      id = post_write(T_GROUP, 110, group_word(240, 241, 0, 0, 0));
+      wait_response(id);
+      settle();
+      void'(board.captured_words(PORT_PROT, 110, words));
+      if (words.size() == earlier + 1 && words[earlier] == protection_word(2'd3, 0, 240, 110))
+        note($sformatf("%s: the disable came before the marked evaluation", what));
+      else
+        check_captured(110, earlier, protection_word(2'd1, 0, 240, 110), what);
+      board.capture(PORT_PROT, 110, 0);
+      check_disabled(110, what);
+      cfg_write(T_GROUP, 110, group_word(240, 241, 0, 255, 1));
+      settle();
+    endtask
+
+    // six groups parked on protection and disabled with prot_ready low: the queue fills and the writes wait for room,
+    // so no command is lost, and all leave in the order of the writes
+    task automatic disable_queue_full();
+      int earlier[6];
+      int ids[6];
+      int commands;
+      int answered;
+      for (int k = 0; k < 6; k++) begin
+        void'(post_write(T_LSP, 250 + k, lsp_word(0, 0, 0, 0, 0, 1, 20 + k, 0)));
+        void'(post_write(T_LSP, 256 + k, lsp_word(0, 0, 0, 0, 0, 1, 20 + k, 1)));
+        void'(post_write(T_GROUP, 20 + k, group_word(250 + k, 256 + k, 0, 255, 1)));
+      end
+      void'(post_write(T_SECTION, 44, section_word(250, 6)));
+      cfg_drain();
+      settle();
+      for (int k = 0; k < 6; k++) earlier[k] = board.got_list[PORT_PROT][20 + k].size();
+      void'(sec_set(44, 1));
+      settle();
+      void'(sec_set(44, 0));
+      settle();
+      for (int k = 0; k < 6; k++) begin
+        check_commands(20 + k, earlier[k], 1, 0, 1, "working failure of six groups");
+        check_group(20 + k, 1, PHASE_IDLE, -1, "six groups parked");
+      end
+
+      ready_mode[READY_PROT] = LOW;
+      commands = board.transfers[PORT_PROT];
+      for (int k = 0; k < 6; k++) ids[k] = post_write(T_GROUP, 20 + k, group_word(250 + k, 256 + k, 0, 255, 0));
+      wait_cycles(400);
+      if (board.transfers[PORT_PROT] != commands) fail("a protection command moved with prot_ready low");
+      answered = 0;
+      for (int k = 0; k < 6; k++) answered += response_status.exists(ids[k]);
+      if (answered == 6) fail("six disables on protection were all taken with prot_ready low");
+      note($sformatf("%0d of six disables on protection taken with prot_ready low", answered));
+      ready_mode[READY_PROT] = HIGH;
+      settle();
+      for (int k = 0; k < 6; k++) begin
+        check_disable_command(20 + k, earlier[k] + 1, 250 + k, "disable with prot_ready low");
+        if (k > 0 &&
+            board.got_cycle[PORT_PROT][20 + k][earlier[k] + 1] <= board.got_cycle[PORT_PROT][19 + k][earlier[k - 1] + 1])
+          fail($sformatf("the disable command of group %0d left before that of group %0d", 20 + k, 19 + k));
+        check_disabled(20 + k, "disable with prot_ready low");
+      end
+      for (int k = 0; k < 6; k++) void'(post_write(T_GROUP, 20 + k, group_word(250 + k, 256 + k, 0, 255, 1)));
+      cfg_drain();
+      settle();
+      for (int k = 0; k < 6; k++) check_commands(20 + k, earlier[k] + 2, 0, 0, 0, "six groups enabled again");
+    endtask
+
     // refresh
     task automatic refresh_bins(int scans, string label);
       longint first_tick;
