deliberate test bug: the clear is taken one s_axi_aclk cycle after the edge that raises s_axi_bvalid.
Planted by a [[fault]] of the release 1.1 sign-off, whose bench must fail.

--- a/build/eco/source/rtl/top/pxi_line_control.sv
+++ b/build/eco/source/rtl/top/pxi_line_control.sv
@@ -233,7 +233,12 @@
   // taken at the one clk edge that ends that cycle. A drop at that edge is
   // counted after the clear.
   assign drop_events  = (taken && drop) ? 2'd1 : (cancel_counted ? cancel_count : 2'd0);
-  assign clear_now    = dropped_clear && cfg_edge;
+  logic clear_late;
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) clear_late <= 1'b0;
+    else if (cfg_edge) clear_late <= dropped_clear;
+  end
+  assign clear_now    = clear_late && cfg_edge;
   assign dropped_base = clear_now ? 16'd0 : dropped;
   assign dropped_sum  = {1'b0, dropped_base} + {15'd0, drop_events};
 
