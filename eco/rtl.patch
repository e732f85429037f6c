diff -ruN a/rtl/dnr_input.sv b/rtl/dnr_input.sv
--- a/rtl/dnr_input.sv
+++ b/rtl/dnr_input.sv
@@ -16,6 +16,7 @@
 
   input  logic [9:0]   config_half_height,
   input  logic [15:0]  config_sigma2,
+  input  logic         config_output_range,
   input  logic         config_valid,
   input  logic         sweep_done,
   input  logic         status_clear,
@@ -23,6 +24,7 @@
 
   output logic [19:0]  table_half_height,
   output logic [31:0]  table_sigma2,
+  output logic [1:0]   table_output_range,
   input  logic         stripe_release,
   input  logic         stripe_release_tag,
 
@@ -67,7 +69,7 @@
 
   logic        port_valid;
   logic [40:0] port_pixel;
-  logic [25:0] port_config;
+  logic [26:0] port_config;
 
   always_ff @(posedge clk) begin
     if (reset)
@@ -80,7 +82,7 @@
   // the one applied before the edge that accepted it.
   always_ff @(posedge gated_clk) begin
     port_pixel  <= in_data[40:0];
-    port_config <= {config_half_height, config_sigma2};
+    port_config <= {config_output_range, config_half_height, config_sigma2};
   end
 
   // =========================================================================
@@ -201,9 +203,11 @@
       if (reset) begin
         table_half_height[10 * entry +: 10] <= '0;
         table_sigma2[16 * entry +: 16]      <= '0;
+        table_output_range[entry]           <= 1'b0;
       end else begin
         table_half_height[10 * entry +: 10] <= port_config[25:16];
         table_sigma2[16 * entry +: 16]      <= port_config[15:0];
+        table_output_range[entry]           <= port_config[26];
       end
     end
   end
diff -ruN a/rtl/dnr_normalize.sv b/rtl/dnr_normalize.sv
--- a/rtl/dnr_normalize.sv
+++ b/rtl/dnr_normalize.sv
@@ -7,6 +7,7 @@
   input  logic        reset,
   input  logic        scan_en,
   input  logic [19:0] table_half_height,
+  input  logic [1:0]  table_output_range,
 
   input  logic        stack_start,
   input  logic        stack_start_tag,
@@ -35,6 +36,11 @@
   localparam logic [3:0]  QUEUE_FULL  = 4'(QUEUE_DEPTH);
   localparam logic [10:0] FIRST_FINAL = 11'd4;
 
+  // narrow-range levels of BT.709 for 10 bits
+  localparam logic [9:0]  RANGE_LOW     = 10'd64;
+  localparam logic [9:0]  LUMA_HIGH     = 10'd940;
+  localparam logic [9:0]  CHROMA_HIGH   = 10'd960;
+
   logic       gated_clk;
   logic [3:0] outstanding;
 
@@ -164,6 +170,34 @@
   );
 
   // =========================================================================
+  // Output range
+  // =========================================================================
+
+  // The divider's tag picks the stripe-table entry, which stays valid until
+  // the stripe's last pixel has left the output register.
+  logic        range_clamp;
+  logic [29:0] ranged_pixel;
+
+  assign range_clamp = table_output_range[divided_flags[2]];
+
+  for (genvar c = 0; c < 3; c++) begin : g_range
+    localparam logic [9:0] HIGH = (c == 0) ? LUMA_HIGH : CHROMA_HIGH;
+
+    logic [9:0] value;
+
+    assign value = divided_pixel[10*c +: 10];
+
+    always_comb begin
+      if (range_clamp && value < RANGE_LOW)
+        ranged_pixel[10*c +: 10] = RANGE_LOW;
+      else if (range_clamp && value > HIGH)
+        ranged_pixel[10*c +: 10] = HIGH;
+      else
+        ranged_pixel[10*c +: 10] = value;
+    end
+  end
+
+  // =========================================================================
   // Result queue
   // =========================================================================
 
@@ -199,7 +233,7 @@
     logic [32:0] entry;
 
     always_ff @(posedge slot_clk) begin
-      entry <= {divided_flags, divided_pixel};
+      entry <= {divided_flags, ranged_pixel};
     end
 
     assign queue[slot] = entry;
diff -ruN a/rtl/dnr_ring.sv b/rtl/dnr_ring.sv
--- a/rtl/dnr_ring.sv
+++ b/rtl/dnr_ring.sv
@@ -18,6 +18,7 @@
   input  logic        reset,
   output logic [9:0]  config_half_height,
   output logic [15:0] config_sigma2,
+  output logic        config_output_range,
   output logic        config_valid,
   output logic        status_clear,
   input  logic        frame_error,
@@ -42,12 +43,13 @@
   logic [9:0]  half_height;
   logic [15:0] sigma2;
   logic        clear_status;
+  logic        output_range;
   logic [9:0]  half_height_clamped;
   logic [31:0] capture_value;
   logic        request;
   logic        pending;
   logic        transfer_start;
-  logic [26:0] transfer_data;
+  logic [27:0] transfer_data;
   logic        acknowledge_ring;
   logic        needed_ring;
   logic        core_reset_ring;
@@ -85,7 +87,8 @@
   );
 
   // segment
-  assign capture_value = {2'b00,
+  assign capture_value = {1'b0,
+                          output_range,
                           core_ready_ring,
                           sum_halved_ring,
                           frame_error_ring,
@@ -121,10 +124,12 @@
       half_height  <= HALF_HEIGHT_RESET;
       sigma2       <= SIGMA2_RESET;
       clear_status <= 1'b0;
+      output_range <= 1'b0;
     end else begin
       half_height  <= half_height_clamped;
       sigma2       <= segment[25:10];
       clear_status <= segment[26];
+      output_range <= segment[30];
     end
   end
 
@@ -185,7 +190,7 @@
   );
 
   always_ff @(posedge transfer_clk) begin
-    transfer_data <= {clear_status, sigma2, half_height};
+    transfer_data <= {output_range, clear_status, sigma2, half_height};
   end
 
   // ========================================================================
@@ -230,11 +235,13 @@
 
   always_ff @(posedge apply_clk) begin
     if (reset) begin
-      config_half_height <= HALF_HEIGHT_RESET;
-      config_sigma2      <= SIGMA2_RESET;
+      config_half_height  <= HALF_HEIGHT_RESET;
+      config_sigma2       <= SIGMA2_RESET;
+      config_output_range <= 1'b0;
     end else begin
-      config_half_height <= transfer_data[9:0];
-      config_sigma2      <= transfer_data[25:10];
+      config_half_height  <= transfer_data[9:0];
+      config_sigma2       <= transfer_data[25:10];
+      config_output_range <= transfer_data[27];
     end
   end
 
diff -ruN a/rtl/kamacite_dnr.sv b/rtl/kamacite_dnr.sv
--- a/rtl/kamacite_dnr.sv
+++ b/rtl/kamacite_dnr.sv
@@ -73,6 +73,7 @@
 
   logic [9:0]  config_half_height;
   logic [15:0] config_sigma2;
+  logic        config_output_range;
   logic        config_valid;
   logic        status_clear;
   logic        frame_error;
@@ -81,6 +82,7 @@
 
   logic [19:0] table_half_height;
   logic [31:0] table_sigma2;
+  logic [1:0]  table_output_range;
   logic        stripe_release;
   logic        stripe_release_tag;
 
@@ -108,6 +110,7 @@
     .reset              (reset),
     .config_half_height (config_half_height),
     .config_sigma2      (config_sigma2),
+    .config_output_range(config_output_range),
     .config_valid       (config_valid),
     .status_clear       (status_clear),
     .frame_error        (frame_error),
@@ -163,12 +166,14 @@
     .in_data            (in_data),
     .config_half_height (config_half_height),
     .config_sigma2      (config_sigma2),
+    .config_output_range(config_output_range),
     .config_valid       (config_valid),
     .sweep_done         (sweep_done),
     .status_clear       (status_clear),
     .frame_error        (frame_error),
     .table_half_height  (table_half_height),
     .table_sigma2       (table_sigma2),
+    .table_output_range (table_output_range),
     .stripe_release     (stripe_release),
     .stripe_release_tag (stripe_release_tag),
     .written_tag        (written_tag),
@@ -395,6 +400,7 @@
     .reset              (reset),
     .scan_en            (scan_en),
     .table_half_height  (table_half_height),
+    .table_output_range (table_output_range),
     .stack_start        (stack_start),
     .stack_start_tag    (stack_start_tag),
     .row_left           (row_left),
