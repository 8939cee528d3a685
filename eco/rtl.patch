--- a/rtl/cfg.v
+++ b/rtl/cfg.v
@@ -351,7 +351,7 @@
 
   always @(*) begin
     case (req_index[2:0])
-      3'd0:    register_value = {32'd0, 16'hCF9E, 8'd1, LANE_COUNT[7:0]};
+      3'd0:    register_value = {32'd0, 16'hCF9E, 8'd2, LANE_COUNT[7:0]};
       3'd1:    register_value = {40'd0, cc_div};
       3'd2:    register_value = {40'd0, prot_div};
       3'd3:    register_value = {32'd0, ais_div};
--- a/rtl/prot.v
+++ b/rtl/prot.v
@@ -431,6 +431,7 @@
     wire tick_now = update_op == OP_SWEEP;
     wire timer_expired = old_timer <= 8'd1;
     wire [7:0] timer_less = old_timer - 8'd1;
+    wire       non_revertive = old_wtr == 8'd255;
 
     reg [36:0] new_config;
     reg        new_selected;
@@ -496,6 +497,10 @@
                         new_timer = 8'd0;
                         send_command = 1'b1;
                         command_reason = REASON_PROTECTION;
+                    end else if (non_revertive) begin
+                        // made non-revertive in wait-to-restore, so stay on protection
+                        new_phase = PHASE_IDLE;
+                        new_timer = 8'd0;
                     end else if (tick_now && timer_expired) begin
                         new_selected = 1'b0;
                         new_phase = PHASE_IDLE;
@@ -511,6 +516,9 @@
                     new_timer = 8'd0;
                     send_command = 1'b1;
                     command_reason = REASON_PROTECTION;
+                end else if (!working_fails && non_revertive) begin
+                    new_phase = PHASE_IDLE;
+                    new_timer = 8'd0;
                 end else if (!working_fails && old_wtr == 8'd0) begin
                     // a wait-to-restore time of 0 reverts without waiting for a tick
                     new_selected = 1'b0;
