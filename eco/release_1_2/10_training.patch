diff --git a/rtl/training.sv b/rtl/training.sv
index fdb0a51..506b50d 100644
--- a/rtl/training.sv
+++ b/rtl/training.sv
@@ -81,6 +81,7 @@ module training (
     logic [15:0] ahead_position;
     logic [15:0] last_position;
     logic        wrap;
+    logic        last_ahead;
     logic [15:0] position_next;
     logic [15:0] ahead_next;
     logic        position_enable;
@@ -217,10 +218,14 @@ module training (
     end
 
     // Stream of preamble vectors from 32 upward, kept ahead of the frame position
-    // The lowest vector still needed lags the frame position by a cycle, which only delays a fetch
+    // The lowest vector still needed lags the frame position by a cycle, which only delays a fetch.
+    // Without sync the stream holds vectors 32 to 47 and the free-running frame does not restart it,
+    // so a sync, which sets the position to 32, finds the vectors that follow already in the buffer.
     always_ff @(posedge clock) begin
         if (!reset_n) begin
             stream_low <= 10'd32;
+        end else if (!frame_sync) begin
+            stream_low <= 10'd32;
         end else if (position_high || position[9]) begin
             stream_low <= 10'd511;
         end else if (position[9:0] < 10'd32) begin
@@ -366,6 +371,8 @@ module training (
     end
 
     // The frame's last position is flagged a cycle ahead, from registers only
+    assign last_ahead = (ahead_position >= last_position);
+
     always_ff @(posedge clock) begin
         if (!reset_n) begin
             wrap <= 1'b0;
@@ -374,7 +381,7 @@ module training (
         end else if (decision_valid && wrap) begin
             wrap <= (last_position == 16'd0);
         end else if (decision_valid) begin
-            wrap <= (ahead_position >= last_position);
+            wrap <= last_ahead;
         end else begin
             wrap <= (position >= last_position);
         end
@@ -410,8 +417,8 @@ module training (
         end
     end
 
-    // The stream restarts one cycle after its event, which keeps the sync search off the memory pins
-    assign restart_event = apply_strobe | sync_found | (decision_valid & wrap);
+    // The stream restarts one cycle after an apply or the start of a frame in sync
+    assign restart_event = apply_strobe | (decision_valid & wrap & frame_sync);
 
     always_ff @(posedge clock) begin
         if (!reset_n) begin
@@ -752,7 +759,10 @@ module training (
                     index_next[channel] <= delay_index + 11'd1;
                 end else begin
                     index_current[channel] <= index_next[channel];
-                    if (index_next[channel] != 11'd2047) begin
+                    // The vector after the frame's last one is position 0, at the lane's delay
+                    if (last_ahead) begin
+                        index_next[channel] <= delay_index;
+                    end else if (index_next[channel] != 11'd2047) begin
                         index_next[channel] <= index_next[channel] + 11'd1;
                     end
                 end
diff --git a/tests/unit/training_tb.sv b/tests/unit/training_tb.sv
index 1062143..4d9cce0 100644
--- a/tests/unit/training_tb.sv
+++ b/tests/unit/training_tb.sv
@@ -45,7 +45,6 @@ module training_tb;
     int          shortest_loss = 1 << 30;
     int          loss_start = 0;
     int          cycle = 0;
-    int          synced_frames = 0;
     int          valid_percent = 89;
     int          last_fetch = -1;
     bit          check_output = 1'b0;
@@ -114,16 +113,8 @@ module training_tb;
         end
     end
 
-    // Reference: with frame sync it must equal the transmitted symbol, and from the first boundary
-    // after sync every preamble vector of a synced lane has one
-    always @(posedge clock) begin
-        if (!frame_sync) begin
-            synced_frames <= 0;
-        end else if (frame_boundary) begin
-            synced_frames <= synced_frames + 1;
-        end
-    end
-
+    // Reference: with frame sync it must equal the transmitted symbol, and while the output is
+    // checked every preamble vector of a synced lane has one, the frame's first vector included
     // The reference is registered from the lock of the edge before, so a lane may keep it in the
     // cycle in which its lock falls. It has left the sync by the next one.
     always @(posedge clock) begin
@@ -134,7 +125,7 @@ module training_tb;
                     $error("reference for unlocked lane %0d", lane);
                     errors++;
                 end
-                if (check_output && synced_frames > 0 && !reference_use[lane] && locked[lane] && dut.sync_lanes[lane] && dut.position != 0 && dut.index_current[lane] < PREAMBLE) begin
+                if (check_output && !reference_use[lane] && locked[lane] && dut.sync_lanes[lane] && dut.index_current[lane] < PREAMBLE) begin
                     $error("no reference for lane %0d at preamble vector %0d", lane, dut.index_current[lane]);
                     errors++;
                 end
