# ==============================================================================
# counter_saturation.patch   RTL change of release 1.4 on the 1.3 base
# ==============================================================================
#
# The status counters stop at 0xFFFF. The base layers are built from the
# shipped RTL with this change undone (make base-rtl).

diff --git a/rtl/wdp_cmd_ingress.sv b/rtl/wdp_cmd_ingress.sv
index 700757d..7b30307 100644
--- a/rtl/wdp_cmd_ingress.sv
+++ b/rtl/wdp_cmd_ingress.sv
@@ -348,6 +348,18 @@ module wdp_cmd_ingress (
   logic [1:0] refused_step_q;
   logic [4:0] lost_step_q;
 
+  // Each count stops at 0xFFFF. The adders are one bit wider, and their
+  // carry out selects the full count.
+  logic [16:0] mismatch_sum;
+  logic [16:0] poison_sum;
+  logic [16:0] refused_sum;
+  logic [16:0] lost_sum;
+
+  assign mismatch_sum = {1'b0, mismatch_count} + 17'(mismatch_step_q);
+  assign poison_sum   = {1'b0, poison_count}   + 17'(poison_step_q);
+  assign refused_sum  = {1'b0, refused_count}  + 17'(refused_step_q);
+  assign lost_sum     = {1'b0, lost_count}     + 17'(lost_step_q);
+
   always_ff @(posedge clk) begin
     if (reset) begin
       mismatch_step_q <= '0;
@@ -363,10 +375,10 @@ module wdp_cmd_ingress (
       poison_step_q   <= poison_step;
       refused_step_q  <= refused_step;
       lost_step_q     <= lost_step;
-      mismatch_count  <= mismatch_count + 16'(mismatch_step_q);
-      poison_count    <= poison_count   + 16'(poison_step_q);
-      refused_count   <= refused_count  + 16'(refused_step_q);
-      lost_count      <= lost_count     + 16'(lost_step_q);
+      mismatch_count  <= mismatch_sum[16] ? 16'hFFFF : mismatch_sum[15:0];
+      poison_count    <= poison_sum[16]   ? 16'hFFFF : poison_sum[15:0];
+      refused_count   <= refused_sum[16]  ? 16'hFFFF : refused_sum[15:0];
+      lost_count      <= lost_sum[16]     ? 16'hFFFF : lost_sum[15:0];
     end
   end
 
