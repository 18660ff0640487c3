diff --git a/tests/unit/cdc_fifo_tb.sv b/tests/unit/cdc_fifo_tb.sv
index 2605020..96df9ae 100644
--- a/tests/unit/cdc_fifo_tb.sv
+++ b/tests/unit/cdc_fifo_tb.sv
@@ -114,9 +114,7 @@ module cdc_fifo_tb;
         if (reset_before == write_reset_n) begin
             for (int word = 0; word < 8; word++) begin
                 logic [15:0] want;
-                if (!write_reset_n) begin
-                    want = '0;
-                end else if (write_before && word_before == 3'(word)) begin
+                if (write_reset_n && write_before && word_before == 3'(word)) begin
                     want = data_before;
                 end else begin
                     want = storage_before[word];
diff --git a/tests/unit/run_control.sh b/tests/unit/run_control.sh
index 03f760c..add25c2 100755
--- a/tests/unit/run_control.sh
+++ b/tests/unit/run_control.sh
@@ -21,10 +21,8 @@ while [ $# -gt 0 ]; do
     tests+=("$1")
     shift
 done
-# cdc_fifo_reset runs by name only: an ADC reset alone clears FIFO words that the read side can
-# still take, so it fails on the current FIFO
 if [ ${#tests[@]} -eq 0 ]; then
-    tests=(cdc_fifo cfg_port training capture_ring bridge_handshake)
+    tests=(cdc_fifo cdc_fifo_reset cfg_port training capture_ring bridge_handshake)
 fi
 
 failed=0
