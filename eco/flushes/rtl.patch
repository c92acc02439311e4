--- a/rtl/slice/lro_wt_merge.sv
+++ b/rtl/slice/lro_wt_merge.sv
@@ -383,11 +383,12 @@
     job_flags[15:8] <= (close_job & flush_job) ? flush_flags : s6_flags;
   end
 
-  // flushes counted one a cycle, the rest carried over
+  // flushes that queue a builder job, counted one a cycle, the rest carried
+  // over; a flush of an empty bitmap sends nothing and is not counted
   logic [1:0] flush_count;
   logic [WB:0] flush_carry;
 
-  assign flush_count = {1'b0, close_flush} + {1'b0, merge_flush | misaligned_flush};
+  assign flush_count = {1'b0, close_job} + {1'b0, flush_job};
 
   always_ff @(posedge clk) begin
     if (rst) begin
