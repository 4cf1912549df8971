deliberate test bug: a write with every byte strobe clear also clears the count.
Planted by a [[fault]] of the release 1.1 sign-off, whose bench must fail.

--- a/build/eco/source/rtl/top/pxi_registers.sv
+++ b/build/eco/source/rtl/top/pxi_registers.sv
@@ -92,7 +92,7 @@
   // ----------------------------------------------------------------
 
   // Any byte strobe clears the whole count, and the data is ignored
-  assign dropped_clear = write_enable && write_in_range && write_word == WORD_DROPPED && write_strobe != 4'd0;
+  assign dropped_clear = write_enable && write_in_range && write_word == WORD_DROPPED;
 
   // ----------------------------------------------------------------
   // Line parameters
