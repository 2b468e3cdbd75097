diff -ru a/rtl/lq_register_file.sv b/rtl/lq_register_file.sv
--- a/rtl/lq_register_file.sv
+++ b/rtl/lq_register_file.sv
@@ -60,13 +60,13 @@
     .gated_clk   (counter_clk)
   );
 
-  // A write clears its counter and wins over an event at the same edge
+  // A write loads its counter with the events of the same edge, and the reset wins over both
   always_ff @(posedge counter_clk) begin
     for (int i = 0; i < COUNTERS; i++) begin
       if (!rst_sync_n) begin
         counter[i] <= '0;
       end else if (write_strobe && address == 6'(i + 2)) begin
-        counter[i] <= '0;
+        counter[i] <= 32'(increment[i]);
       end else begin
         counter[i] <= counter[i] + 32'(increment[i]);
       end
