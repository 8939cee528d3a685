--- a/tb/fpe_model.sv
+++ b/tb/fpe_model.sv
@@ -22,7 +22,7 @@
   localparam bit [23:0] RESET_CC_DIV = 24'd115000;
   localparam bit [23:0] RESET_PROT_DIV = 24'd115000;
   localparam bit [31:0] RESET_AIS_DIV = 32'd115000000;
-  localparam bit [63:0] ID_WORD = 64'h0000_0000_CF9E_0200;
+  localparam bit [63:0] ID_WORD = 64'h0000_0000_CF9E_0300;
 
   typedef struct packed {
     bit [6:0]  reserved_high;
@@ -800,15 +800,32 @@
       return 8'd0;
     endfunction
 
+    // A write that changes enable sets the client defect itself and queues a group event when that or the path
+    // changes, ahead of its marked evaluation. A disable on the protection path sends a command to the written working
+    // member with reason 3.
     function void write_group(int g, bit [63:0] data);
       group_word_t next;
       bit old_enable;
+      bit old_selected;
+      bit new_client;
+      group_event_t event_word;
       next = data;
       old_enable = grp[g].enable;
+      old_selected = grp[g].selected;
       grp[g] = (grp[g] & ~GROUP_CONFIG) | (data & GROUP_CONFIG);
       if (next.enable != old_enable) begin
         grp[g].selected = 0;
         grp[g].phase = PHASE_IDLE;
+        if (!next.enable && old_selected) emit_command(2'd3, 0, grp[g].working, g);
+        new_client = next.enable && sf_working[g];
+        if (new_client != client[g] || old_selected) begin
+          client[g] = new_client;
+          event_word.group = g[7:0];
+          event_word.client = new_client;
+          event_word.working = grp[g].working;
+          event_word.after = -1;
+          group_events.push_back(event_word);
+        end
       end
       dirty[g] = 1;
       evaluate_dirty(-1);
