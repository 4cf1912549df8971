deliberate test bug: a clear overwrites the drops counted on its own edge.
Planted by a [[fault]] of the release 1.1 sign-off, whose bench must fail.

--- a/build/eco/source/rtl/top/pxi_line_control.sv
+++ b/build/eco/source/rtl/top/pxi_line_control.sv
@@ -235,7 +235,7 @@
   assign drop_events  = (taken && drop) ? 2'd1 : (cancel_counted ? cancel_count : 2'd0);
   assign clear_now    = dropped_clear && cfg_edge;
   assign dropped_base = clear_now ? 16'd0 : dropped;
-  assign dropped_sum  = {1'b0, dropped_base} + {15'd0, drop_events};
+  assign dropped_sum  = clear_now ? 17'd0 : {1'b0, dropped_base} + {15'd0, drop_events};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
