diff -ruN a/tb/kamacite_dnr_tb.sv b/tb/kamacite_dnr_tb.sv
--- a/tb/kamacite_dnr_tb.sv
+++ b/tb/kamacite_dnr_tb.sv
@@ -50,6 +50,8 @@
   localparam int          HOLD_PERIOD        = 3000;
   localparam int          HOLD_CYCLES        = 1500;
   localparam int          BACKUP_CYCLES      = 512;
+  localparam int          SCAN_RING_CYCLES   = 16;
+  localparam int          SCAN_STRIPE        = 2;
 
   localparam int          FIRST_BIT          = 40;
   localparam int          OUT_FIRST_BIT      = 30;
@@ -58,10 +60,12 @@
   localparam int          FRAME_ERROR_BIT    = 27;
   localparam int          SUM_HALVED_BIT     = 28;
   localparam int          CORE_READY_BIT     = 29;
+  localparam int          OUTPUT_RANGE_BIT   = 30;
+  localparam int          RESERVED_BIT       = 31;
 
   localparam logic [9:0]  RESET_HALF_HEIGHT  = 10'd540;
   localparam logic [15:0] RESET_SIGMA2       = 16'd1600;
-  localparam logic [31:0] READ_ONLY_BITS     = 32'hF800_0000;
+  localparam logic [31:0] READ_ONLY_BITS     = 32'hB800_0000;
 
   localparam int          RESET_NONE         = 0;
   localparam int          RESET_CORE         = 1;
@@ -152,6 +156,7 @@
   bit          illegal_test        = 1'b0;
   bit          sustained_test      = 1'b0;
   bit          stall_test          = 1'b0;
+  bit          scan_test           = 1'b0;
   bit          clocks_on           = 1'b0;
   bit          bench_running       = 1'b0;
   bit          finished            = 1'b0;
@@ -165,6 +170,9 @@
   logic [31:0] stripe_words        [0:STRIPES_MAX];
   logic [31:0] expect_words        [0:EXPECT_WORDS_MAX];
   logic [31:0] status_words        [0:0];
+  logic [63:0] part_stim           [0:STIM_WORDS_MAX];
+  logic [31:0] part_stripes        [0:STRIPES_MAX];
+  logic [31:0] part_expect         [0:EXPECT_WORDS_MAX];
 
   int          stim_count          = 0;
   int          stripe_count        = 1;
@@ -172,6 +180,7 @@
   logic [1:0]  status_expected     = 2'b00;
   int          lead_in_count       = 0;
   int          stripe_height       [0:STRIPES_MAX-1];
+  bit          stripe_range        [0:STRIPES_MAX-1];
   int          stripe_stim_start   [0:STRIPES_MAX];
   int          stripe_expect_start [0:STRIPES_MAX];
 
@@ -248,6 +257,17 @@
   bit          flip_taken          = 1'b0;
   int          frame_errors_seen   = 0;
 
+  // output range
+  int          range_starts_beside = 0;
+  longint      range_words_beside  = 0;
+  int          range_updates       = 0;
+  int          resets_with_range   = 0;
+
+  // scan shift
+  bit          scan_active         = 1'b0;
+  bit          scan_done           = 1'b0;
+  int          scan_words_taken    = 0;
+
   // =========================================================================
   // Messages and verdict
   // =========================================================================
@@ -274,10 +294,18 @@
     $display("CHECKED input pixels %0d, output words %0d", pixels_sent, words_checked);
     $display("CHECKED stripes started %0d, complete %0d, cut by a core reset %0d",
              stripes_started, stripes_checked, stripes_cut);
-    $display("CHECKED ring updates %0d (%0d during a transfer), captures %0d",
-             updates, double_updates, captures);
+    $display("CHECKED ring updates %0d (%0d during a transfer, %0d of them changing OUTPUT_RANGE), captures %0d",
+             updates, double_updates, range_updates, captures);
+    $display("CHECKED OUTPUT_RANGE: stripes started beside a stripe of the other setting %0d, words checked beside one %0d",
+             range_starts_beside, range_words_beside);
     $display("CHECKED core resets %0d, ring resets %0d, mid-stripe %0d, at a stripe boundary %0d",
              core_resets, ring_resets, resets_mid, resets_boundary);
+    if (reset_kind != RESET_NONE)
+      $display("CHECKED resets placed with OUTPUT_RANGE set in the stripe in flight and in the update %0d",
+               resets_with_range);
+    if (scan_done)
+      $display("CHECKED scan shift and return through both resets, %0d output words taken unchecked in the shift",
+               scan_words_taken);
     if (frame_errors_seen > 0)
       $display("CHECKED FRAME_ERROR set by a misplaced FIRST %0d times, then cleared by the core reset",
                frame_errors_seen);
@@ -430,32 +458,84 @@
     return (half_height < 10'd4) ? 4 : int'(half_height);
   endfunction
 
-  function automatic bit load_case();
+  // Reads one case and appends it to the cases read before. Only the first
+  // case of a list may start with pixels ahead of its first FIRST.
+  function automatic bit append_case(input string name);
     string base;
     int    lines;
+    int    count;
+    int    lead_in;
+    int    pixels;
     int    height_sum;
+    logic [31:0] field_bits;
 
-    base = {case_dir, "/", case_name};
+    base = {case_dir, "/", name};
 
     // stimulus
     lines = count_lines({base, ".stim.hex"}, 16, 16);
     if (lines < 1 || lines > STIM_WORDS_MAX)
       return 0;
-    $readmemh({base, ".stim.hex"}, stim_words);
-    stim_count = int'(stim_words[0]);
-    if (stim_words[0] > STIM_WORDS_MAX - 1 || lines != stim_count + 1) begin
-      $display("ERROR: %s.stim.hex holds %0d words after its count %0d", base, lines - 1, stim_words[0]);
+    $readmemh({base, ".stim.hex"}, part_stim);
+    count = int'(part_stim[0]);
+    if (part_stim[0] > STIM_WORDS_MAX - 1 || lines != count + 1) begin
+      $display("ERROR: %s.stim.hex holds %0d words after its count %0d", base, lines - 1, part_stim[0]);
+      return 0;
+    end
+    if (stim_count + count > STIM_WORDS_MAX - 1) begin
+      $display("ERROR: %s.stim.hex takes the cases over %0d input words", base, STIM_WORDS_MAX - 1);
+      return 0;
+    end
+    lead_in = -1;
+    for (int index = 1; index <= count; index++) begin
+      if (part_stim[index][FIRST_BIT]) begin
+        lead_in = index - 1;
+        break;
+      end
+    end
+    if (lead_in < 0) begin
+      $display("ERROR: %s.stim.hex has no pixel with FIRST", base);
+      return 0;
+    end
+    if (lead_in > 0 && stim_count > 0) begin
+      $display("ERROR: %s.stim.hex starts with %0d pixels ahead of FIRST, so it must come first", base, lead_in);
       return 0;
     end
+    for (int index = 1; index <= count; index++)
+      stim_words[stim_count + index] = part_stim[index];
+    if (stim_count == 0)
+      lead_in_count = lead_in;
+    stim_count += count;
+    pixels      = count - lead_in;
 
     // stripe configurations
     lines = count_lines({base, ".stripes.hex"}, 8, 8);
     if (lines < 1 || lines > STRIPES_MAX + 1)
       return 0;
-    $readmemh({base, ".stripes.hex"}, stripe_words);
-    stripe_count = int'(stripe_words[0]);
-    if (stripe_words[0] > STRIPES_MAX || stripe_count < 1 || lines != stripe_count + 1) begin
-      $display("ERROR: %s.stripes.hex holds %0d stripes after its count %0d", base, lines - 1, stripe_words[0]);
+    $readmemh({base, ".stripes.hex"}, part_stripes);
+    count = int'(part_stripes[0]);
+    if (part_stripes[0] > STRIPES_MAX || count < 1 || lines != count + 1) begin
+      $display("ERROR: %s.stripes.hex holds %0d stripes after its count %0d", base, lines - 1, part_stripes[0]);
+      return 0;
+    end
+    if (stripe_count + count > STRIPES_MAX) begin
+      $display("ERROR: %s.stripes.hex takes the cases over %0d stripes", base, STRIPES_MAX);
+      return 0;
+    end
+    height_sum = 0;
+    for (int index = 1; index <= count; index++) begin
+      field_bits = part_stripes[index];
+      field_bits[OUTPUT_RANGE_BIT] = 1'b0;
+      if (field_bits[31:CLEAR_BIT] != 0) begin
+        $display("ERROR: %s.stripes.hex stripe %0d sets bits above SIGMA2 other than OUTPUT_RANGE", base, index - 1);
+        return 0;
+      end
+      stripe_words[stripe_count + index] = part_stripes[index];
+      height_sum += 2 * clamp_half_height(part_stripes[index][9:0]);
+    end
+    stripe_count += count;
+    if (pixels != STRIPE_WIDTH * height_sum) begin
+      $display("ERROR: %s: %0d input words, but the stripes take %0d after %0d lead-in pixels",
+               base, pixels + lead_in, STRIPE_WIDTH * height_sum, lead_in);
       return 0;
     end
 
@@ -463,14 +543,25 @@
     lines = count_lines({base, ".expect.hex"}, 8, 8);
     if (lines < 1 || lines > EXPECT_WORDS_MAX)
       return 0;
-    $readmemh({base, ".expect.hex"}, expect_words);
-    expect_count = int'(expect_words[0]);
-    if (expect_words[0] > EXPECT_WORDS_MAX - 1 || lines != expect_count + 1) begin
-      $display("ERROR: %s.expect.hex holds %0d words after its count %0d", base, lines - 1, expect_words[0]);
+    $readmemh({base, ".expect.hex"}, part_expect);
+    count = int'(part_expect[0]);
+    if (part_expect[0] > EXPECT_WORDS_MAX - 1 || lines != count + 1) begin
+      $display("ERROR: %s.expect.hex holds %0d words after its count %0d", base, lines - 1, part_expect[0]);
+      return 0;
+    end
+    if (expect_count + count > EXPECT_WORDS_MAX - 1) begin
+      $display("ERROR: %s.expect.hex takes the cases over %0d output words", base, EXPECT_WORDS_MAX - 1);
+      return 0;
+    end
+    if (count != OUTPUT_WIDTH * height_sum) begin
+      $display("ERROR: %s: %0d output words, but the stripes give %0d", base, count, OUTPUT_WIDTH * height_sum);
       return 0;
     end
+    for (int index = 1; index <= count; index++)
+      expect_words[expect_count + index] = part_expect[index];
+    expect_count += count;
 
-    // expected status
+    // expected status, sticky over the cases
     lines = count_lines({base, ".status.hex"}, 1, 8);
     if (lines != 1) begin
       $display("ERROR: %s.status.hex must hold one line of up to 8 hex digits", base);
@@ -481,43 +572,44 @@
       $display("ERROR: %s.status.hex sets bits other than 1:0", base);
       return 0;
     end
-    status_expected = status_words[0][1:0];
+    status_expected |= status_words[0][1:0];
+    return 1;
+  endfunction
 
-    // framing starts at the first pixel with FIRST
-    lead_in_count = -1;
-    for (int index = 1; index <= stim_count; index++) begin
-      if (stim_words[index][FIRST_BIT]) begin
-        lead_in_count = index - 1;
-        break;
+  // case_name holds one case or a comma-separated list
+  function automatic bit load_case();
+    string name;
+    int    start;
+
+    stim_count      = 0;
+    stripe_count    = 0;
+    expect_count    = 0;
+    status_expected = 2'b00;
+    start           = 0;
+    for (int position = 0; position <= case_name.len(); position++) begin
+      if (position < case_name.len() && case_name[position] != ",")
+        continue;
+      name = case_name.substr(start, position - 1);
+      start = position + 1;
+      if (name == "") begin
+        $display("ERROR: empty name in the case list %s", case_name);
+        return 0;
       end
+      if (!append_case(name))
+        return 0;
     end
-    if (lead_in_count < 0) begin
-      $display("ERROR: %s.stim.hex has no pixel with FIRST", base);
-      return 0;
-    end
+    stim_words[0]   = 64'(stim_count);
+    stripe_words[0] = 32'(stripe_count);
+    expect_words[0] = 32'(expect_count);
 
     // stripe layout from the configurations
     stripe_stim_start[0]   = lead_in_count + 1;
     stripe_expect_start[0] = 1;
-    height_sum             = 0;
     for (int stripe = 0; stripe < stripe_count; stripe++) begin
-      if (stripe_words[stripe + 1][31:CLEAR_BIT] != 0) begin
-        $display("ERROR: %s.stripes.hex stripe %0d sets bits above SIGMA2", base, stripe);
-        return 0;
-      end
       stripe_height[stripe]           = 2 * clamp_half_height(stripe_words[stripe + 1][9:0]);
+      stripe_range[stripe]            = stripe_words[stripe + 1][OUTPUT_RANGE_BIT];
       stripe_stim_start[stripe + 1]   = stripe_stim_start[stripe] + STRIPE_WIDTH * stripe_height[stripe];
       stripe_expect_start[stripe + 1] = stripe_expect_start[stripe] + OUTPUT_WIDTH * stripe_height[stripe];
-      height_sum += stripe_height[stripe];
-    end
-    if (stripe_stim_start[stripe_count] != stim_count + 1) begin
-      $display("ERROR: %s: %0d input words, but the stripes take %0d after %0d lead-in pixels",
-               base, stim_count, STRIPE_WIDTH * height_sum, lead_in_count);
-      return 0;
-    end
-    if (expect_count != OUTPUT_WIDTH * height_sum) begin
-      $display("ERROR: %s: %0d output words, but the stripes give %0d", base, expect_count, OUTPUT_WIDTH * height_sum);
-      return 0;
     end
     return 1;
   endfunction
@@ -533,17 +625,19 @@
     case (test_name)
       "sustained":
         sustained_test = 1'b1;
-      "dense", "overflow", "stripes", "frame":
+      "dense", "overflow", "frame":
         ;
+      "stripes":
+        default_case = "stripes,range";
       "illegal":
         illegal_test = 1'b1;
       "backpressure": begin
         flow_random  = 1'b1;
-        default_case = "random";
+        default_case = "random,range_random";
       end
       "config": begin
         config_test  = 1'b1;
-        default_case = "random";
+        default_case = "random,range";
       end
       "stall": begin
         stall_test   = 1'b1;
@@ -551,13 +645,15 @@
       end
       "reset_core", "reset_ring", "reset_both": begin
         loop_case    = 1'b1;
-        default_case = "random";
+        default_case = "range_random,random";
         if (test_name == "reset_core")
           reset_kind = RESET_CORE;
         else if (test_name == "reset_ring")
           reset_kind = RESET_RING;
-        else
+        else begin
           reset_kind = RESET_BOTH;
+          scan_test  = 1'b1;
+        end
       end
       default: begin
         $display("ERROR: unknown or missing +test=%s", test_name);
@@ -641,7 +737,23 @@
     return stim_words[stripe_stim_start[stripe_of(source_seq)] + source_pixel];
   endfunction
 
+  // True while a stripe that started before seq, and has words still to
+  // leave, has the other OUTPUT_RANGE.
+  function automatic bit other_range_in_flight(input int seq);
+    bit setting;
+
+    setting = stripe_range[stripe_of(seq)];
+    if (check_seq >= 0 && check_seq != seq && stripe_range[stripe_of(check_seq)] != setting)
+      return 1;
+    foreach (expected_seqs[index])
+      if (expected_seqs[index] != seq && stripe_range[stripe_of(expected_seqs[index])] != setting)
+        return 1;
+    return 0;
+  endfunction
+
   task automatic start_stripe(input int seq);
+    if (other_range_in_flight(seq))
+      range_starts_beside++;
     hunting     = 1'b0;
     framed_left = stripe_pixels(seq) - 1;
     expected_seqs.push_back(seq);
@@ -752,6 +864,10 @@
     int          column;
 
     last_progress = cycle;
+    if (scan_active) begin
+      scan_words_taken++;
+      return;
+    end
     if (check_seq < 0) begin
       if (expected_seqs.size() == 0) begin
         bench_error($sformatf("output word %08h while no stripe is expected", word));
@@ -774,6 +890,11 @@
                             case_name, check_index, check_stripe));
     if (check_seq == measure_seq && column == 0)
       row_start_cycle[row] = cycle;
+    foreach (expected_seqs[index])
+      if (stripe_range[stripe_of(expected_seqs[index])] != stripe_range[check_stripe]) begin
+        range_words_beside++;
+        break;
+      end
     words_checked++;
     check_index++;
 
@@ -966,20 +1087,22 @@
   endfunction
 
   function automatic string field_text(input logic [31:0] value);
-    return $sformatf("HALF_HEIGHT %0d SIGMA2 %0d CLEAR_STATUS %0d status %b reserved %b",
-                     value[9:0], value[25:10], value[CLEAR_BIT], value[CORE_READY_BIT:FRAME_ERROR_BIT], value[31:30]);
+    return $sformatf("HALF_HEIGHT %0d SIGMA2 %0d CLEAR_STATUS %0d status %b OUTPUT_RANGE %b reserved %b",
+                     value[9:0], value[25:10], value[CLEAR_BIT], value[CORE_READY_BIT:FRAME_ERROR_BIT],
+                     value[OUTPUT_RANGE_BIT], value[RESERVED_BIT]);
   endfunction
 
   task automatic check_fields(input logic [31:0] captured, input logic [9:0] half_height,
-                              input logic [15:0] sigma2, input string when);
-    if (captured[9:0] !== half_height || captured[25:10] !== sigma2 ||
-        captured[CLEAR_BIT] !== 1'b0 || captured[31:30] !== 2'b00)
-      bench_error($sformatf("%s: ring capture reads %s, expected HALF_HEIGHT %0d SIGMA2 %0d",
-                            when, field_text(captured), half_height, sigma2));
+                              input logic [15:0] sigma2, input logic output_range, input string when);
+    if (captured[9:0] !== half_height || captured[25:10] !== sigma2 || captured[CLEAR_BIT] !== 1'b0 ||
+        captured[OUTPUT_RANGE_BIT] !== output_range || captured[RESERVED_BIT] !== 1'b0)
+      bench_error($sformatf("%s: ring capture reads %s, expected HALF_HEIGHT %0d SIGMA2 %0d OUTPUT_RANGE %b",
+                            when, field_text(captured), half_height, sigma2, output_range));
   endtask
 
   task automatic check_registers(input logic [31:0] captured, input string when);
-    check_fields(captured, 10'(clamp_half_height(registers_value[9:0])), registers_value[25:10], when);
+    check_fields(captured, 10'(clamp_half_height(registers_value[9:0])), registers_value[25:10],
+                 registers_value[OUTPUT_RANGE_BIT], when);
   endtask
 
   task automatic poll_core_ready(input logic [31:0] next_value, input string when,
@@ -1008,26 +1131,37 @@
   // Two updates a few edges apart: a discarded value J, then the stripe's
   // value B, which must be kept and sent after J's transfer. J is B shifted
   // left by one or two places, chosen so that J leaves CLEAR_STATUS low.
+  // Where B has OUTPUT_RANGE clear, B is written with the read-only bit
+  // that lands in J's OUTPUT_RANGE set, so that J and B differ there.
   task automatic program_twice(input int seq);
     logic [31:0] value;
+    logic [31:0] written;
     logic [31:0] junk;
     logic [31:0] captured;
     logic        bit_out;
     int          places;
 
-    value  = config_value(seq);
-    places = 0;
+    written = config_value(seq);
+    places  = 0;
     for (int candidate = 2; candidate >= 1; candidate--) begin
+      value = config_value(seq);
+      if (!value[OUTPUT_RANGE_BIT])
+        value[OUTPUT_RANGE_BIT - candidate] = 1'b1;
       junk = (value << candidate) | ((32'd1 << candidate) - 1);
-      if (!junk[CLEAR_BIT] && junk[25:0] != value[25:0])
-        places = candidate;
+      if (!junk[CLEAR_BIT] && junk[25:0] != value[25:0]) begin
+        places  = candidate;
+        written = value;
+      end
     end
     if (places == 0) begin
       program_config(seq);
       return;
     end
 
-    junk = (value << places) | ((32'd1 << places) - 1);
+    value = written;
+    junk  = (value << places) | ((32'd1 << places) - 1);
+    if (junk[OUTPUT_RANGE_BIT] != value[OUTPUT_RANGE_BIT])
+      range_updates++;
     ring_load(junk);
     ring_step(1'b1, 1'b0, 1'b1, value[32 - places], bit_out);
     for (int step = 2; step <= places; step++)
@@ -1060,7 +1194,7 @@
     captures++;
     ring_exchange(config_value(seq + 1), captured);
     ring_idle();
-    check_fields(captured, 10'(clamp_half_height(previous[9:0])), previous[25:10],
+    check_fields(captured, 10'(clamp_half_height(previous[9:0])), previous[25:10], previous[OUTPUT_RANGE_BIT],
                  $sformatf("update with capture and shift for stripe %0d", seq));
     poll_core_ready(config_value(seq + 1), $sformatf("update with capture and shift for stripe %0d", seq), captured);
     config_ready_seq = seq;
@@ -1155,7 +1289,10 @@
       reset_pulse(start, reset_kind);
     join_none
     ring_idle();
-    when = $sformatf("sweep point %0d (%0.3f ns after the update, %s)", sweep_index, start - update_time, place);
+    when = $sformatf("sweep point %0d (%0.3f ns after the update, %s, OUTPUT_RANGE %b in flight and %b in the update)",
+                     sweep_index, start - update_time, place, stripe_range[stripe_of(seq - 1)], value[OUTPUT_RANGE_BIT]);
+    if (stripe_range[stripe_of(seq - 1)] && value[OUTPUT_RANGE_BIT])
+      resets_with_range++;
     if (mid)
       resets_mid++;
     else
@@ -1191,7 +1328,7 @@
       ring_exchange(value, captured);
       ring_idle();
       captures++;
-      check_fields(captured, RESET_HALF_HEIGHT, RESET_SIGMA2, {when, ", first capture after a ring reset"});
+      check_fields(captured, RESET_HALF_HEIGHT, RESET_SIGMA2, 1'b0, {when, ", first capture after a ring reset"});
       ring_update_now();
       ring_idle();
       poll_core_ready(value, {when, ", after a ring reset"}, captured);
@@ -1207,6 +1344,84 @@
     sweep_index++;
   endtask
 
+  // Scan shift in mid-stripe, then functional mode again through both
+  // resets at their minimum length. scan_en falls before the resets start,
+  // because in the laid-out netlist every flip-flop shifts instead of
+  // resetting while it is high. The RTL has no chains, so the ring controls
+  // take random values during the shift instead, which leaves the ring and
+  // any transfer in some state that the resets must clear. Output words
+  // taken during the shift are not checked.
+  task automatic scan_and_return(input int seq);
+    logic [31:0] value;
+    logic [31:0] captured;
+    logic [31:0] bits;
+    logic [1:0]  status;
+    logic        bit_out;
+    bit          mid;
+    realtime     start;
+    string       place;
+    string       when;
+
+    value = config_value(seq);
+    wait_source_middle(seq);
+    mid = (source_seq == seq - 1);
+    if (mid)
+      place = "the middle";
+    else
+      place = "the end";
+    when = $sformatf("scan shift in %s of stripe %0d, OUTPUT_RANGE %b in flight and %b in the ring",
+                     place, seq - 1, stripe_range[stripe_of(seq - 1)], registers_value[OUTPUT_RANGE_BIT]);
+    if (stripe_range[stripe_of(seq - 1)] && registers_value[OUTPUT_RANGE_BIT])
+      resets_with_range++;
+
+    // shift
+    @(negedge clk);
+    scan_active = 1'b1;
+    scan_en     = 1'b1;
+    for (int step = 0; step < SCAN_RING_CYCLES; step++) begin
+      bits = next_random(data_state);
+      ring_step(bits[0], bits[1], bits[2], bits[3], bit_out);
+    end
+    ring_idle();
+    @(negedge clk);
+    scan_en = 1'b0;
+
+    // both resets, in functional mode
+    start = nudge($realtime + CFG_PERIOD);
+    fork
+      reset_pulse(start, RESET_BOTH);
+    join_none
+    wait (rst_n === 1'b0 && cfg_rst_n === 1'b0);
+    core_resets++;
+    ring_resets++;
+    if (mid)
+      resets_mid++;
+    else
+      resets_boundary++;
+    wait (rst_n === 1'b1 && cfg_rst_n === 1'b1);
+    scan_active = 1'b0;
+    scan_done   = 1'b1;
+
+    // first ring access, then the stripe's configuration
+    segment_known   = 1'b0;
+    registers_value = {6'd0, RESET_SIGMA2, RESET_HALF_HEIGHT};
+    wait_ring_reset_end();
+    ring_step(1'b0, 1'b1, 1'b0, 1'b0, bit_out);
+    ring_exchange(value, captured);
+    ring_idle();
+    captures++;
+    check_fields(captured, RESET_HALF_HEIGHT, RESET_SIGMA2, 1'b0, {when, ", first capture after the resets"});
+    ring_update_now();
+    ring_idle();
+    poll_core_ready(value, {when, ", after the resets"}, captured);
+    status = captured[SUM_HALVED_BIT:FRAME_ERROR_BIT];
+    if (status !== 2'b00)
+      bench_error($sformatf("%s: FRAME_ERROR %b SUM_HALVED %b after the resets", when, status[0], status[1]));
+
+    $display("CHECKED %s", when);
+    config_ready_seq = seq;
+  endtask
+
   // The core has waited through the longer ring reset, so the first
   // capture shows the reset values with CORE_READY still low.
   task automatic check_core_waiting();
@@ -1215,7 +1430,7 @@
 
     when = $sformatf("first capture after a ring reset %0.1f ns longer than the core reset", ring_hold);
     ring_read(config_value(0), captured);
-    check_fields(captured, RESET_HALF_HEIGHT, RESET_SIGMA2, when);
+    check_fields(captured, RESET_HALF_HEIGHT, RESET_SIGMA2, 1'b0, when);
     if (captured[CORE_READY_BIT] !== 1'b0)
       bench_error($sformatf("%s: CORE_READY high before the ring has sent a configuration", when));
     else
@@ -1233,7 +1448,9 @@
     while (seq < playlist_length) begin
       while (first_sent_seq < seq - 1)
         @(negedge clk);
-      if (reset_kind != RESET_NONE && sweep_index < sweep_points &&
+      if (scan_test && !scan_done && seq >= SCAN_STRIPE) begin
+        scan_and_return(seq);
+      end else if (reset_kind != RESET_NONE && sweep_index < sweep_points && !(scan_test && !scan_done) &&
           (reset_kind == RESET_RING || sweep_index == 0 || checked_since_reset >= 1)) begin
         reset_during_transfer(seq);
         if (sweep_index == sweep_points)
@@ -1305,6 +1522,25 @@
       $display("CHECKED status cleared by CLEAR_STATUS");
   endtask
 
+  // A case list that changes OUTPUT_RANGE between stripes must have had two
+  // stripes of different settings in flight, and a reset run must have
+  // placed resets with the field set.
+  task automatic check_range_cover();
+    bit changes;
+
+    changes = 1'b0;
+    for (int seq = 1; seq < playlist_length && seq < stripe_count; seq++)
+      if (stripe_range[stripe_of(seq)] != stripe_range[stripe_of(seq - 1)])
+        changes = 1'b1;
+    if (!loop_case && changes && (range_starts_beside == 0 || range_words_beside == 0))
+      bench_error($sformatf("OUTPUT_RANGE changes between stripes, but %0d stripes started and %0d words left beside a stripe of the other setting",
+                            range_starts_beside, range_words_beside));
+    if (loop_case && resets_with_range == 0)
+      bench_error("no reset was placed with OUTPUT_RANGE set");
+    if (scan_test && !scan_done)
+      bench_error("the scan shift never ran");
+  endtask
+
   task automatic check_holds();
     $display("CHECKED output held %0d times, %0d of them backing the input up for %0d cycles",
              holds, holds_backed_up, BACKUP_CYCLES);
@@ -1396,6 +1632,7 @@
       bench_error("sustained stripe never completed");
     if (stall_test)
       check_holds();
+    check_range_cover();
     check_status();
     finish_run();
   endtask
