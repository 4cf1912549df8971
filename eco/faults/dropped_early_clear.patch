deliberate test bug: the clear is taken on the clk edge before the one that raises s_axi_bvalid.
Planted by a [[fault]] of the release 1.1 sign-off, whose bench must fail.

--- a/build/eco/source/rtl/top/pxi_line_control.sv
+++ b/build/eco/source/rtl/top/pxi_line_control.sv
@@ -233,7 +233,7 @@
   // taken at the one clk edge that ends that cycle. A drop at that edge is
   // counted after the clear.
   assign drop_events  = (taken && drop) ? 2'd1 : (cancel_counted ? cancel_count : 2'd0);
-  assign clear_now    = dropped_clear && cfg_edge;
+  assign clear_now    = dropped_clear && !cfg_edge;
   assign dropped_base = clear_now ? 16'd0 : dropped;
   assign dropped_sum  = {1'b0, dropped_base} + {15'd0, drop_events};
 
