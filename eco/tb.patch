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
 
