--- a/rtl/fdec_regs.sv
+++ b/rtl/fdec_regs.sv
@@ -123,6 +123,8 @@
     assign counter_event[7 + 2*j + 1] = lane_double[j];
   end
 
+  // A clear keeps an event of its own cycle, which then reads 1, so no
+  // event is lost between a read and the write that clears the counter.
   for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
     localparam logic [7:0] ADDRESS = k < 7 ? 8'(8 + k) : 8'(9 + k);
 
@@ -132,7 +134,7 @@
       if (!rst_n) begin
         counters[k] <= 16'd0;
       end else if (counter_clear[k]) begin
-        counters[k] <= 16'd0;
+        counters[k] <= {15'd0, counter_event[k]};
       end else if (counter_event[k] && counters[k] != 16'hFFFF) begin
         counters[k] <= counters[k] + 16'd1;
       end
