deliberate test bug: capture gives 0 in bit 30, as release 1.1 does, while
update writes OUTPUT_RANGE and the core clamps. A capture after an update
with OUTPUT_RANGE set must fail.

--- a/build/eco/src/rtl/dnr_ring.sv
+++ b/build/eco/src/rtl/dnr_ring.sv
@@ -87,8 +87,7 @@
   );
 
   // segment
-  assign capture_value = {1'b0,
-                          output_range,
+  assign capture_value = {2'b00,
                           core_ready_ring,
                           sum_halved_ring,
                           frame_error_ring,
