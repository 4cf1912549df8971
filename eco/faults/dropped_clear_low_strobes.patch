deliberate test bug: only byte strobes 0 and 1 clear the count.
Planted by a [[fault]] of the release 1.1 sign-off, whose bench must fail.

--- a/build/eco/source/rtl/top/pxi_registers.sv
+++ b/build/eco/source/rtl/top/pxi_registers.sv
@@ -92,7 +92,7 @@
   // ----------------------------------------------------------------
 
   // Any byte strobe clears the whole count, and the data is ignored
-  assign dropped_clear = write_enable && write_in_range && write_word == WORD_DROPPED && write_strobe != 4'd0;
+  assign dropped_clear = write_enable && write_in_range && write_word == WORD_DROPPED && write_strobe[1:0] != 2'd0;
 
   // ----------------------------------------------------------------
   // Line parameters
