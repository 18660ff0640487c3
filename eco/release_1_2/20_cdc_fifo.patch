diff --git a/rtl/cdc_fifo.sv b/rtl/cdc_fifo.sv
index ae33f04..5789391 100644
--- a/rtl/cdc_fifo.sv
+++ b/rtl/cdc_fifo.sv
@@ -80,16 +80,19 @@ module cdc_fifo (
     // Storage words
     // A word takes its edge together with the Gray pointer step that announces it, and its gate
     // opens again only when the pointer comes round to it.
+    // The words have no reset and their gates stay shut through a write side reset, because the read
+    // side can take an announced word until it sees the reset flag. A word is read only after the
+    // pointer shows it written, so it needs no reset value.
     logic [7:0] storage_load;
     logic [7:0] storage_clock;
 
     for (genvar word = 0; word < 8; word++) begin : g_storage
-        assign storage_load[word] = write_valid & ~full & ~write_clear & (write_pointer[2:0] == 3'(word));
+        assign storage_load[word] = write_reset_n & write_valid & ~full & ~write_clear & (write_pointer[2:0] == 3'(word));
 
         clock_gate u_storage_gate (
             .clock       (write_clock),
             .enable      (storage_load[word]),
-            .reset_active(~write_reset_n),
+            .reset_active(1'b0),
             .test_enable (scan_enable),
             .gated_clock (storage_clock[word])
         );
@@ -98,11 +101,7 @@ module cdc_fifo (
         logic [15:0] value;
 
         always_ff @(posedge storage_clock[word]) begin
-            if (!write_reset_n) begin
-                value <= '0;
-            end else begin
-                value <= write_data;
-            end
+            value <= write_data;
         end
 
         assign storage[word] = value;
