diff --git a/tests/unit/training_tb.sv b/tests/unit/training_tb.sv
index 4d9cce0..c673875 100644
--- a/tests/unit/training_tb.sv
+++ b/tests/unit/training_tb.sv
@@ -46,12 +46,26 @@ module training_tb;
     int          loss_start = 0;
     int          cycle = 0;
     int          valid_percent = 89;
+    int          gap_offset = -1;
     int          last_fetch = -1;
     bit          check_output = 1'b0;
     bit          check_reference = 1'b1;
     bit          corrupt = 1'b0;
     int          sent_index [$];
 
+    // References in the two cycles after a sync or a join
+    int          syncs = 0;
+    int          joins = 0;
+    int          sync_vectors [2] = '{0, 0};
+    int          sync_references [2] = '{0, 0};
+    int          join_vectors [2] = '{0, 0};
+    int          join_vectors_after_gap = 0;
+    int          joining_references [2] = '{0, 0};
+    int          kept_references [2] = '{0, 0};
+    int          missing_references [2] = '{0, 0};
+    int          wrong_references = 0;
+    int          reported_faults = 0;
+
     always #3.571 clock = ~clock;
 
     training dut (
@@ -104,6 +118,9 @@ module training_tb;
     always @(posedge clock) begin
         logic next_valid;
         next_valid = feeding && ($urandom_range(99) < valid_percent);
+        if (decision_valid && gap_offset >= 0 && vector % FRAME == gap_offset) begin
+            next_valid = 1'b0;
+        end
         if (decision_valid) begin
             vector <= vector + 1;
         end
@@ -144,6 +161,112 @@ module training_tb;
         locked_before = locked;
     end
 
+    // A vector of lane c at frame position p has preamble index p + delay(c). Position 0 is where
+    // the lane with delay 0 decides the first preamble vector, so the index follows from the lane's
+    // own skew and delay.
+    function automatic int preamble_index(input int lane);
+        int delay;
+        delay = int'(deskew[3 * lane +: 3]);
+        return (vector + skew[lane] - delay + LENGTH) % FRAME + delay;
+    endfunction
+
+    task automatic reference_fault(input string what, input int lane);
+        if (reported_faults < 10) begin
+            if (lane < 0) begin
+                $display("cycle %0d: %s (reference_use %b)", cycle, what, reference_use);
+            end else begin
+                $display("cycle %0d: %s, lane %0d (reference_use %b)", cycle, what, lane, reference_use);
+            end
+        end
+        reported_faults++;
+    endtask
+
+    // References after sync and join
+    // Frame sync is found in the cycle before frame_sync rises, and a lane joins in the cycle
+    // before it enters the sync, so age 1 is the first cycle after either. A lane that joined in
+    // the last two cycles has no reference. Every other lane of the sync keeps its reference
+    // through a join, but only where its lock has held for two cycles, since the reference is
+    // registered from the lock of the edge before.
+    always @(posedge clock) begin
+        logic       sync_before;
+        logic [3:0] lanes_before;
+        logic [3:0] locked_before;
+        int         sync_age;
+        int         join_age [4];
+        int         latest_join;
+        bit         gap_before;
+        if (!reset_n) begin
+            sync_before = 1'b0;
+            lanes_before = '0;
+            sync_age = 0;
+            join_age = '{0, 0, 0, 0};
+        end else begin
+            sync_age = (frame_sync && !sync_before) ? 1 : ((frame_sync && sync_age == 1) ? 2 : 0);
+            if (sync_age == 1) begin
+                syncs++;
+            end
+            latest_join = 0;
+            for (int lane = 0; lane < 4; lane++) begin
+                if (frame_sync && sync_before && dut.sync_lanes[lane] && !lanes_before[lane]) begin
+                    join_age[lane] = 1;
+                    joins++;
+                end else begin
+                    join_age[lane] = (frame_sync && join_age[lane] == 1) ? 2 : 0;
+                end
+                if (join_age[lane] != 0 && (latest_join == 0 || join_age[lane] < latest_join)) begin
+                    latest_join = join_age[lane];
+                end
+            end
+
+            // Sync: no reference on any lane
+            if (sync_age != 0 && decision_valid) begin
+                sync_vectors[sync_age - 1]++;
+                if (reference_use != '0) begin
+                    sync_references[sync_age - 1]++;
+                    reference_fault($sformatf("reference in cycle %0d after sync", sync_age), -1);
+                end
+            end
+
+            // Join: none for the joining lane, kept by the others
+            if (latest_join != 0 && sync_age == 0 && decision_valid) begin
+                join_vectors[latest_join - 1]++;
+                if (latest_join == 2 && gap_before) begin
+                    join_vectors_after_gap++;
+                end
+                for (int lane = 0; lane < 4; lane++) begin
+                    if (join_age[lane] != 0) begin
+                        if (reference_use[lane]) begin
+                            joining_references[join_age[lane] - 1]++;
+                            reference_fault($sformatf("reference in cycle %0d after its join", join_age[lane]), lane);
+                        end
+                    end else if (dut.sync_lanes[lane] && locked[lane] && locked_before[lane] && preamble_index(lane) < PREAMBLE) begin
+                        if (reference_use[lane]) begin
+                            kept_references[latest_join - 1]++;
+                        end else begin
+                            missing_references[latest_join - 1]++;
+                            reference_fault($sformatf("no reference at index %0d in cycle %0d after a join", preamble_index(lane), latest_join), lane);
+                        end
+                    end
+                end
+            end
+
+            // A reference given here must be the transmitted symbol
+            if ((sync_age != 0 || latest_join != 0) && decision_valid) begin
+                for (int lane = 0; lane < 4; lane++) begin
+                    if (reference_use[lane] && reference_level[2 * lane +: 2] !== sent[(vector + skew[lane]) % LENGTH][lane]) begin
+                        wrong_references++;
+                        reference_fault("reference is not the transmitted symbol", lane);
+                    end
+                end
+            end
+
+            gap_before = !decision_valid;
+            sync_before = frame_sync;
+            lanes_before = dut.sync_lanes;
+        end
+        locked_before = locked;
+    end
+
     // Read data only with the acknowledge, and each stream word read once between restarts
     always @(posedge clock) begin
         if (reset_n && !preamble_ack && preamble_rdata !== '0) begin
@@ -507,6 +630,28 @@ module training_tb;
         end
         valid_percent = 89;
 
+        // One decision gap a frame, at an offset swept across the last match of the sync (lane 1,
+        // offset 31) and the join of lane 2 (offset 29). With no other gaps, the cycle between a
+        // join and the second cycle after it has a decision in some rounds and none in others.
+        valid_percent = 100;
+        for (int offset = 25; offset <= 37; offset++) begin
+            gap_offset = offset;
+            restart(2, 0, 2, 2, 1'b0, 4'b1011);
+            expect_sync("decision gap");
+            repeat (FRAME) @(posedge clock);
+            check_output = 1'b0;
+
+            // Lock rises after the edge, as from a register. Changed at the edge itself, it can
+            // reach the lane's entry into the sync but not the clock gate of its delay.
+            #1;
+            locked = 4'b1111;
+            repeat (2 * FRAME) @(posedge clock);
+            expect_sync("decision gap, lane 2 joined");
+            repeat (FRAME) @(posedge clock);
+        end
+        gap_offset = -1;
+        valid_percent = 89;
+
         // Skew beyond seven symbols is a range error and gives no sync
         restart(0, 9, 0, 0, 1'b0, 4'b1111);
         repeat (5 * FRAME) @(posedge clock);
@@ -516,6 +661,24 @@ module training_tb;
         end
 
         $display("boundaries %0d, aligned vectors %0d, references %0d (streamed %0d), range errors %0d", boundaries, aligned, references, streamed_references, deskew_errors);
+
+        // References after sync and join
+        $display("syncs %0d: vectors in the first and second cycle after %0d and %0d, with a reference %0d and %0d",
+                 syncs, sync_vectors[0], sync_vectors[1], sync_references[0], sync_references[1]);
+        $display("joins %0d: vectors in the first and second cycle after %0d and %0d (%0d of the second after a gap)",
+                 joins, join_vectors[0], join_vectors[1], join_vectors_after_gap);
+        $display("joining lanes with a reference: %0d and %0d", joining_references[0], joining_references[1]);
+        $display("other lanes with a reference: %0d and %0d, missing %0d and %0d, wrong symbols %0d",
+                 kept_references[0], kept_references[1], missing_references[0], missing_references[1], wrong_references);
+        if (reported_faults != 0) begin
+            $error("%0d reference faults after sync or a join", reported_faults);
+            errors++;
+        end
+        if (syncs == 0 || joins == 0 || sync_vectors[1] == 0 || kept_references[0] + missing_references[0] == 0 ||
+            join_vectors_after_gap == 0 || join_vectors_after_gap == join_vectors[1]) begin
+            $error("sync and join cases not all seen: the first cycle after a join, and the second with and without a gap before it");
+            errors++;
+        end
         if (errors == 0) begin
             $display("UNIT PASS");
         end else begin
