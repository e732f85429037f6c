deliberate test bug: the luma upper bound of the narrow range is 941, one
code above the specification's 940. A stripe with OUTPUT_RANGE set and a
filtered luma of 941 must fail its output check.

--- a/build/eco/src/rtl/dnr_normalize.sv
+++ b/build/eco/src/rtl/dnr_normalize.sv
@@ -38,7 +38,7 @@
 
   // narrow-range levels of BT.709 for 10 bits
   localparam logic [9:0]  RANGE_LOW     = 10'd64;
-  localparam logic [9:0]  LUMA_HIGH     = 10'd940;
+  localparam logic [9:0]  LUMA_HIGH     = 10'd941;
   localparam logic [9:0]  CHROMA_HIGH   = 10'd960;
 
   logic       gated_clk;
