diff -ru rtl/cfg.v ../b/rtl/cfg.v
--- a/rtl/cfg.v
+++ b/rtl/cfg.v
@@ -351,7 +351,7 @@
 
   always @(*) begin
     case (req_index[2:0])
-      3'd0:    register_value = {32'd0, 16'hCF9E, 8'd2, LANE_COUNT[7:0]};
+      3'd0:    register_value = {32'd0, 16'hCF9E, 8'd3, LANE_COUNT[7:0]};
       3'd1:    register_value = {40'd0, cc_div};
       3'd2:    register_value = {40'd0, prot_div};
       3'd3:    register_value = {32'd0, ais_div};
diff -ru rtl/prot.v ../b/rtl/prot.v
--- a/rtl/prot.v
+++ b/rtl/prot.v
@@ -46,6 +46,7 @@
     localparam REASON_SF = 2'd0;
     localparam REASON_WTR = 2'd1;
     localparam REASON_PROTECTION = 2'd2;
+    localparam REASON_DISABLED = 2'd3;
 
     // registers that load in every cycle
     wire hold_clk;
@@ -537,6 +538,12 @@
         end
     end
 
+    // Release 3.1: a write that clears enable while the group is on protection sends a command
+    // to the working path with reason 3 (disabled). The term is ORed into the command and both
+    // reason bits, as the metal change builds it; a write sends no other command, so the reason
+    // reads 3.
+    wire disable_command = (update_op == OP_WRITE) && old_selected && !cfg_held_data[36];
+
     // a disabled group has no client defect, so its signal-fail updates queue no group events
     // A configuration write that leaves the group enabled keeps the client defect of the last
     // evaluation. Taken from signal-fail bits that the marked evaluation has not yet acted on,
@@ -589,8 +596,8 @@
             write_state_mask <= update_op != OP_WRITE || new_reset;
             write_client <= new_client;
             write_event <= (new_client != old_client) || (new_selected != old_selected);
-            write_command <= send_command;
-            write_reason <= command_reason;
+            write_command <= send_command || disable_command;
+            write_reason <= command_reason | (disable_command ? REASON_DISABLED : REASON_SF);
         end
     end
 
