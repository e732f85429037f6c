deliberate test bug: the clamp reads OUTPUT_RANGE from the other stripe's
table entry, so a stripe is clamped by the setting of the stripe beside it.
Two stripes of different settings in flight must fail the output check.

--- a/build/eco/src/rtl/dnr_normalize.sv
+++ b/build/eco/src/rtl/dnr_normalize.sv
@@ -178,7 +178,7 @@
   logic        range_clamp;
   logic [29:0] ranged_pixel;
 
-  assign range_clamp = table_output_range[divided_flags[2]];
+  assign range_clamp = table_output_range[~divided_flags[2]];
 
   for (genvar c = 0; c < 3; c++) begin : g_range
     localparam logic [9:0] HIGH = (c == 0) ? LUMA_HIGH : CHROMA_HIGH;
