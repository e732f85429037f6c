deliberate test bug: the configuration transfer carries OUTPUT_RANGE as 0,
so the core never clamps although capture shows the field set. Every stripe
with OUTPUT_RANGE set must fail its output check.

--- a/build/eco/src/rtl/dnr_ring.sv
+++ b/build/eco/src/rtl/dnr_ring.sv
@@ -190,7 +190,7 @@
   );
 
   always_ff @(posedge transfer_clk) begin
-    transfer_data <= {output_range, clear_status, sigma2, half_height};
+    transfer_data <= {1'b0, clear_status, sigma2, half_height};
   end
 
   // ========================================================================
