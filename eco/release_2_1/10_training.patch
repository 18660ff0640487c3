diff --git a/rtl/training.sv b/rtl/training.sv
index 506b50d..3a1946e 100644
--- a/rtl/training.sv
+++ b/rtl/training.sv
@@ -145,6 +145,7 @@ module training (
     logic [10:0] index_current [4];
     logic [10:0] index_next [4];
     logic [10:0] index_lookup [4];
+    logic [3:0]  lane_ready;
     logic        index_stale;
     logic        index_enable;
     logic        index_clock;
@@ -770,6 +771,17 @@ module training (
         end
     end
 
+    // Lanes whose index registers hold over this cycle: those that were in the sync in the last one.
+    // After sync or a join the registers are rebuilt, but only a lane that joined or every lane after
+    // sync has a new delay, so the others keep their reference (release 2.1).
+    always_ff @(posedge clock) begin
+        if (!reset_n) begin
+            lane_ready <= '1;
+        end else begin
+            lane_ready <= frame_sync ? sync_lanes : 4'd0;
+        end
+    end
+
     // Reference for the vector decided in the next cycle, only for lanes whose delay is known
     always_comb begin
         for (int channel = 0; channel < 4; channel++) begin
@@ -798,10 +810,10 @@ module training (
             reference_use <= '0;
             reference_level <= '0;
         end else begin
-            if (!setting_train || !frame_sync || sync_found || index_stale || apply_strobe) begin
+            if (!setting_train || !frame_sync || sync_found || apply_strobe) begin
                 reference_use <= '0;
             end else begin
-                reference_use <= lookup_use & sync_lanes & locked;
+                reference_use <= lookup_use & sync_lanes & locked & lane_ready;
             end
             reference_level <= lookup_level;
         end
