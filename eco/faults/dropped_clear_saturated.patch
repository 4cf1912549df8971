deliberate test bug: a saturated count stays at 0xFFFF through a clear.
Planted by a [[fault]] of the release 1.1 sign-off, whose bench must fail.

--- a/build/eco/source/rtl/top/pxi_line_control.sv
+++ b/build/eco/source/rtl/top/pxi_line_control.sv
@@ -241,7 +241,7 @@
     if (!rst_n) begin
       dropped <= '0;
     end else if (clear_now || drop_events != 2'd0) begin
-      dropped <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
+      dropped <= dropped_sum[16] || dropped == 16'hFFFF ? 16'hFFFF : dropped_sum[15:0];
     end
   end
 
