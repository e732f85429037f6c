// ===========================================================================
// kamacite_dnr_tb.sv : self-checking top-level testbench
// ===========================================================================

`timescale 1ns/1ps

// ===========================================================================
// Forwarding counts
// ===========================================================================

// Filled by the bank monitor that the project's bench rules bind into the
// aggregation unit. The sign-off runs leave it out, because they also run
// this bench on netlists, where the banks have no hierarchy to bind to.
package kamacite_dnr_forwarding_counts;

  localparam int ADDER_SUM    = 0;
  localparam int WRITE_STAGE  = 1;
  localparam int LAST_WRITTEN = 2;
  localparam int STACK_BLOCKS = 3;
  localparam int CASES        = 4;

  bit     monitor_bound = 1'b0;
  longint count             [CASES][4];
  longint four_block_pixels [4];

endpackage

module kamacite_dnr_tb;

  // =========================================================================
  // Limits and constants
  // =========================================================================

  localparam int          STIM_WORDS_MAX     = 1 << 19;
  localparam int          EXPECT_WORDS_MAX   = 1 << 19;
  localparam int          STRIPES_MAX        = 4096;
  localparam int          HEIGHT_MAX         = 2046;
  localparam int          STRIPE_WIDTH       = 40;
  localparam int          OUTPUT_WIDTH       = 32;
  localparam realtime     CFG_PERIOD         = 10.0;
  localparam realtime     RING_SAMPLE_LEAD   = 1.0;
  localparam int          ERROR_LIMIT        = 20;
  localparam int          STALL_LIMIT        = 50000;
  localparam int          SETTLE_CYCLES      = 20;
  localparam int          POLL_LIMIT         = 40;
  localparam int          QUIET_CYCLES       = 1000;
  localparam int          SWEEP_LAST_EDGE    = 4;
  localparam int          SWEEP_LATE_POINTS  = 8;
  localparam int          STRIPES_PER_POINT  = 4;
  localparam int          RING_HOLD_CYCLES   = 300;
  localparam int          HOLD_PERIOD        = 3000;
  localparam int          HOLD_CYCLES        = 1500;
  localparam int          BACKUP_CYCLES      = 512;
  localparam int          SCAN_RING_CYCLES   = 16;
  localparam int          SCAN_STRIPE        = 2;

  localparam int          FIRST_BIT          = 40;
  localparam int          OUT_FIRST_BIT      = 30;
  localparam int          OUT_LAST_BIT       = 31;
  localparam int          CLEAR_BIT          = 26;
  localparam int          FRAME_ERROR_BIT    = 27;
  localparam int          SUM_HALVED_BIT     = 28;
  localparam int          CORE_READY_BIT     = 29;
  localparam int          OUTPUT_RANGE_BIT   = 30;
  localparam int          RESERVED_BIT       = 31;

  localparam logic [9:0]  RESET_HALF_HEIGHT  = 10'd540;
  localparam logic [15:0] RESET_SIGMA2       = 16'd1600;
  localparam logic [31:0] READ_ONLY_BITS     = 32'hB800_0000;

  localparam int          RESET_NONE         = 0;
  localparam int          RESET_CORE         = 1;
  localparam int          RESET_RING         = 2;
  localparam int          RESET_BOTH         = 3;

  // =========================================================================
  // Ports and design under test
  // =========================================================================

  logic        clk          = 1'b0;
  logic        rst_n        = 1'b1;
  logic        cfg_clk      = 1'b0;
  logic        cfg_rst_n    = 1'b1;
  logic        in_valid     = 1'b0;
  logic        in_ready;
  logic [63:0] in_data      = '0;
  logic        out_valid;
  logic        out_ready    = 1'b0;
  logic [31:0] out_data;
  logic        ring_in      = 1'b0;
  logic        ring_shift   = 1'b0;
  logic        ring_capture = 1'b0;
  logic        ring_update  = 1'b0;
  logic        ring_out;
  logic        scan_en      = 1'b0;
  logic [8:0]  scan_in      = '0;
  logic [8:0]  scan_out;

  kamacite_dnr dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_out     (ring_out),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int protocol_failures;

  kamacite_dnr_protocol protocol (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .ring_out  (ring_out),
    .failures  (protocol_failures)
  );

  // =========================================================================
  // Run settings
  // =========================================================================

  string       test_name           = "";
  string       case_name           = "";
  string       case_dir            = "tests/cases";
  string       flow_name           = "";
  int          seed                = 1;
  int          sweep_points        = 0;
  bit          sweep_given         = 1'b0;
  int          early_points        = 0;
  int          edge_points         = 0;
  int          full_sweep          = 0;
  int          stripe_limit        = 0;
  realtime     clk_period          = 1.0;
  realtime     clk_half            = 0.5;
  realtime     cfg_phase           = 0.0;
  realtime     reset_length        = 0.0;
  realtime     ring_hold           = 0.0;

  int          reset_kind          = RESET_NONE;
  bit          flow_random         = 1'b0;
  bit          loop_case           = 1'b0;
  bit          config_test         = 1'b0;
  bit          illegal_test        = 1'b0;
  bit          sustained_test      = 1'b0;
  bit          stall_test          = 1'b0;
  bit          scan_test           = 1'b0;
  bit          clocks_on           = 1'b0;
  bit          bench_running       = 1'b0;
  bit          finished            = 1'b0;
  longint      max_cycles          = 0;

  // =========================================================================
  // Case data
  // =========================================================================

  logic [63:0] stim_words          [0:STIM_WORDS_MAX];
  logic [31:0] stripe_words        [0:STRIPES_MAX];
  logic [31:0] expect_words        [0:EXPECT_WORDS_MAX];
  logic [31:0] status_words        [0:0];
  logic [63:0] part_stim           [0:STIM_WORDS_MAX];
  logic [31:0] part_stripes        [0:STRIPES_MAX];
  logic [31:0] part_expect         [0:EXPECT_WORDS_MAX];

  int          stim_count          = 0;
  int          stripe_count        = 1;
  int          expect_count        = 0;
  logic [1:0]  status_expected     = 2'b00;
  int          lead_in_count       = 0;
  int          stripe_height       [0:STRIPES_MAX-1];
  bit          stripe_range        [0:STRIPES_MAX-1];
  int          stripe_stim_start   [0:STRIPES_MAX];
  int          stripe_expect_start [0:STRIPES_MAX];

  // =========================================================================
  // Bench state
  // =========================================================================

  int          errors              = 0;
  longint      cycle               = 0;
  longint      last_progress       = 0;
  bit [31:0]   flow_state          = 32'h1;
  bit [31:0]   data_state          = 32'h1;
  int          window_left         = 0;
  int          ready_percent       = 100;
  int          gap_percent         = 0;

  // source
  int          playlist_length     = 0;
  int          source_seq          = -1;
  int          source_pixel        = 0;
  int          config_ready_seq    = -1;
  int          first_sent_seq      = -1;
  bit          in_fire             = 1'b0;
  longint      pixels_sent         = 0;

  // framing model
  bit          hunting             = 1'b1;
  bit          reset_pending       = 1'b0;
  int          framed_left         = 0;
  bit          frame_error_model   = 1'b0;
  int          expected_seqs[$];

  // output checker
  bit          out_fire            = 1'b0;
  logic [31:0] out_word            = '0;
  int          check_seq           = -1;
  int          check_stripe        = 0;
  int          check_index         = 0;
  int          check_length        = 0;
  longint      words_checked       = 0;
  int          stripes_started     = 0;
  int          stripes_checked     = 0;
  int          stripes_cut         = 0;
  int          checked_since_reset = 0;

  // output holds
  int          holds               = 0;
  int          holds_backed_up     = 0;
  int          blocked_cycles      = 0;
  bit          hold_backed_up      = 1'b0;

  // sustained measurement
  int          measure_seq         = -1;
  longint      row_start_cycle     [0:HEIGHT_MAX-1];
  bit          measured            = 1'b0;

  // ring
  logic [31:0] segment_value       = '0;
  bit          segment_known       = 1'b0;
  logic [31:0] registers_value     = '0;
  bit          ring_master_done    = 1'b0;
  int          updates             = 0;
  int          captures            = 0;
  int          double_updates      = 0;
  int          core_resets         = 0;
  int          ring_resets         = 0;
  int          resets_mid          = 0;
  int          resets_boundary     = 0;
  int          sweep_index         = 0;
  realtime     update_time         = 0.0;
  bit          flip_on             = 1'b0;
  int          flip_seq            = 0;
  int          flip_pixel          = 0;
  bit          flip_taken          = 1'b0;
  int          frame_errors_seen   = 0;

  // reset sweep edges
  longint      clk_edges           = 0;
  longint      cfg_edges           = 0;
  longint      update_edge         = 0;
  longint      core_edge_zero      = 0;
  realtime     edge_zero_time      = 0.0;
  longint      core_action         = 0;
  longint      ring_action         = 0;
  int          ack_high_edge       = 0;
  int          ack_low_edge        = 0;
  bit          transfer_followed   = 1'b0;
  bit          reset_followed      = 1'b0;
  bit          core_edges_hit      [int];
  bit          ring_edges_hit      [int];
  bit          ring_edges_needed   [int];

  // output range
  int          range_starts_beside = 0;
  longint      range_words_beside  = 0;
  int          range_updates       = 0;
  int          resets_with_range   = 0;

  // scan shift
  bit          scan_active         = 1'b0;
  bit          scan_done           = 1'b0;
  int          scan_words_taken    = 0;

  // =========================================================================
  // Messages and verdict
  // =========================================================================

  task automatic bench_error(input string message);
    if (finished)
      return;
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
    if (errors + protocol_failures >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic finish_run();
    int failures;
    int zero_counts;

    if (finished)
      return;
    finished      = 1'b1;
    bench_running = 1'b0;
    zero_counts   = report_forwarding();
    failures      = errors + protocol_failures;
    $display("CHECKED input pixels %0d, output words %0d", pixels_sent, words_checked);
    $display("CHECKED stripes started %0d, complete %0d, cut by a core reset %0d",
             stripes_started, stripes_checked, stripes_cut);
    $display("CHECKED ring updates %0d (%0d during a transfer, %0d of them changing OUTPUT_RANGE), captures %0d",
             updates, double_updates, range_updates, captures);
    $display("CHECKED OUTPUT_RANGE: stripes started beside a stripe of the other setting %0d, words checked beside one %0d",
             range_starts_beside, range_words_beside);
    $display("CHECKED core resets %0d, ring resets %0d, mid-stripe %0d, at a stripe boundary %0d",
             core_resets, ring_resets, resets_mid, resets_boundary);
    if (reset_kind != RESET_NONE)
      $display("CHECKED resets placed with OUTPUT_RANGE set in the stripe in flight and in the update %0d",
               resets_with_range);
    if (scan_done)
      $display("CHECKED scan shift and return through both resets, %0d output words taken unchecked in the shift",
               scan_words_taken);
    if (frame_errors_seen > 0)
      $display("CHECKED FRAME_ERROR set by a misplaced FIRST %0d times, then cleared by the core reset",
               frame_errors_seen);
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, %0d protocol failures", errors, protocol_failures);

    // Raised after the verdict line, because one simulator stops at $error.
    if (zero_counts > 0)
      $error("dense run: %0d forwarding counts are zero", zero_counts);
    $finish;
  endtask

  // =========================================================================
  // Forwarding report
  // =========================================================================

  // Prints what the bank monitor counted and returns the number of zero
  // counts, which fail the dense run only. A run given +forwarding fails
  // when no monitor is bound.
  function automatic int report_forwarding();
    string  names [kamacite_dnr_forwarding_counts::CASES + 1];
    longint values [4];
    longint total;
    string  line;
    int     zero_counts;

    names[kamacite_dnr_forwarding_counts::ADDER_SUM]    = "adder sum, 1 cycle";
    names[kamacite_dnr_forwarding_counts::WRITE_STAGE]  = "write stage, 2 cycles";
    names[kamacite_dnr_forwarding_counts::LAST_WRITTEN] = "last written, 3 cycles";
    names[kamacite_dnr_forwarding_counts::STACK_BLOCKS] = "blocks of one stack";
    names[kamacite_dnr_forwarding_counts::CASES]        = "pixels of all 4 blocks";

    if (!kamacite_dnr_forwarding_counts::monitor_bound) begin
      if ($test$plusargs("forwarding")) begin
        errors++;
        $display("ERROR: +forwarding given, but no bank monitor is bound in this build");
      end else
        $display("CHECKED forwarding not counted: no bank monitor in this build");
      return 0;
    end

    // one row a case, then the pixels that all four blocks of a stack hit
    $display("CHECKED forwarding, bank                 0         1         2         3     total");
    for (int row = 0; row <= kamacite_dnr_forwarding_counts::CASES; row++) begin
      line = {"CHECKED   ", names[row]};
      while (line.len() < 34)
        line = {line, " "};
      total = 0;
      for (int bank = 0; bank < 4; bank++) begin
        if (row < kamacite_dnr_forwarding_counts::CASES)
          values[bank] = kamacite_dnr_forwarding_counts::count[row][bank];
        else
          values[bank] = kamacite_dnr_forwarding_counts::four_block_pixels[bank];
        total += values[bank];
        line   = {line, $sformatf("%10d", values[bank])};
      end
      $display("%s%10d", line, total);
    end

    zero_counts = 0;
    if (test_name != "dense")
      return 0;
    for (int index = 0; index < kamacite_dnr_forwarding_counts::CASES; index++)
      for (int bank = 0; bank < 4; bank++)
        if (kamacite_dnr_forwarding_counts::count[index][bank] == 0) begin
          zero_counts++;
          errors++;
          $display("ERROR: dense run: forwarding case '%s' never taken in bank %0d", names[index], bank);
        end
    return zero_counts;
  endfunction

  // =========================================================================
  // Random numbers
  // =========================================================================

  function automatic bit [31:0] next_random(inout bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random(flow_state) % 100) < percent;
  endfunction

  // =========================================================================
  // Case files
  // =========================================================================

  function automatic bit is_space(input byte character);
    return character == 8'h20 || character == 8'h09 || character == 8'h0a || character == 8'h0d;
  endfunction

  function automatic bit is_hex(input byte character);
    return (character >= "0" && character <= "9") ||
           (character >= "a" && character <= "f") ||
           (character >= "A" && character <= "F");
  endfunction

  // Any line other than a // comment or one hex word makes the case
  // unusable, rather than being skipped.
  function automatic int count_lines(input string path, input int min_digits, input int max_digits);
    int    handle;
    int    lines;
    int    number;
    int    first;
    int    last;
    int    rest;
    string line;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR: cannot open %s", path);
      return -1;
    end
    lines  = 0;
    number = 0;
    while ($fgets(line, handle) != 0) begin
      number++;
      first = 0;
      while (first < line.len() && is_space(line[first]))
        first++;
      if (first == line.len())
        continue;
      if (first + 1 < line.len() && line[first] == "/" && line[first + 1] == "/")
        continue;
      last = first;
      while (last < line.len() && is_hex(line[last]))
        last++;
      rest = last;
      while (rest < line.len() && is_space(line[rest]))
        rest++;
      if (rest != line.len() || last - first < min_digits || last - first > max_digits) begin
        $display("ERROR: %s line %0d is not a word of %0d hex digits: %s", path, number, max_digits, line);
        $fclose(handle);
        return -1;
      end
      lines++;
    end
    $fclose(handle);
    return lines;
  endfunction

  function automatic int clamp_half_height(input logic [9:0] half_height);
    return (half_height < 10'd4) ? 4 : int'(half_height);
  endfunction

  // Reads one case and appends it to the cases read before. Only the first
  // case of a list may start with pixels ahead of its first FIRST.
  function automatic bit append_case(input string name);
    string base;
    int    lines;
    int    count;
    int    lead_in;
    int    pixels;
    int    height_sum;
    logic [31:0] field_bits;

    base = {case_dir, "/", name};

    // stimulus
    lines = count_lines({base, ".stim.hex"}, 16, 16);
    if (lines < 1 || lines > STIM_WORDS_MAX)
      return 0;
    $readmemh({base, ".stim.hex"}, part_stim);
    count = int'(part_stim[0]);
    if (part_stim[0] > STIM_WORDS_MAX - 1 || lines != count + 1) begin
      $display("ERROR: %s.stim.hex holds %0d words after its count %0d", base, lines - 1, part_stim[0]);
      return 0;
    end
    if (stim_count + count > STIM_WORDS_MAX - 1) begin
      $display("ERROR: %s.stim.hex takes the cases over %0d input words", base, STIM_WORDS_MAX - 1);
      return 0;
    end
    lead_in = -1;
    for (int index = 1; index <= count; index++) begin
      if (part_stim[index][FIRST_BIT]) begin
        lead_in = index - 1;
        break;
      end
    end
    if (lead_in < 0) begin
      $display("ERROR: %s.stim.hex has no pixel with FIRST", base);
      return 0;
    end
    if (lead_in > 0 && stim_count > 0) begin
      $display("ERROR: %s.stim.hex starts with %0d pixels ahead of FIRST, so it must come first", base, lead_in);
      return 0;
    end
    for (int index = 1; index <= count; index++)
      stim_words[stim_count + index] = part_stim[index];
    if (stim_count == 0)
      lead_in_count = lead_in;
    stim_count += count;
    pixels      = count - lead_in;

    // stripe configurations
    lines = count_lines({base, ".stripes.hex"}, 8, 8);
    if (lines < 1 || lines > STRIPES_MAX + 1)
      return 0;
    $readmemh({base, ".stripes.hex"}, part_stripes);
    count = int'(part_stripes[0]);
    if (part_stripes[0] > STRIPES_MAX || count < 1 || lines != count + 1) begin
      $display("ERROR: %s.stripes.hex holds %0d stripes after its count %0d", base, lines - 1, part_stripes[0]);
      return 0;
    end
    if (stripe_count + count > STRIPES_MAX) begin
      $display("ERROR: %s.stripes.hex takes the cases over %0d stripes", base, STRIPES_MAX);
      return 0;
    end
    height_sum = 0;
    for (int index = 1; index <= count; index++) begin
      field_bits = part_stripes[index];
      field_bits[OUTPUT_RANGE_BIT] = 1'b0;
      if (field_bits[31:CLEAR_BIT] != 0) begin
        $display("ERROR: %s.stripes.hex stripe %0d sets bits above SIGMA2 other than OUTPUT_RANGE", base, index - 1);
        return 0;
      end
      stripe_words[stripe_count + index] = part_stripes[index];
      height_sum += 2 * clamp_half_height(part_stripes[index][9:0]);
    end
    stripe_count += count;
    if (pixels != STRIPE_WIDTH * height_sum) begin
      $display("ERROR: %s: %0d input words, but the stripes take %0d after %0d lead-in pixels",
               base, pixels + lead_in, STRIPE_WIDTH * height_sum, lead_in);
      return 0;
    end

    // expected output
    lines = count_lines({base, ".expect.hex"}, 8, 8);
    if (lines < 1 || lines > EXPECT_WORDS_MAX)
      return 0;
    $readmemh({base, ".expect.hex"}, part_expect);
    count = int'(part_expect[0]);
    if (part_expect[0] > EXPECT_WORDS_MAX - 1 || lines != count + 1) begin
      $display("ERROR: %s.expect.hex holds %0d words after its count %0d", base, lines - 1, part_expect[0]);
      return 0;
    end
    if (expect_count + count > EXPECT_WORDS_MAX - 1) begin
      $display("ERROR: %s.expect.hex takes the cases over %0d output words", base, EXPECT_WORDS_MAX - 1);
      return 0;
    end
    if (count != OUTPUT_WIDTH * height_sum) begin
      $display("ERROR: %s: %0d output words, but the stripes give %0d", base, count, OUTPUT_WIDTH * height_sum);
      return 0;
    end
    for (int index = 1; index <= count; index++)
      expect_words[expect_count + index] = part_expect[index];
    expect_count += count;

    // expected status, sticky over the cases
    lines = count_lines({base, ".status.hex"}, 1, 8);
    if (lines != 1) begin
      $display("ERROR: %s.status.hex must hold one line of up to 8 hex digits", base);
      return 0;
    end
    $readmemh({base, ".status.hex"}, status_words);
    if (status_words[0] > 32'd3) begin
      $display("ERROR: %s.status.hex sets bits other than 1:0", base);
      return 0;
    end
    status_expected |= status_words[0][1:0];
    return 1;
  endfunction

  // case_name holds one case or a comma-separated list
  function automatic bit load_case();
    string name;
    int    start;

    stim_count      = 0;
    stripe_count    = 0;
    expect_count    = 0;
    status_expected = 2'b00;
    start           = 0;
    for (int position = 0; position <= case_name.len(); position++) begin
      if (position < case_name.len() && case_name[position] != ",")
        continue;
      name = case_name.substr(start, position - 1);
      start = position + 1;
      if (name == "") begin
        $display("ERROR: empty name in the case list %s", case_name);
        return 0;
      end
      if (!append_case(name))
        return 0;
    end
    stim_words[0]   = 64'(stim_count);
    stripe_words[0] = 32'(stripe_count);
    expect_words[0] = 32'(expect_count);

    // stripe layout from the configurations
    stripe_stim_start[0]   = lead_in_count + 1;
    stripe_expect_start[0] = 1;
    for (int stripe = 0; stripe < stripe_count; stripe++) begin
      stripe_height[stripe]           = 2 * clamp_half_height(stripe_words[stripe + 1][9:0]);
      stripe_range[stripe]            = stripe_words[stripe + 1][OUTPUT_RANGE_BIT];
      stripe_stim_start[stripe + 1]   = stripe_stim_start[stripe] + STRIPE_WIDTH * stripe_height[stripe];
      stripe_expect_start[stripe + 1] = stripe_expect_start[stripe] + OUTPUT_WIDTH * stripe_height[stripe];
    end
    return 1;
  endfunction

  // =========================================================================
  // Test selection
  // =========================================================================

  function automatic bit select_test();
    string default_case;

    default_case = test_name;
    case (test_name)
      "sustained":
        sustained_test = 1'b1;
      "dense", "overflow", "frame":
        ;
      "stripes":
        default_case = "stripes,range";
      "illegal":
        illegal_test = 1'b1;
      "backpressure": begin
        flow_random  = 1'b1;
        default_case = "random,range_random";
      end
      "config": begin
        config_test  = 1'b1;
        default_case = "random,range";
      end
      "stall": begin
        stall_test   = 1'b1;
        default_case = "sustained";
      end
      "reset_core", "reset_ring", "reset_both": begin
        loop_case    = 1'b1;
        default_case = "range_random,random";
        if (test_name == "reset_core")
          reset_kind = RESET_CORE;
        else if (test_name == "reset_ring")
          reset_kind = RESET_RING;
        else begin
          reset_kind = RESET_BOTH;
          scan_test  = 1'b1;
        end
      end
      default: begin
        $display("ERROR: unknown or missing +test=%s", test_name);
        return 0;
      end
    endcase
    if (case_name == "")
      case_name = default_case;

    if (flow_name == "random")
      flow_random = 1'b1;
    else if (flow_name == "full")
      flow_random = 1'b0;
    else if (flow_name != "") begin
      $display("ERROR: +flow=%s is neither full nor random", flow_name);
      return 0;
    end
    return 1;
  endfunction

  // =========================================================================
  // Clocks
  // =========================================================================

  initial begin
    wait (clocks_on);
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    wait (clocks_on);
    #(cfg_phase);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  // The counts change in the nonblocking region, so a process woken by an
  // edge reads that edge's own number.
  always @(posedge clk)
    clk_edges <= clk_edges + 1;

  always @(posedge cfg_clk)
    cfg_edges <= cfg_edges + 1;

  // Reset edges are kept clear of both clocks' edges, so that the edge
  // counts of the reset checks do not depend on event order.
  function automatic bit clear_of_edges(input realtime moment);
    realtime half;
    realtime offset;

    half   = clk_half;
    offset = moment - $floor(moment / half) * half;
    if (offset < 0.05 || half - offset < 0.05)
      return 0;
    offset = (moment - cfg_phase) - $floor((moment - cfg_phase) / (CFG_PERIOD / 2.0)) * (CFG_PERIOD / 2.0);
    if (offset < 0.05 || CFG_PERIOD / 2.0 - offset < 0.05)
      return 0;
    return 1;
  endfunction

  function automatic realtime nudge(input realtime moment);
    for (int attempt = 0; attempt < 200; attempt++) begin
      if (clear_of_edges(moment) && clear_of_edges(moment + reset_length))
        return moment;
      moment += 0.037;
    end
    return moment;
  endfunction

  // =========================================================================
  // Source, framing model and output checker
  // =========================================================================

  function automatic int stripe_of(input int seq);
    return seq % stripe_count;
  endfunction

  function automatic int stripe_pixels(input int seq);
    return STRIPE_WIDTH * stripe_height[stripe_of(seq)];
  endfunction

  function automatic logic [63:0] source_word();
    if (source_seq < 0)
      return stim_words[1 + source_pixel];
    return stim_words[stripe_stim_start[stripe_of(source_seq)] + source_pixel];
  endfunction

  // True while a stripe that started before seq, and has words still to
  // leave, has the other OUTPUT_RANGE.
  function automatic bit other_range_in_flight(input int seq);
    bit setting;

    setting = stripe_range[stripe_of(seq)];
    if (check_seq >= 0 && check_seq != seq && stripe_range[stripe_of(check_seq)] != setting)
      return 1;
    foreach (expected_seqs[index])
      if (expected_seqs[index] != seq && stripe_range[stripe_of(expected_seqs[index])] != setting)
        return 1;
    return 0;
  endfunction

  task automatic start_stripe(input int seq);
    if (other_range_in_flight(seq))
      range_starts_beside++;
    hunting     = 1'b0;
    framed_left = stripe_pixels(seq) - 1;
    expected_seqs.push_back(seq);
    stripes_started++;
  endtask

  task automatic accept_pixel(input logic [63:0] word);
    bit at_start;

    pixels_sent++;
    last_progress = cycle;
    at_start = (source_seq >= 0) && (source_pixel == 0);
    if (at_start)
      first_sent_seq = source_seq;

    // A pixel taken while rst_n is low is lost with the reset.
    if (rst_n !== 1'b1) begin
      hunting = 1'b1;
    end else if (hunting) begin
      if (word[FIRST_BIT]) begin
        if (!at_start)
          bench_error($sformatf("case %s has FIRST inside stripe %0d, which a core reset cannot frame",
                                case_name, stripe_of(source_seq)));
        else
          start_stripe(source_seq);
      end
    end else if (framed_left == 0) begin
      if (!at_start)
        bench_error("bench framing lost its stripe boundary");
      if (!word[FIRST_BIT])
        frame_error_model = 1'b1;
      start_stripe(source_seq);
    end else begin
      if (word[FIRST_BIT]) begin
        frame_error_model = 1'b1;
        if (flip_on && source_seq == flip_seq && source_pixel == flip_pixel)
          flip_taken = 1'b1;
      end
      framed_left--;
    end

    // next pixel
    source_pixel++;
    if (source_seq < 0 && source_pixel == lead_in_count) begin
      source_seq   = 0;
      source_pixel = 0;
    end else if (source_seq >= 0 && source_pixel == stripe_pixels(source_seq)) begin
      source_seq++;
      source_pixel = 0;
    end
  endtask

  task automatic drive_source();
    bit offer;

    if (in_valid === 1'b1 && !in_fire)
      return;
    offer = (source_seq < playlist_length);
    if (offer && source_seq >= 0 && source_pixel == 0 && config_ready_seq < source_seq)
      offer = 1'b0;
    if (offer && flow_random && chance(gap_percent))
      offer = 1'b0;
    if (offer) begin
      in_valid = 1'b1;
      in_data  = source_word();
      if (flip_on && source_seq == flip_seq && source_pixel == flip_pixel)
        in_data[FIRST_BIT] = 1'b1;
    end else begin
      in_valid = 1'b0;
      in_data  = {next_random(data_state), next_random(data_state)};
    end
  endtask

  task automatic flush_checker();
    if (check_seq >= 0 || expected_seqs.size() != 0)
      stripes_cut += expected_seqs.size() + ((check_seq >= 0) ? 1 : 0);
    check_seq = -1;
    expected_seqs.delete();
    checked_since_reset = 0;
    framed_left         = 0;
  endtask

  task automatic record_figures();
    int height;
    int rows_apart;
    int first_row;
    longint cycles;
    longint blocks;

    height     = stripe_height[stripe_of(measure_seq)];
    rows_apart = 2 * (height / 4);
    first_row  = ((height - rows_apart) / 4) * 2;
    cycles     = row_start_cycle[first_row + rows_apart] - row_start_cycle[first_row];
    blocks     = 16 * (rows_apart / 2);
    measured   = 1'b1;
    $display("CHECKED sustained rate from output rows %0d and %0d of a stripe of %0d rows",
             first_row, first_row + rows_apart, height);
    $display("FIGURE sustained_cycles %0d", cycles);
    $display("FIGURE sustained_blocks %0d", blocks);
    if (cycles > 24 * blocks)
      bench_error($sformatf("sustained rate %0.3f cycles a reference block is over 24.0",
                            real'(cycles) / real'(blocks)));
  endtask

  task automatic check_output(input logic [31:0] word);
    logic [31:0] expected;
    int          row;
    int          column;

    last_progress = cycle;
    if (scan_active) begin
      scan_words_taken++;
      return;
    end
    if (check_seq < 0) begin
      if (expected_seqs.size() == 0) begin
        bench_error($sformatf("output word %08h while no stripe is expected", word));
        return;
      end
      check_seq    = expected_seqs.pop_front();
      check_stripe = stripe_of(check_seq);
      check_index  = 0;
      check_length = OUTPUT_WIDTH * stripe_height[check_stripe];
    end

    row      = check_index / OUTPUT_WIDTH;
    column   = check_index % OUTPUT_WIDTH;
    expected = expect_words[stripe_expect_start[check_stripe] + check_index];
    if (word !== expected)
      bench_error($sformatf("stripe %0d (case stripe %0d) row %0d column %0d: out_data %08h, expected %08h",
                            check_seq, check_stripe, row, column, word, expected));
    else if (word[OUT_FIRST_BIT] != (check_index == 0) || word[OUT_LAST_BIT] != (check_index == check_length - 1))
      bench_error($sformatf("case %s: FIRST or LAST misplaced in expected word %0d of stripe %0d",
                            case_name, check_index, check_stripe));
    if (check_seq == measure_seq && column == 0)
      row_start_cycle[row] = cycle;
    foreach (expected_seqs[index])
      if (stripe_range[stripe_of(expected_seqs[index])] != stripe_range[check_stripe]) begin
        range_words_beside++;
        break;
      end
    words_checked++;
    check_index++;

    if (check_index == check_length) begin
      stripes_checked++;
      checked_since_reset++;
      if (check_seq == measure_seq)
        record_figures();
      check_seq = -1;
    end
  endtask

  // A long output hold stalls the beats, so the matcher stops in mid row
  // pair while the input presses on the line-buffer limits. Unstalled, the
  // input is never refused for longer than one row pair (384 cycles), so a
  // longer refusal shows that the hold reached the matcher.
  task automatic drive_hold();
    bit holding;

    holding = (cycle % HOLD_PERIOD) >= HOLD_PERIOD - HOLD_CYCLES;
    if (cycle % HOLD_PERIOD == HOLD_PERIOD - HOLD_CYCLES && source_seq < playlist_length) begin
      holds++;
      hold_backed_up = 1'b0;
    end

    if (in_valid === 1'b1 && in_ready !== 1'b1)
      blocked_cycles++;
    else
      blocked_cycles = 0;
    if (blocked_cycles >= BACKUP_CYCLES && !hold_backed_up) begin
      hold_backed_up = 1'b1;
      holds_backed_up++;
    end

    out_ready = !holding;
  endtask

  task automatic drive_flow();
    if (stall_test) begin
      drive_hold();
      return;
    end
    if (!flow_random) begin
      out_ready = 1'b1;
      return;
    end
    if (window_left == 0) begin
      window_left = 256 + int'(next_random(flow_state) % 768);
      case (next_random(flow_state) % 4)
        0: ready_percent = 6;
        1: ready_percent = 50;
        2: ready_percent = 94;
        default: ready_percent = 100;
      endcase
      case (next_random(flow_state) % 4)
        0: gap_percent = 0;
        1: gap_percent = 25;
        2: gap_percent = 75;
        default: gap_percent = 94;
      endcase
    end
    window_left--;
    out_ready = chance(ready_percent);
  endtask

  // Inputs change and ports are sampled on the falling edge of clk. The
  // transfers found here take place at the next rising edge.
  always @(negedge clk) begin
    if (bench_running) begin
      cycle++;

      // core reset at the pin
      if (rst_n !== 1'b1) begin
        hunting       = 1'b1;
        reset_pending = 1'b1;
      end else if (reset_pending) begin
        flush_checker();
        reset_pending = 1'b0;
      end

      // transfers at the edge just passed
      if (in_fire)
        accept_pixel(in_data);
      if (out_fire)
        check_output(out_word);

      // next offers
      drive_source();
      drive_flow();

      // transfers at the coming edge
      in_fire  = (in_valid === 1'b1) && (in_ready === 1'b1);
      out_fire = (out_valid === 1'b1) && (out_ready === 1'b1);
      if (out_fire)
        out_word = out_data;

      // watchdogs
      if (protocol_failures >= ERROR_LIMIT)
        finish_run();
      if (cycle - last_progress > STALL_LIMIT) begin
        bench_error($sformatf("watchdog: no pixel transfer in %0d cycles", STALL_LIMIT));
        finish_run();
      end
      if (cycle > max_cycles) begin
        bench_error($sformatf("watchdog: run longer than %0d cycles", max_cycles));
        finish_run();
      end
    end
  end

  // =========================================================================
  // Ring master
  // =========================================================================

  // Controls change on the falling edge of cfg_clk. ring_out is read 1 ns
  // before the rising edge, where the next element of the ring takes it,
  // so that a falling-edge launch of ring_out reads the same.
  task automatic ring_step(input bit shift, input bit capture, input bit update, input bit data_in,
                           output logic data_out);
    @(negedge cfg_clk);
    ring_shift   = shift;
    ring_capture = capture;
    ring_update  = update;
    ring_in      = data_in;
    #(CFG_PERIOD / 2.0 - RING_SAMPLE_LEAD);
    data_out = ring_out;
  endtask

  task automatic ring_idle();
    @(negedge cfg_clk);
    ring_shift   = 1'b0;
    ring_capture = 1'b0;
    ring_update  = 1'b0;
    ring_in      = 1'b0;
  endtask

  task automatic ring_exchange(input logic [31:0] value_in, output logic [31:0] value_out);
    logic bit_out;

    for (int position = 0; position < 32; position++) begin
      ring_step(1'b1, 1'b0, 1'b0, value_in[position], bit_out);
      value_out[position] = bit_out;
    end
    segment_value = value_in;
    segment_known = 1'b1;
  endtask

  task automatic ring_load(input logic [31:0] value);
    logic [31:0] discard;

    if (!segment_known || segment_value !== value) begin
      ring_exchange(value, discard);
      ring_idle();
    end
  endtask

  task automatic ring_read(input logic [31:0] next_value, output logic [31:0] captured);
    logic bit_out;

    ring_step(1'b0, 1'b1, 1'b0, 1'b0, bit_out);
    ring_exchange(next_value, captured);
    ring_idle();
    captures++;
  endtask

  task automatic ring_update_now();
    logic bit_out;

    ring_step(1'b0, 1'b0, 1'b1, 1'b0, bit_out);
    @(posedge cfg_clk);
    update_time     = $realtime;
    update_edge     = cfg_edges;
    registers_value = segment_value;
    updates++;
  endtask

  // The fourth rising edge of cfg_clk after cfg_rst_n rises carries the
  // first ring operation.
  task automatic wait_ring_reset_end();
    wait (cfg_rst_n === 1'b1);
    repeat (3) @(posedge cfg_clk);
  endtask

  function automatic logic [31:0] config_value(input int seq);
    logic [31:0] value;

    value = stripe_words[stripe_of(seq) + 1];
    if (illegal_test)
      value |= READ_ONLY_BITS;
    return value;
  endfunction

  function automatic string field_text(input logic [31:0] value);
    return $sformatf("HALF_HEIGHT %0d SIGMA2 %0d CLEAR_STATUS %0d status %b OUTPUT_RANGE %b reserved %b",
                     value[9:0], value[25:10], value[CLEAR_BIT], value[CORE_READY_BIT:FRAME_ERROR_BIT],
                     value[OUTPUT_RANGE_BIT], value[RESERVED_BIT]);
  endfunction

  task automatic check_fields(input logic [31:0] captured, input logic [9:0] half_height,
                              input logic [15:0] sigma2, input logic output_range, input string when);
    if (captured[9:0] !== half_height || captured[25:10] !== sigma2 || captured[CLEAR_BIT] !== 1'b0 ||
        captured[OUTPUT_RANGE_BIT] !== output_range || captured[RESERVED_BIT] !== 1'b0)
      bench_error($sformatf("%s: ring capture reads %s, expected HALF_HEIGHT %0d SIGMA2 %0d OUTPUT_RANGE %b",
                            when, field_text(captured), half_height, sigma2, output_range));
  endtask

  task automatic check_registers(input logic [31:0] captured, input string when);
    check_fields(captured, 10'(clamp_half_height(registers_value[9:0])), registers_value[25:10],
                 registers_value[OUTPUT_RANGE_BIT], when);
  endtask

  task automatic poll_core_ready(input logic [31:0] next_value, input string when,
                                 output logic [31:0] captured);
    repeat (SETTLE_CYCLES) @(negedge cfg_clk);
    for (int attempt = 0; attempt < POLL_LIMIT; attempt++) begin
      ring_read(next_value, captured);
      if (captured[CORE_READY_BIT] === 1'b1) begin
        check_registers(captured, when);
        return;
      end
    end
    bench_error($sformatf("%s: CORE_READY still low after %0d captures", when, POLL_LIMIT));
  endtask

  task automatic program_config(input int seq);
    logic [31:0] captured;

    ring_load(config_value(seq));
    ring_update_now();
    ring_idle();
    poll_core_ready(config_value(seq + 1), $sformatf("configuration of stripe %0d", seq), captured);
    config_ready_seq = seq;
  endtask

  // Two updates a few edges apart: a discarded value J, then the stripe's
  // value B, which must be kept and sent after J's transfer. J is B shifted
  // left by one or two places, chosen so that J leaves CLEAR_STATUS low.
  // Where B has OUTPUT_RANGE clear, B is written with the read-only bit
  // that lands in J's OUTPUT_RANGE set, so that J and B differ there.
  task automatic program_twice(input int seq);
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] junk;
    logic [31:0] captured;
    logic        bit_out;
    int          places;

    written = config_value(seq);
    places  = 0;
    for (int candidate = 2; candidate >= 1; candidate--) begin
      value = config_value(seq);
      if (!value[OUTPUT_RANGE_BIT])
        value[OUTPUT_RANGE_BIT - candidate] = 1'b1;
      junk = (value << candidate) | ((32'd1 << candidate) - 1);
      if (!junk[CLEAR_BIT] && junk[25:0] != value[25:0]) begin
        places  = candidate;
        written = value;
      end
    end
    if (places == 0) begin
      program_config(seq);
      return;
    end

    value = written;
    junk  = (value << places) | ((32'd1 << places) - 1);
    if (junk[OUTPUT_RANGE_BIT] != value[OUTPUT_RANGE_BIT])
      range_updates++;
    ring_load(junk);
    ring_step(1'b1, 1'b0, 1'b1, value[32 - places], bit_out);
    for (int step = 2; step <= places; step++)
      ring_step(1'b1, 1'b0, 1'b0, value[31 - places + step], bit_out);
    ring_step(1'b0, 1'b0, 1'b1, 1'b0, bit_out);
    ring_idle();
    segment_value   = value;
    registers_value = value;
    updates        += 2;
    double_updates++;
    poll_core_ready(config_value(seq + 1), $sformatf("double update for stripe %0d", seq), captured);
    config_ready_seq = seq;
  endtask

  // Update, capture and shift in one cycle: the registers take the old
  // segment, and the segment takes the capture value of the old registers.
  task automatic program_combined(input int seq);
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] captured;
    logic        bit_out;

    value    = config_value(seq);
    previous = registers_value;
    ring_load(value);
    ring_step(1'b1, 1'b1, 1'b1, 1'b1, bit_out);
    ring_idle();
    registers_value = value;
    updates++;
    captures++;
    ring_exchange(config_value(seq + 1), captured);
    ring_idle();
    check_fields(captured, 10'(clamp_half_height(previous[9:0])), previous[25:10], previous[OUTPUT_RANGE_BIT],
                 $sformatf("update with capture and shift for stripe %0d", seq));
    poll_core_ready(config_value(seq + 1), $sformatf("update with capture and shift for stripe %0d", seq), captured);
    config_ready_seq = seq;
  endtask

  task automatic wait_source_boundary(input int seq);
    while (source_seq < seq)
      @(negedge clk);
  endtask

  task automatic wait_source_middle(input int seq);
    while (!((source_seq == seq - 1 && source_pixel >= stripe_pixels(seq - 1) / 2) || source_seq >= seq))
      @(negedge clk);
  endtask

  // Core edge 0 is the first clk edge after the cfg_clk edge that follows
  // the update edge. It is found in whole picoseconds, because a clk edge
  // on that cfg_clk edge does not count and must compare exactly.
  function automatic realtime predict_edge_zero();
    longint request;
    longint half;
    longint rises;

    request = longint'((update_time + CFG_PERIOD) * 1000.0);
    half    = longint'(clk_half * 1000.0);
    rises   = (request + half) / (2 * half);
    return real'((2 * rises + 1) * half) / 1000.0;
  endfunction

  // Offsets from the update edge. The first part gives each point a core
  // edge of its own, counting back from SWEEP_LAST_EDGE, and drops the pin
  // 0.3 clk cycles after the third edge before it. The points are placed
  // against core edge 0 of their own transfer, because the clk phase at
  // the update edge changes from point to point. The later part puts one
  // point in each later cfg_clk cycle of the transfer, at a phase that
  // steps through tenths of that cycle.
  function automatic realtime sweep_offset(input int point, input realtime edge_zero,
                                           output int target, output bit placed, output bit moved);
    realtime cycle;
    realtime offset;
    int      late;

    placed = 1'b0;
    moved  = 1'b0;
    target = 0;
    late   = point - edge_points;
    if (late < 0) begin
      cycle  = 2.0 * clk_half;
      target = SWEEP_LAST_EDGE + 1 + late;
      offset = edge_zero - update_time + (target - 3 + 0.3) * cycle;
      if (offset > 0.0) begin
        placed = 1'b1;
        return offset;
      end

      // That time has passed by the update edge, so the pin falls just
      // after it and the point acts on the first edge a reset can reach.
      moved = 1'b1;
      return 0.3 * cycle;
    end
    if (late < SWEEP_LATE_POINTS)
      return (late + 2) * CFG_PERIOD + ((3 * late + 6) % 10) * CFG_PERIOD / 10.0 + 0.3 * clk_period;
    return real'(next_random(data_state) % 100000) / 1000.0;
  endfunction

  // An edge at the same instant as the call is not counted, so the first
  // clk edge after a cfg_clk edge is found the same way when the two
  // clocks meet.
  task automatic wait_clk_edges(input int count);
    realtime now;
    int      seen;

    now  = $realtime;
    seen = 0;
    while (seen < count) begin
      @(posedge clk);
      if ($realtime > now)
        seen++;
    end
  endtask

  task automatic wait_cfg_edges(input int count);
    realtime now;
    int      seen;

    now  = $realtime;
    seen = 0;
    while (seen < count) begin
      @(posedge cfg_clk);
      if ($realtime > now)
        seen++;
    end
  endtask

  // Edges of a transfer that no reset cuts. Ring edges are numbered from
  // the update edge, ring edge 0, so the request rises on ring edge 1.
  task automatic follow_transfer(input longint update_number);
    // request, then core edge 0
    wait_cfg_edges(1);
    wait_clk_edges(1);
    core_edge_zero = clk_edges;
    edge_zero_time = $realtime;

    // apply edge, then the ring's acknowledge
    wait_clk_edges(2);
    wait_cfg_edges(2);
    ack_high_edge = int'(cfg_edges - update_number);

    // request and acknowledge fall
    wait_cfg_edges(1);
    wait_clk_edges(3);
    wait_cfg_edges(2);
    ack_low_edge      = int'(cfg_edges - update_number);
    transfer_followed = 1'b1;
  endtask

  // Edges on which a reset first acts, counted from its pin's fall. A ring
  // reset reaches the core through a second synchronizer that starts on
  // the edge where the ring's own synchronized reset rises.
  task automatic follow_reset(input int kind);
    wait (rst_n === 1'b0 || cfg_rst_n === 1'b0);
    if (kind == RESET_RING) begin
      wait_cfg_edges(2);
      fork
        begin
          wait_cfg_edges(1);
          ring_action = cfg_edges;
        end
        begin
          wait_clk_edges(3);
          core_action = clk_edges;
        end
      join
    end else begin
      wait_clk_edges(3);
      core_action = clk_edges;
    end
    reset_followed = 1'b1;
  endtask

  function automatic string core_edge_name(input int number);
    case (number)
      0:       return " (first synchronizer edge)";
      1:       return " (synchronized request)";
      2:       return " (apply edge)";
      3:       return " (first edge with the acknowledge high)";
      default: return "";
    endcase
  endfunction

  function automatic string ring_edge_name(input int number);
    if (number == 0)
      return " (update edge)";
    if (number == 1)
      return " (request rises)";
    if (number == ack_high_edge)
      return " (synchronized acknowledge high)";
    if (number == ack_high_edge + 1)
      return " (request falls)";
    if (number == ack_low_edge)
      return " (synchronized acknowledge low)";
    return "";
  endfunction

  function automatic string edge_span(input int first, input int last);
    if (first == last)
      return $sformatf("%0d", first);
    return $sformatf("%0d..%0d", first, last);
  endfunction

  // The keys are walked from the lowest to the highest, because the
  // simulator orders negative keys after positive ones.
  function automatic string edge_list(input bit hit [int]);
    string text;
    int    low;
    int    high;
    int    first;
    bit    found;

    found = 1'b0;
    low   = 0;
    high  = 0;
    foreach (hit[number]) begin
      if (!found || number < low)
        low = number;
      if (!found || number > high)
        high = number;
      found = 1'b1;
    end
    if (!found)
      return "none";

    text  = "";
    first = low;
    for (int number = low; number <= high + 1; number++) begin
      if (hit.exists(number))
        continue;
      if (number > first)
        text = {text, (text == "") ? "" : ", ", edge_span(first, number - 1)};
      first = number + 1;
    end
    return text;
  endfunction

  task automatic reset_pulse(input realtime start, input int kind, input realtime ring_extra = 0.0);
    #(start - $realtime);
    if (kind != RESET_RING)
      rst_n = 1'b0;
    if (kind != RESET_CORE)
      cfg_rst_n = 1'b0;
    #(reset_length);
    rst_n = 1'b1;
    if (ring_extra > 0.0)
      #(ring_extra);
    cfg_rst_n = 1'b1;
  endtask

  // Even points hit the middle of stripe seq-1, odd points the boundary
  // where the source holds stripe seq. Before a core reset, a FIRST bit
  // inside stripe seq-1 sets FRAME_ERROR, so that the reset has a status
  // bit to clear.
  task automatic reset_during_transfer(input int seq);
    logic [31:0] value;
    logic [31:0] captured;
    logic [1:0]  status;
    logic        bit_out;
    bit          boundary;
    bit          mid;
    realtime     start;
    realtime     offset;
    realtime     edge_zero;
    longint      predicted;
    longint      point_update;
    int          core_edge;
    int          ring_edge;
    int          target;
    bit          placed;
    bit          moved;
    string       place;
    string       side;
    string       when;
    string       edges;

    value    = config_value(seq);
    boundary = (sweep_index % 2) == 1;

    // status bit to clear
    flip_taken = 1'b0;
    if (reset_kind != RESET_RING && source_seq == seq - 1 && source_pixel < stripe_pixels(seq - 1) / 4) begin
      flip_on    = 1'b1;
      flip_seq   = seq - 1;
      flip_pixel = stripe_pixels(seq - 1) / 4;
    end

    // reset placement
    ring_load(value);
    if (boundary) begin
      while (flip_on && !flip_taken && source_seq == flip_seq && source_pixel <= flip_pixel)
        @(negedge clk);
      if (flip_taken) begin
        repeat (4) @(negedge cfg_clk);
        ring_read(value, captured);
        if (captured[FRAME_ERROR_BIT] !== 1'b1)
          bench_error($sformatf("FIRST on pixel %0d of stripe %0d left FRAME_ERROR low", flip_pixel, flip_seq));
        else
          frame_errors_seen++;
      end
      wait_source_boundary(seq);
    end else begin
      wait_source_middle(seq);
    end
    flip_on = 1'b0;
    mid     = (source_seq == seq - 1);
    if (mid)
      place = "mid-stripe";
    else
      place = "stripe boundary";

    // reset against the update
    transfer_followed = 1'b0;
    reset_followed    = 1'b0;
    placed            = 1'b0;
    moved             = 1'b0;
    target            = 0;
    if (sweep_index < early_points) begin
      // The ring reset falls in the cfg_clk cycle before the update edge,
      // so that its synchronized reset rises on the edge that raises the
      // request and the core sees it on the apply edge.
      @(posedge cfg_clk);
      predicted = cfg_edges + 1;
      start     = nudge($realtime + 0.3 * clk_period);
      fork
        reset_pulse(start, reset_kind);
        follow_reset(reset_kind);
      join_none
      ring_update_now();
      if (update_edge != predicted)
        bench_error($sformatf("sweep point %0d: update on cfg_clk edge %0d, predicted on edge %0d",
                              sweep_index, update_edge, predicted));
    end else begin
      ring_update_now();
      edge_zero = predict_edge_zero();
      start     = nudge(update_time + sweep_offset(sweep_index - early_points, edge_zero, target, placed, moved));
      fork
        reset_pulse(start, reset_kind);
        follow_reset(reset_kind);
      join_none
    end
    point_update = update_edge;
    fork
      follow_transfer(point_update);
    join_none
    ring_idle();

    offset = start - update_time;
    side   = "after";
    if (offset < 0.0) begin
      offset = -offset;
      side   = "before";
    end
    when = $sformatf("sweep point %0d (%0.3f ns %s the update, %s, OUTPUT_RANGE %b in flight and %b in the update)",
                     sweep_index, offset, side, place, stripe_range[stripe_of(seq - 1)], value[OUTPUT_RANGE_BIT]);
    if (stripe_range[stripe_of(seq - 1)] && value[OUTPUT_RANGE_BIT])
      resets_with_range++;
    if (mid)
      resets_mid++;
    else
      resets_boundary++;
    if (reset_kind != RESET_RING)
      core_resets++;
    if (reset_kind != RESET_CORE)
      ring_resets++;

    // The held first pixel is offered once the reset has acted, and stays
    // offered through the first cycle after it.
    wait (rst_n === 1'b0 || cfg_rst_n === 1'b0);
    if (reset_kind == RESET_CORE && !mid) begin
      repeat (5) @(posedge clk);
      config_ready_seq = seq;
    end

    // the ring keeps working through a core reset alone
    if (reset_kind == RESET_CORE) begin
      ring_read(value, captured);
      check_registers(captured, {when, ", capture during a core reset"});
    end
    wait (rst_n === 1'b1 && cfg_rst_n === 1'b1);

    // ring after the reset
    if (reset_kind == RESET_CORE) begin
      poll_core_ready(value, {when, ", after a core reset"}, captured);
    end else begin
      segment_known   = 1'b0;
      registers_value = {6'd0, RESET_SIGMA2, RESET_HALF_HEIGHT};
      wait_ring_reset_end();
      ring_step(1'b0, 1'b1, 1'b0, 1'b0, bit_out);
      ring_exchange(value, captured);
      ring_idle();
      captures++;
      check_fields(captured, RESET_HALF_HEIGHT, RESET_SIGMA2, 1'b0, {when, ", first capture after a ring reset"});
      ring_update_now();
      ring_idle();
      poll_core_ready(value, {when, ", after a ring reset"}, captured);
    end

    // status cleared by a core reset
    status = captured[SUM_HALVED_BIT:FRAME_ERROR_BIT];
    if (reset_kind != RESET_RING && (status[0] !== 1'b0 || (status[1] !== 1'b0 && (mid || !status_expected[1]))))
      bench_error($sformatf("%s: FRAME_ERROR %b SUM_HALVED %b after a core reset", when, status[0], status[1]));

    // edges on which the reset acted
    edges = "";
    if (!transfer_followed || !reset_followed) begin
      bench_error($sformatf("%s: edge count unfinished", when));
    end else begin
      core_edge = int'(core_action - core_edge_zero);
      core_edges_hit[core_edge] = 1'b1;
      edges = $sformatf("%s reset acts on core edge %0d%s", (reset_kind == RESET_RING) ? "ring" : "core",
                        core_edge, core_edge_name(core_edge));

      // placement against the followed edges
      if (sweep_index >= early_points && longint'(edge_zero_time * 1000.0) != longint'(edge_zero * 1000.0))
        bench_error($sformatf("sweep point %0d: core edge 0 at %0.3f ns, predicted at %0.3f ns",
                              sweep_index, edge_zero_time, edge_zero));
      if (reset_kind != RESET_RING && moved)
        edges = {edges, $sformatf(", placed just after the update edge (edge %0d too early)", target)};
      if (reset_kind != RESET_RING && placed) begin
        if (core_edge == target)
          edges = {edges, $sformatf(", placed for edge %0d", target)};
        else
          bench_error($sformatf("sweep point %0d: reset acts on core edge %0d, placed for edge %0d",
                                sweep_index, core_edge, target));
      end
      if (reset_kind == RESET_RING) begin
        ring_edge = int'(ring_action - point_update);
        ring_edges_hit[ring_edge] = 1'b1;
        for (int number = ack_high_edge; number <= ack_low_edge; number++)
          ring_edges_needed[number] = 1'b1;
        edges = {edges, $sformatf(" and on ring edge %0d%s", ring_edge, ring_edge_name(ring_edge))};
      end
    end

    $display("CHECKED %s", when);
    if (edges != "")
      $display("CHECKED sweep point %0d: %s", sweep_index, edges);
    config_ready_seq = seq;
    sweep_index++;
  endtask

  // Scan shift in mid-stripe, then functional mode again through both
  // resets at their minimum length. scan_en falls before the resets start,
  // because in the laid-out netlist every flip-flop shifts instead of
  // resetting while it is high. The RTL has no chains, so the ring controls
  // take random values during the shift instead, which leaves the ring and
  // any transfer in some state that the resets must clear. Output words
  // taken during the shift are not checked.
  task automatic scan_and_return(input int seq);
    logic [31:0] value;
    logic [31:0] captured;
    logic [31:0] bits;
    logic [1:0]  status;
    logic        bit_out;
    bit          mid;
    realtime     start;
    string       place;
    string       when;

    value = config_value(seq);
    wait_source_middle(seq);
    mid = (source_seq == seq - 1);
    if (mid)
      place = "the middle";
    else
      place = "the end";
    when = $sformatf("scan shift in %s of stripe %0d, OUTPUT_RANGE %b in flight and %b in the ring",
                     place, seq - 1, stripe_range[stripe_of(seq - 1)], registers_value[OUTPUT_RANGE_BIT]);
    if (stripe_range[stripe_of(seq - 1)] && registers_value[OUTPUT_RANGE_BIT])
      resets_with_range++;

    // shift
    @(negedge clk);
    scan_active = 1'b1;
    scan_en     = 1'b1;
    for (int step = 0; step < SCAN_RING_CYCLES; step++) begin
      bits = next_random(data_state);
      ring_step(bits[0], bits[1], bits[2], bits[3], bit_out);
    end
    ring_idle();
    @(negedge clk);
    scan_en = 1'b0;

    // both resets, in functional mode
    start = nudge($realtime + CFG_PERIOD);
    fork
      reset_pulse(start, RESET_BOTH);
    join_none
    wait (rst_n === 1'b0 && cfg_rst_n === 1'b0);
    core_resets++;
    ring_resets++;
    if (mid)
      resets_mid++;
    else
      resets_boundary++;
    wait (rst_n === 1'b1 && cfg_rst_n === 1'b1);
    scan_active = 1'b0;
    scan_done   = 1'b1;

    // first ring access, then the stripe's configuration
    segment_known   = 1'b0;
    registers_value = {6'd0, RESET_SIGMA2, RESET_HALF_HEIGHT};
    wait_ring_reset_end();
    ring_step(1'b0, 1'b1, 1'b0, 1'b0, bit_out);
    ring_exchange(value, captured);
    ring_idle();
    captures++;
    check_fields(captured, RESET_HALF_HEIGHT, RESET_SIGMA2, 1'b0, {when, ", first capture after the resets"});
    ring_update_now();
    ring_idle();
    poll_core_ready(value, {when, ", after the resets"}, captured);
    status = captured[SUM_HALVED_BIT:FRAME_ERROR_BIT];
    if (status !== 2'b00)
      bench_error($sformatf("%s: FRAME_ERROR %b SUM_HALVED %b after the resets", when, status[0], status[1]));

    $display("CHECKED %s", when);
    config_ready_seq = seq;
  endtask

  // The core has waited through the longer ring reset, so the first
  // capture shows the reset values with CORE_READY still low.
  task automatic check_core_waiting();
    logic [31:0] captured;
    string       when;

    when = $sformatf("first capture after a ring reset %0.1f ns longer than the core reset", ring_hold);
    ring_read(config_value(0), captured);
    check_fields(captured, RESET_HALF_HEIGHT, RESET_SIGMA2, 1'b0, when);
    if (captured[CORE_READY_BIT] !== 1'b0)
      bench_error($sformatf("%s: CORE_READY high before the ring has sent a configuration", when));
    else
      $display("CHECKED %s: CORE_READY low, in_ready held low", when);
  endtask

  task automatic ring_master();
    int seq;

    wait_ring_reset_end();
    if (ring_hold > 0.0)
      check_core_waiting();
    program_config(0);
    seq = 1;
    while (seq < playlist_length) begin
      while (first_sent_seq < seq - 1)
        @(negedge clk);
      if (scan_test && !scan_done && seq >= SCAN_STRIPE) begin
        scan_and_return(seq);
      end else if (reset_kind != RESET_NONE && sweep_index < sweep_points && !(scan_test && !scan_done) &&
          (reset_kind == RESET_RING || sweep_index == 0 || checked_since_reset >= 1)) begin
        reset_during_transfer(seq);
        if (sweep_index == sweep_points)
          playlist_length = (reset_kind == RESET_RING && seq + 2 < stripe_count) ? stripe_count : seq + 2;
      end else if (config_test) begin
        wait_source_middle(seq);
        if (seq % 2 == 1)
          program_twice(seq);
        else
          program_combined(seq);
      end else begin
        program_config(seq);
      end
      if (loop_case && sweep_index < sweep_points && seq > STRIPES_PER_POINT * sweep_points + stripe_count) begin
        bench_error($sformatf("only %0d of %0d reset sweep points placed in %0d stripes",
                              sweep_index, sweep_points, seq));
        finish_run();
      end
      seq++;
    end
    ring_master_done = 1'b1;
  endtask

  // =========================================================================
  // End of run
  // =========================================================================

  task automatic check_status();
    logic [31:0] captured;
    logic [1:0]  status;
    bit          status_valid;

    status_valid = (reset_kind == RESET_NONE || reset_kind == RESET_RING) && playlist_length >= stripe_count;
    repeat (SETTLE_CYCLES) @(negedge cfg_clk);
    ring_read(segment_value, captured);
    check_registers(captured, "end of run");
    if (captured[CORE_READY_BIT] !== 1'b1)
      bench_error("end of run: CORE_READY low");
    if (!status_valid) begin
      $display("CHECKED status not compared at the end: the run cut the case or reset the core");
      return;
    end

    if (frame_error_model != status_expected[0])
      bench_error($sformatf("case %s: status.hex gives FRAME_ERROR %0d, but its FIRST bits give %0d",
                            case_name, status_expected[0], frame_error_model));
    status = captured[SUM_HALVED_BIT:FRAME_ERROR_BIT];
    if (status !== status_expected) begin
      bench_error($sformatf("end of run: FRAME_ERROR %b SUM_HALVED %b, expected %0d %0d",
                            status[0], status[1], status_expected[0], status_expected[1]));
      return;
    end
    $display("CHECKED status at the end: FRAME_ERROR %0d SUM_HALVED %0d", status[0], status[1]);
    if (status == 2'b00)
      return;

    // clear the sticky bits
    ring_load(registers_value | (32'd1 << CLEAR_BIT));
    ring_update_now();
    ring_idle();
    registers_value[CLEAR_BIT] = 1'b0;
    poll_core_ready(segment_value, "after CLEAR_STATUS", captured);
    repeat (SETTLE_CYCLES) @(negedge cfg_clk);
    ring_read(segment_value, captured);
    status = captured[SUM_HALVED_BIT:FRAME_ERROR_BIT];
    if (status !== 2'b00)
      bench_error($sformatf("status %b after CLEAR_STATUS", status));
    else
      $display("CHECKED status cleared by CLEAR_STATUS");
  endtask

  // A case list that changes OUTPUT_RANGE between stripes must have had two
  // stripes of different settings in flight, and a reset run must have
  // placed resets with the field set.
  task automatic check_range_cover();
    bit changes;

    changes = 1'b0;
    for (int seq = 1; seq < playlist_length && seq < stripe_count; seq++)
      if (stripe_range[stripe_of(seq)] != stripe_range[stripe_of(seq - 1)])
        changes = 1'b1;
    if (!loop_case && changes && (range_starts_beside == 0 || range_words_beside == 0))
      bench_error($sformatf("OUTPUT_RANGE changes between stripes, but %0d stripes started and %0d words left beside a stripe of the other setting",
                            range_starts_beside, range_words_beside));
    if (loop_case && resets_with_range == 0)
      bench_error("no reset was placed with OUTPUT_RANGE set");
    if (scan_test && !scan_done)
      bench_error("the scan shift never ran");
  endtask

  // Each edge of the transfer that a reset can reach must have been hit,
  // unless +sweep cut the sweep short.
  task automatic check_sweep_edges();
    string core_text;
    string ring_text;
    int    missed;

    if (reset_kind == RESET_NONE)
      return;
    if (sweep_points < full_sweep) begin
      $display("CHECKED reset sweep edges not judged: +sweep=%0d places %0d of the %0d points",
               sweep_points, sweep_index, full_sweep);
      return;
    end

    core_text = edge_list(core_edges_hit);
    missed    = 0;
    if (reset_kind != RESET_RING) begin
      for (int number = 0; number <= 3; number++)
        if (!core_edges_hit.exists(number)) begin
          bench_error($sformatf("reset sweep: no point acts on core edge %0d%s, core edges hit %s",
                                number, core_edge_name(number), core_text));
          missed++;
        end
      if (missed == 0)
        $display("CHECKED reset sweep: core edges hit %s, every edge 0 to 3 of the transfer", core_text);
      return;
    end

    ring_text = edge_list(ring_edges_hit);
    if (!core_edges_hit.exists(2)) begin
      bench_error($sformatf("reset sweep: no point acts on core edge 2%s, core edges hit %s",
                            core_edge_name(2), core_text));
      missed++;
    end
    if (ring_edges_needed.num() == 0) begin
      bench_error("reset sweep: no transfer was followed to its acknowledge");
      missed++;
    end
    foreach (ring_edges_needed[number])
      if (!ring_edges_hit.exists(number)) begin
        bench_error($sformatf("reset sweep: no point acts on ring edge %0d%s, ring edges hit %s",
                              number, ring_edge_name(number), ring_text));
        missed++;
      end
    if (missed == 0)
      $display("CHECKED reset sweep: core edges hit %s, ring edges hit %s, the apply edge and every ring edge %s of the acknowledge",
               core_text, ring_text, edge_list(ring_edges_needed));
  endtask

  task automatic check_holds();
    $display("CHECKED output held %0d times, %0d of them backing the input up for %0d cycles",
             holds, holds_backed_up, BACKUP_CYCLES);
    if (holds_backed_up == 0 || holds_backed_up < holds / 2)
      bench_error($sformatf("only %0d of %0d output holds backed the pipeline up to the input",
                            holds_backed_up, holds));
  endtask

  // =========================================================================
  // Main sequence
  // =========================================================================

  task automatic main_sequence();
    // settings
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("flow=%s", flow_name));
    void'($value$plusargs("seed=%d", seed));
    sweep_given = $value$plusargs("sweep=%d", sweep_points);
    void'($value$plusargs("stripes=%d", stripe_limit));
    void'($value$plusargs("period_ns=%f", clk_period));
    if (!select_test()) begin
      bench_error("bad run settings");
      finish_run();
      return;
    end
    if (clk_period <= 0.1) begin
      bench_error($sformatf("+period_ns=%0.3f is too short", clk_period));
      finish_run();
      return;
    end

    // The half period is rounded to the 1 ps precision once, so that the
    // clock generator and the bench's predictions of its edges agree.
    clk_half = real'(longint'(clk_period * 500.0)) / 1000.0;

    // reset sweep points
    early_points = (reset_kind == RESET_RING) ? 1 : 0;
    edge_points  = int'($ceil(CFG_PERIOD / clk_period)) + SWEEP_LAST_EDGE;
    full_sweep   = early_points + edge_points + SWEEP_LATE_POINTS;
    if (!sweep_given)
      sweep_points = full_sweep;

    if (!load_case()) begin
      bench_error($sformatf("case %s in %s cannot be used", case_name, case_dir));
      finish_run();
      return;
    end

    flow_state   = 32'h9E37_79B9 ^ seed;
    data_state   = 32'h85EB_CA6B ^ (seed << 8);
    void'(next_random(flow_state));
    cfg_phase    = 1.0 + real'(next_random(flow_state) % 8000) / 1000.0;
    reset_length = (4 * CFG_PERIOD > 8 * clk_period) ? 4 * CFG_PERIOD : 8 * clk_period;
    if (config_test)
      ring_hold = CFG_PERIOD * $ceil(RING_HOLD_CYCLES * clk_period / CFG_PERIOD);

    source_seq      = (lead_in_count > 0) ? -1 : 0;
    playlist_length = loop_case ? 32'h7FFF_FFFF : stripe_count;
    if (stripe_limit > 0 && stripe_limit < playlist_length)
      playlist_length = stripe_limit;
    if (sustained_test) begin
      measure_seq = 0;
      for (int stripe = 1; stripe < playlist_length; stripe++)
        if (stripe_height[stripe] > stripe_height[measure_seq])
          measure_seq = stripe;
      if (stripe_height[measure_seq] < 32) begin
        bench_error("sustained case has no stripe of 32 rows or more to measure");
        finish_run();
        return;
      end
    end
    max_cycles = 5_000_000 + 40 * longint'(stim_count);
    if (loop_case)
      max_cycles += 100_000 * longint'(sweep_points);

    $display("RUN test=%s case=%s seed=%0d period %0.3f ns, cfg_clk phase %0.3f ns, reset length %0.3f ns",
             test_name, case_name, seed, clk_period, cfg_phase, reset_length);
    if (longint'(clk_period * 1000.0) != longint'(clk_half * 2000.0))
      $display("RUN clk period rounded to %0.3f ns", 2.0 * clk_half);
    if (ring_hold > 0.0)
      $display("RUN power-up ring reset held %0.1f ns past the core reset", ring_hold);
    $display("RUN case: %0d stripes, %0d input words, %0d output words, status %b%s",
             stripe_count, stim_count, expect_count, status_expected,
             loop_case ? $sformatf(", looped for %0d reset sweep points", sweep_points) : "");

    // Power-up reset of both domains at the minimum length. The config run
    // holds the ring reset past the clear sweep, so that the core has to
    // wait for the ring's answer.
    clocks_on = 1'b1;
    reset_pulse(nudge(3.0 * clk_period), RESET_BOTH, ring_hold);
    bench_running = 1'b1;

    fork
      ring_master();
    join_none

    while (!(ring_master_done && source_seq >= playlist_length && check_seq < 0 && expected_seqs.size() == 0))
      @(negedge clk);
    repeat (QUIET_CYCLES) @(negedge clk);
    if (sustained_test && !measured)
      bench_error("sustained stripe never completed");
    if (stall_test)
      check_holds();
    check_range_cover();
    check_sweep_edges();
    check_status();
    finish_run();
  endtask

  initial main_sequence();

endmodule
