deliberate test bug: a ring reset leaves the OUTPUT_RANGE register as it
was, so the first capture after a ring reset shows the field still set. The
reset runs' capture at the reset value must fail.

--- a/build/eco/src/rtl/dnr_ring.sv
+++ b/build/eco/src/rtl/dnr_ring.sv
@@ -124,7 +124,6 @@
       half_height  <= HALF_HEIGHT_RESET;
       sigma2       <= SIGMA2_RESET;
       clear_status <= 1'b0;
-      output_range <= 1'b0;
     end else begin
       half_height  <= half_height_clamped;
       sigma2       <= segment[25:10];
