// ===========================================================================
// dnr_match.sv : guide block matcher
// ===========================================================================

module dnr_match (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [19:0]  table_half_height,

  input  logic         written_tag,
  input  logic [10:0]  written_rows,

  output logic         fetch_tag,
  output logic [10:0]  fetch_row,
  output logic         produce_tag,
  output logic [10:0]  produce_row,

  output logic         guide_read_enable,
  output logic [6:0]   guide_read_address,
  // Bits 63 to 50 of a guide word are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  guide_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         result_valid,
  output logic         result_tag,
  output logic [5:0]   result_ref_x,
  output logic [10:0]  result_ref_y,
  output logic [23:0]  result_block_x,
  output logic [43:0]  result_block_y,
  output logic [639:0] result_guide,
  input  logic         result_take
);

  // The window holds rows y-4 to y+6 of the row pair. Position p holds
  // image column x-6+p for the block being scored (positions 2 to 12),
  // the previous block stays in positions 0 to 10 until it is extracted,
  // and positions 13 and 14 collect the columns of the next block.
  localparam int ROWS      = 11;
  localparam int POSITIONS = 15;
  localparam int SHADOW    = 11;

  logic gated_clk;
  logic gate_enable;

  dnr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The synthesis reader keeps an unpacked array as flip-flops only when
  // one clock writes it. Each gate group therefore has its own storage
  // array, and window and shadow are only assembled from them.
  logic [9:0] window          [ROWS][POSITIONS];
  logic [9:0] window_previous [ROWS][2];
  logic [9:0] window_scored   [ROWS][POSITIONS-4];
  logic [9:0] window_next     [ROWS][2];
  logic [9:0] shadow          [ROWS][SHADOW];
  logic [9:0] shadow_top      [4][SHADOW];
  logic [9:0] shadow_word2    [4:ROWS-1];

  // =========================================================================
  // Control state
  // =========================================================================

  // scoring
  logic        score_active;
  logic [3:0]  score_block;
  logic [4:0]  score_group;
  logic        score_bank;
  logic        window_tag;
  logic [10:0] window_row;
  logic        next_ready;
  logic        next_requested;
  logic [3:0]  next_row;
  logic        next_second;

  // extraction
  logic        extract_pending;
  logic [1:0]  extract_step;
  logic        extract_bank;
  logic        extract_tag;
  logic [5:0]  extract_x;
  logic [10:0] extract_row;
  logic        extract_pair_end;
  logic        extract_last_pair;
  logic [1:0]  ranked;
  logic [5:0]  final_index [2][3];

  // shadow fill
  logic        shadow_tag;
  logic [10:0] shadow_row;
  logic        shadow_last_pair;
  logic        shadow_full;
  logic        fill_done;
  logic [3:0]  fill_row;
  logic [1:0]  fill_word;
  logic [11:0] fill_image_row;

  // next values, for the group strobes
  logic        score_active_next;
  logic [3:0]  score_block_next;
  logic [4:0]  score_group_next;
  logic        extract_pending_next;
  logic [1:0]  extract_step_next;
  logic        next_ready_next;
  logic        shadow_full_next;
  logic        shadow_last_pair_next;

  // stripe heights
  logic [9:0]  window_half_height;
  logic [9:0]  shadow_half_height;
  logic [9:0]  extract_half_height;

  assign window_half_height  = window_tag  ? table_half_height[19:10] : table_half_height[9:0];
  assign shadow_half_height  = shadow_tag  ? table_half_height[19:10] : table_half_height[9:0];
  assign extract_half_height = extract_tag ? table_half_height[19:10] : table_half_height[9:0];

  assign shadow_last_pair_next = (shadow_row == {shadow_half_height, 1'b0} - 11'd4);

  // The heights only change between stripes, so the last-pair flags are
  // registered a cycle behind their rows.
  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_last_pair  <= 1'b0;
      extract_last_pair <= 1'b0;
    end else begin
      shadow_last_pair  <= shadow_last_pair_next;
      extract_last_pair <= (extract_row == {extract_half_height, 1'b0} - 11'd4);
    end
  end

  // =========================================================================
  // Sequencing
  // =========================================================================

  logic       extract_active;
  logic       extract_start;
  logic       extract_finish;
  logic       issue;
  logic       shift;
  logic       change;

  // The reference block is extracted first, then the three best matches.
  // A step is planned a cycle ahead, so the shared row select comes
  // straight from a register.
  assign extract_start  = extract_pending & ~extract_active & ranked[extract_bank] & ~result_valid;
  assign extract_finish = extract_active & (extract_step == 2'd3);
  assign issue          = score_active & ~score_group[4] & ~extract_active;
  assign shift          = score_active & score_group[4] & ~extract_pending
                        & (next_ready | (score_block == 4'd15));
  assign change         = ~score_active & ~extract_pending & shadow_full;

  logic       plan_extract;
  logic [1:0] plan_step;
  logic [2:0] plan_row;
  logic [5:0] plan_index;
  logic [2:0] row_select [4];
  logic [2:0] column_select;

  always_comb begin
    plan_extract = extract_start | (extract_active & (extract_step != 2'd3));
    plan_step    = extract_active ? extract_step + 2'd1 : 2'd0;
    if (shift || change)
      plan_row = '0;
    else if (issue && score_group[0])
      plan_row = score_group[3:1] + 3'd1;
    else
      plan_row = score_group[3:1];
    plan_index = 6'd36;
    for (int entry = 0; entry < 3; entry++)
      if (plan_step == 2'(entry + 1))
        plan_index = final_index[extract_bank][entry];
  end

  // one copy of the row select for each selected row, to split its load
  always_ff @(posedge clk) begin
    if (reset) begin
      extract_active <= 1'b0;
      column_select  <= '0;
      for (int row = 0; row < 4; row++)
        row_select[row] <= '0;
    end else begin
      extract_active <= plan_extract;
      column_select  <= plan_index[2:0];
      for (int row = 0; row < 4; row++)
        row_select[row] <= plan_extract ? plan_index[5:3] : plan_row;
    end
  end

  always_comb begin
    score_active_next    = score_active;
    score_block_next     = score_block;
    score_group_next     = score_group;
    extract_pending_next = extract_pending;
    extract_step_next    = extract_step;

    if (issue)
      score_group_next = score_group + 5'd1;

    if (extract_active)
      extract_step_next = extract_step + 2'd1;

    if (extract_finish)
      extract_pending_next = 1'b0;

    if (shift) begin
      extract_pending_next = 1'b1;
      extract_step_next    = '0;
      score_group_next     = '0;
      if (score_block == 4'd15)
        score_active_next = 1'b0;
      else
        score_block_next = score_block + 4'd1;
    end

    if (change) begin
      score_active_next = 1'b1;
      score_block_next  = '0;
      score_group_next  = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      score_active    <= 1'b0;
      score_block     <= '0;
      score_group     <= '0;
      extract_pending <= 1'b0;
      extract_step    <= '0;
      produce_tag     <= 1'b0;
      produce_row     <= '0;
      result_valid    <= 1'b0;
    end else begin
      score_active    <= score_active_next;
      score_block     <= score_block_next;
      score_group     <= score_group_next;
      extract_pending <= extract_pending_next;
      extract_step    <= extract_step_next;

      if (result_take)
        result_valid <= 1'b0;

      if (extract_finish) begin
        result_valid <= 1'b1;
        if (extract_pair_end) begin
          produce_tag <= extract_last_pair ? ~extract_tag : extract_tag;
          produce_row <= extract_last_pair ? 11'd0 : extract_row + 11'd2;
        end
      end
    end
  end

  // group strobes a cycle ahead
  // These repeat the terms of shift, change and issue on the next values,
  // so a change to one must be made to the other.
  logic shift_next;
  logic change_next;
  logic issue_next;
  logic extract_active_next;

  assign shift_next          = ~reset & score_active_next & score_group_next[4]
                             & ~extract_pending_next
                             & (next_ready_next | (score_block_next == 4'd15));
  assign change_next         = ~reset & ~score_active_next & ~extract_pending_next
                             & shadow_full_next;
  assign issue_next          = ~reset & score_active_next & ~score_group_next[4] & ~plan_extract;
  assign extract_active_next = ~reset & plan_extract;

  // extraction setup, loaded on a shift
  logic shift_clk;

  dnr_group_gate u_shift_gate (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .strobe_next (shift_next),
    .qualifier   (1'b1),
    .open        (1'b0),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (reset) begin
      score_bank       <= 1'b0;
      extract_bank     <= 1'b0;
      extract_tag      <= 1'b0;
      extract_x        <= '0;
      extract_row      <= '0;
      extract_pair_end <= 1'b0;
    end else begin
      score_bank       <= ~score_bank;
      extract_bank     <= score_bank;
      extract_tag      <= window_tag;
      extract_x        <= 6'd4 + {1'b0, score_block, 1'b0};
      extract_row      <= window_row;
      extract_pair_end <= (score_block == 4'd15);
    end
  end

  // row pair positions, loaded on a change
  logic change_clk;

  dnr_group_gate u_change_gate (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .strobe_next (change_next),
    .qualifier   (1'b1),
    .open        (1'b0),
    .gated_clk   (change_clk)
  );

  always_ff @(posedge change_clk) begin
    if (reset) begin
      window_tag <= 1'b0;
      window_row <= '0;
      shadow_tag <= 1'b0;
      shadow_row <= '0;
    end else begin
      window_tag <= shadow_tag;
      window_row <= shadow_row;
      shadow_tag <= shadow_tag ^ shadow_last_pair;
      shadow_row <= shadow_last_pair ? 11'd0 : shadow_row + 11'd2;
    end
  end

  // Positions for the line-buffer rules. Once the window needs no more
  // reads, its rows are held in registers and the shadow target counts.
  logic window_reads_left;

  assign window_reads_left = score_active & (score_block != 4'd15);
  assign fetch_tag         = window_reads_left ? window_tag : shadow_tag;
  assign fetch_row         = window_reads_left ? window_row : shadow_row;

  // =========================================================================
  // Guide reads
  // =========================================================================

  // next columns of the window, image columns x+7 and x+8
  logic [2:0] next_word;
  logic [2:0] next_offset;
  logic       next_straddle;
  logic       next_edge;
  logic       next_active;

  always_comb begin
    case (score_block)
      4'd0:    {next_word, next_offset} = {3'd2, 3'd1};
      4'd1:    {next_word, next_offset} = {3'd2, 3'd3};
      4'd2:    {next_word, next_offset} = {3'd3, 3'd0};
      4'd3:    {next_word, next_offset} = {3'd3, 3'd2};
      4'd4:    {next_word, next_offset} = {3'd3, 3'd4};
      4'd5:    {next_word, next_offset} = {3'd4, 3'd1};
      4'd6:    {next_word, next_offset} = {3'd4, 3'd3};
      4'd7:    {next_word, next_offset} = {3'd5, 3'd0};
      4'd8:    {next_word, next_offset} = {3'd5, 3'd2};
      4'd9:    {next_word, next_offset} = {3'd5, 3'd4};
      4'd10:   {next_word, next_offset} = {3'd6, 3'd1};
      4'd11:   {next_word, next_offset} = {3'd6, 3'd3};
      4'd12:   {next_word, next_offset} = {3'd7, 3'd0};
      4'd13:   {next_word, next_offset} = {3'd7, 3'd2};
      default: {next_word, next_offset} = {3'd7, 3'd4};
    endcase
  end

  // Column 40 lies outside the stripe, so the last pair reads one word.
  assign next_edge     = (next_offset == 3'd4) & (next_word == 3'd7);
  assign next_straddle = (next_offset == 3'd4) & (next_word != 3'd7);
  assign next_active   = score_active & ~next_requested;

  logic [3:0] next_slot;
  logic       next_last;

  assign next_slot = window_row[3:0] + next_row + 4'd12;
  assign next_last = (next_row == 4'd10) & (~next_straddle | next_second);

  // shadow fill
  logic fill_skip;
  logic fill_ready;
  logic fill_active;
  logic fill_read;
  logic fill_row_end;

  assign fill_skip    = (shadow_row != 11'd0) & (fill_image_row >= {1'b0, shadow_half_height, 1'b0});
  assign fill_ready   = (written_tag != shadow_tag) | (fill_image_row < {1'b0, written_rows});
  assign fill_active  = ~fill_done & ~next_active & (fill_skip | fill_ready);
  assign fill_read    = fill_active & ~fill_skip;
  assign fill_row_end = fill_skip | (fill_word == 2'd2);

  // read request, registered before the port
  localparam int INFO_BITS = 16;

  logic [INFO_BITS-1:0] request_info;
  logic                 request_enable;
  logic [6:0]           request_address;
  logic [INFO_BITS-1:0] read0_info;
  logic                 write_low;
  logic [2:0]           source_low;
  logic                 write_high;
  logic [2:0]           source_high;

  always_comb begin
    write_low   = 1'b1;
    source_low  = next_offset;
    write_high  = 1'b1;
    source_high = next_offset + 3'd1;
    if (next_edge) begin
      write_high = 1'b0;
    end else if (next_straddle) begin
      write_low   = ~next_second;
      source_low  = 3'd4;
      write_high  = next_second;
      source_high = 3'd0;
    end
  end

  always_comb begin
    if (next_active) begin
      request_enable  = 1'b1;
      request_address = {next_slot, next_word + {2'd0, next_second}};
      request_info    = {1'b0, next_last, next_row, 2'd0,
                         write_low, source_low, write_high, source_high};
    end else begin
      request_enable  = fill_read;
      request_address = {fill_image_row[3:0], 1'b0, fill_word};
      request_info    = {1'b1, 1'b0, fill_row, fill_word, 8'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      guide_read_enable  <= 1'b0;
      guide_read_address <= '0;
      read0_info         <= '0;
    end else begin
      guide_read_enable  <= request_enable;
      guide_read_address <= request_address;
      read0_info         <= request_info;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_requested <= 1'b1;
      next_row       <= '0;
      next_second    <= 1'b0;
    end else if (shift) begin
      next_requested <= (score_block == 4'd15) | (score_block == 4'd14);
      next_row       <= '0;
      next_second    <= 1'b0;
    end else if (change) begin
      next_requested <= 1'b0;
      next_row       <= '0;
      next_second    <= 1'b0;
    end else if (next_active) begin
      if (next_straddle && !next_second) begin
        next_second <= 1'b1;
      end else begin
        next_second <= 1'b0;
        next_row    <= next_row + 4'd1;
        if (next_row == 4'd10)
          next_requested <= 1'b1;
      end
    end
  end

  // read pipeline, port registers, macro, data register
  logic                 read1_valid;
  logic                 read2_valid;
  logic                 read3_valid;
  logic [INFO_BITS-1:0] read1_info;
  logic [INFO_BITS-1:0] read2_info;
  logic [INFO_BITS-1:0] read3_info;
  logic [49:0]          read_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      read3_valid <= 1'b0;
      read1_info  <= '0;
      read2_info  <= '0;
      read3_info  <= '0;
    end else begin
      read1_valid <= guide_read_enable;
      read2_valid <= read1_valid;
      read3_valid <= read2_valid;
      read1_info  <= read0_info;
      read2_info  <= read1_info;
      read3_info  <= read2_info;
    end
  end

  logic read_word_clk;

  dnr_group_gate u_read_word_gate (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .strobe_next (~reset & read1_valid),
    .qualifier   (1'b1),
    .open        (1'b0),
    .gated_clk   (read_word_clk)
  );

  always_ff @(posedge read_word_clk)
    read_word <= guide_read_data[49:0];

  logic       write_shadow;
  logic       write_last;
  logic [3:0] write_row;
  logic [1:0] write_word;
  logic       write_next_low;
  logic [2:0] write_source_low;
  logic       write_next_high;
  logic [2:0] write_source_high;
  logic [9:0] read_pixel [5];
  logic [9:0] pixel_low;
  logic [9:0] pixel_high;

  assign {write_shadow, write_last, write_row, write_word,
          write_next_low, write_source_low, write_next_high, write_source_high} = read3_info;

  always_comb begin
    for (int index = 0; index < 5; index++)
      read_pixel[index] = read_word[10 * index +: 10];
    pixel_low  = read_pixel[0];
    pixel_high = read_pixel[0];
    for (int index = 1; index < 5; index++) begin
      if (write_source_low == 3'(index))
        pixel_low = read_pixel[index];
      if (write_source_high == 3'(index))
        pixel_high = read_pixel[index];
    end
  end

  // shadow fill progress
  logic shadow_in_flight;

  assign shadow_in_flight = (guide_read_enable & read0_info[INFO_BITS-1])
                          | (read1_valid & read1_info[INFO_BITS-1])
                          | (read2_valid & read2_info[INFO_BITS-1])
                          | (read3_valid & read3_info[INFO_BITS-1]);

  always_comb begin
    next_ready_next = next_ready;
    if (read3_valid && !write_shadow && write_last)
      next_ready_next = 1'b1;
    if (shift || change)
      next_ready_next = 1'b0;

    shadow_full_next = shadow_full;
    if (fill_done && !shadow_in_flight)
      shadow_full_next = 1'b1;
    if (change)
      shadow_full_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_full    <= 1'b0;
      fill_done      <= 1'b0;
      fill_row       <= 4'd4;
      fill_word      <= '0;
      fill_image_row <= '0;
      next_ready     <= 1'b0;
    end else begin
      next_ready  <= next_ready_next;
      shadow_full <= shadow_full_next;

      if (fill_active) begin
        if (fill_row_end) begin
          fill_word      <= '0;
          fill_row       <= fill_row + 4'd1;
          fill_image_row <= fill_image_row + 12'd1;
          if (fill_row == 4'd10)
            fill_done <= 1'b1;
        end else begin
          fill_word <= fill_word + 2'd1;
        end
      end

      // A new stripe fills rows 4 to 10 (its rows 0 to 6), a next row
      // pair only rows 9 and 10.
      if (change) begin
        fill_done <= 1'b0;
        fill_word <= '0;
        if (shadow_last_pair) begin
          fill_row       <= 4'd4;
          fill_image_row <= '0;
        end else begin
          fill_row       <= 4'd9;
          fill_image_row <= {1'b0, shadow_row} + 12'd7;
        end
      end
    end
  end

  // =========================================================================
  // Window registers
  // =========================================================================

  // next columns, on the unit gate
  always_ff @(posedge gated_clk) begin
    if (read3_valid && !write_shadow) begin
      for (int row = 0; row < ROWS; row++) begin
        if (write_row == 4'(row)) begin
          if (write_next_low)
            window_next[row][0] <= pixel_low;
          if (write_next_high)
            window_next[row][1] <= pixel_high;
        end
      end
    end
  end

  // previous block's columns, moved on a shift
  always_ff @(posedge shift_clk) begin
    for (int row = 0; row < ROWS; row++)
      for (int position = 0; position < 2; position++)
        window_previous[row][position] <= window[row][position + 2];
  end

  // scored columns, from the shadow on a change or moved on a shift
  logic move_clk;

  dnr_group_gate u_move_gate (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .strobe_next (shift_next | change_next),
    .qualifier   (1'b1),
    .open        (1'b0),
    .gated_clk   (move_clk)
  );

  always_ff @(posedge move_clk) begin
    for (int row = 0; row < ROWS; row++)
      for (int position = 2; position < POSITIONS - 2; position++)
        window_scored[row][position - 2] <= change ? shadow[row][position - 2] : window[row][position + 2];
  end

  // window assembly
  for (genvar row = 0; row < ROWS; row++) begin : g_window_row
    for (genvar position = 0; position < 2; position++) begin : g_edge
      assign window[row][position]                 = window_previous[row][position];
      assign window[row][POSITIONS - 2 + position] = window_next[row][position];
    end

    for (genvar position = 2; position < POSITIONS - 2; position++) begin : g_scored
      assign window[row][position] = window_scored[row][position - 2];
    end
  end

  // =========================================================================
  // Shadow registers
  // =========================================================================

  // The next row pair shares nine rows with this one, so a change moves
  // them up and only the two new rows are read.
  logic       shadow_move;
  logic       shadow_move_next;
  logic       upcoming_shadow;
  logic [3:0] upcoming_row;
  logic [1:0] upcoming_word;

  assign shadow_move      = change & ~shadow_last_pair;
  assign shadow_move_next = change_next & ~shadow_last_pair_next;
  assign upcoming_shadow  = ~reset & read2_valid & read2_info[INFO_BITS-1];
  assign upcoming_row     = read2_info[13:10];
  assign upcoming_word    = read2_info[9:8];

  // Rows 0 to 3 are never read from the guide buffer, so they load only
  // on a move.
  logic shadow_top_clk;

  dnr_group_gate u_shadow_top_gate (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .strobe_next (shadow_move_next),
    .qualifier   (1'b1),
    .open        (1'b0),
    .gated_clk   (shadow_top_clk)
  );

  always_ff @(posedge shadow_top_clk) begin
    for (int row = 0; row < 4; row++)
      for (int position = 0; position < SHADOW; position++)
        shadow_top[row][position] <= shadow[row + 2][position];
  end

  // top rows assembly
  for (genvar row = 0; row < 4; row++) begin : g_shadow_top
    for (genvar position = 0; position < SHADOW; position++) begin : g_position
      assign shadow[row][position] = shadow_top[row][position];
    end
  end

  // words 0 and 1 of rows 4 to 10, one gate each
  for (genvar row = 4; row < ROWS; row++) begin : g_shadow_row
    for (genvar word = 0; word < 2; word++) begin : g_shadow_word
      logic       word_clk;
      logic       word_write_next;
      logic       word_load_next;
      logic [9:0] word_pixels [5];

      assign word_write_next = upcoming_shadow & (upcoming_row == 4'(row))
                             & (upcoming_word == 2'(word));

      dnr_group_gate u_gate (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .strobe_next (word_load_next),
        .qualifier   (1'b1),
        .open        (1'b0),
        .gated_clk   (word_clk)
      );

      if (row < ROWS - 2) begin : g_moved
        assign word_load_next = shadow_move_next | word_write_next;

        always_ff @(posedge word_clk) begin
          for (int index = 0; index < 5; index++)
            word_pixels[index] <= shadow_move ? shadow[row + 2][5 * word + index]
                                              : read_pixel[index];
        end
      end else begin : g_read
        assign word_load_next = word_write_next;

        always_ff @(posedge word_clk) begin
          for (int index = 0; index < 5; index++)
            word_pixels[index] <= read_pixel[index];
        end
      end

      for (genvar index = 0; index < 5; index++) begin : g_pixel
        assign shadow[row][5 * word + index] = word_pixels[index];
      end
    end

    assign shadow[row][SHADOW - 1] = shadow_word2[row];
  end

  // Word 2 holds one pixel per row, too few for gates of its own, so it
  // stays on the unit gate.
  always_ff @(posedge gated_clk) begin
    if (shadow_move) begin
      for (int row = 4; row < ROWS - 2; row++)
        shadow_word2[row] <= shadow[row + 2][SHADOW - 1];
    end else if (read3_valid && write_shadow && write_word == 2'd2) begin
      for (int row = 4; row < ROWS; row++)
        if (write_row == 4'(row))
          shadow_word2[row] <= read_pixel[0];
    end
  end

  // =========================================================================
  // Row selection, shared by scoring and extraction
  // =========================================================================

  logic [9:0] selected [4][POSITIONS-2];

  always_comb begin
    for (int row = 0; row < 4; row++)
      for (int position = 0; position < POSITIONS - 2; position++)
        selected[row][position] = window[4'(row_select[row]) + 4'(row)][position];
  end

  // =========================================================================
  // Stage A, absolute differences
  // =========================================================================

  // Group g holds candidates n = 4g to 4g+3, with dy = g/2-4 and dx from
  // -4 or 0 on. The reference block sits at rows 4 to 7, positions 6 to 9.
  logic [11:0] candidate_top;
  logic        candidate_rows_valid;
  logic [3:0]  issue_candidate_valid;
  logic [9:0]  issue_patch [4][7];

  assign candidate_top        = {1'b0, window_row} + {9'd0, score_group[3:1]} - 12'd4;
  assign candidate_rows_valid = ~candidate_top[11]
                              & (candidate_top <= {1'b0, window_half_height, 1'b0} - 12'd4);

  always_comb begin
    for (int candidate = 0; candidate < 4; candidate++)
      issue_candidate_valid[candidate] = candidate_rows_valid;
    if (score_group[3:0] == 4'd9)
      issue_candidate_valid[0] = 1'b0;
    if (score_block == 4'd15 && score_group[0])
      issue_candidate_valid[3] = 1'b0;
    for (int row = 0; row < 4; row++)
      for (int column = 0; column < 7; column++)
        issue_patch[row][column] = score_group[0] ? selected[row][6 + column] : selected[row][2 + column];
  end

  // A difference is kept as its ones' complement and sign, and S1 adds
  // the signs back, which keeps the subtraction alone in this stage.
  logic       difference_valid;
  logic       difference_bank;
  logic       difference_first;
  logic       difference_last;
  logic [3:0] difference_group;
  logic [3:0] difference_candidate_valid;
  logic [9:0] difference [4][16];
  // Signs and row sums are one word per candidate, and per candidate and
  // row. With two unpacked dimensions the sign-off's reading of the RTL and
  // the synthesized netlist named these bits apart, so its rtl check could
  // not pair them.
  logic [15:0] difference_sign [4];
  logic [10:0] issue_difference [4][16];

  always_comb begin
    for (int candidate = 0; candidate < 4; candidate++)
      for (int row = 0; row < 4; row++)
        for (int column = 0; column < 4; column++)
          issue_difference[candidate][4 * row + column] =
            {1'b0, issue_patch[row][candidate + column]} - {1'b0, window[4 + row][6 + column]};
  end

  always_ff @(posedge clk) begin
    if (reset)
      difference_valid <= 1'b0;
    else
      difference_valid <= issue;
  end

  logic difference_clk;

  dnr_group_gate u_difference_gate (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .strobe_next (issue_next),
    .qualifier   (1'b1),
    .open        (1'b0),
    .gated_clk   (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference_bank            <= score_bank;
    difference_first           <= (score_group[3:0] == 4'd0);
    difference_last            <= (score_group[3:0] == 4'd15);
    difference_group           <= score_group[3:0];
    difference_candidate_valid <= issue_candidate_valid;
    for (int candidate = 0; candidate < 4; candidate++)
      for (int pixel = 0; pixel < 16; pixel++) begin
        difference[candidate][pixel]      <= issue_difference[candidate][pixel][9:0]
                                           ^ {10{issue_difference[candidate][pixel][10]}};
        difference_sign[candidate][pixel] <= issue_difference[candidate][pixel][10];
      end
  end

  // =========================================================================
  // Stages S1 and S2, sums of absolute differences
  // =========================================================================

  logic        partial_valid;
  logic        partial_bank;
  logic        partial_first;
  logic        partial_last;
  logic [3:0]  partial_group;
  logic [3:0]  partial_candidate_valid;
  logic [11:0] partial [16];    // word 4 * candidate + row

  always_ff @(posedge clk) begin
    if (reset)
      partial_valid <= 1'b0;
    else
      partial_valid <= difference_valid;
  end

  logic partial_clk;

  dnr_group_gate u_partial_gate (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .strobe_next (~reset & issue),
    .qualifier   (1'b1),
    .open        (1'b0),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_bank            <= difference_bank;
    partial_first           <= difference_first;
    partial_last            <= difference_last;
    partial_group           <= difference_group;
    partial_candidate_valid <= difference_candidate_valid;
    for (int candidate = 0; candidate < 4; candidate++)
      for (int row = 0; row < 4; row++)
        partial[4 * candidate + row] <= 12'(difference[candidate][4 * row])
                                     + 12'(difference[candidate][4 * row + 1])
                                     + 12'(difference[candidate][4 * row + 2])
                                     + 12'(difference[candidate][4 * row + 3])
                                     + 12'(difference_sign[candidate][4 * row])
                                     + 12'(difference_sign[candidate][4 * row + 1])
                                     + 12'(difference_sign[candidate][4 * row + 2])
                                     + 12'(difference_sign[candidate][4 * row + 3]);
  end

  logic        sum_valid;
  logic        sum_bank;
  logic        sum_first;
  logic        sum_last;
  logic [3:0]  sum_group;
  logic [3:0]  sum_candidate_valid;
  logic [13:0] sum [4];

  always_ff @(posedge clk) begin
    if (reset)
      sum_valid <= 1'b0;
    else
      sum_valid <= partial_valid;
  end

  logic sum_clk;

  dnr_group_gate u_sum_gate (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .strobe_next (~reset & difference_valid),
    .qualifier   (1'b1),
    .open        (1'b0),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_bank            <= partial_bank;
    sum_first           <= partial_first;
    sum_last            <= partial_last;
    sum_group           <= partial_group;
    sum_candidate_valid <= partial_candidate_valid;
    for (int candidate = 0; candidate < 4; candidate++)
      sum[candidate] <= 14'(partial[4 * candidate])     + 14'(partial[4 * candidate + 1])
                      + 14'(partial[4 * candidate + 2]) + 14'(partial[4 * candidate + 3]);
  end

  // =========================================================================
  // Stage K, order of the four new candidates
  // =========================================================================

  // Candidates arrive in raster order, so a lower index wins a tie, and
  // invalid candidates sort last in index order.
  logic [3:0] new_before [4];
  logic [1:0] new_rank [4];

  always_comb begin
    for (int current = 0; current < 4; current++) begin
      new_rank[current] = '0;
      for (int other = 0; other < 4; other++) begin
        if (other == current)
          new_before[current][other] = 1'b0;
        else if (other < current)
          new_before[current][other] =
            (sum_candidate_valid[other] & (~sum_candidate_valid[current] | (sum[other] <= sum[current])))
            | (~sum_candidate_valid[other] & ~sum_candidate_valid[current]);
        else
          new_before[current][other] =
            sum_candidate_valid[other] & (~sum_candidate_valid[current] | (sum[other] < sum[current]));
        new_rank[current] = new_rank[current] + {1'b0, new_before[current][other]};
      end
    end
  end

  logic        ordered_valid;
  logic        ordered_bank;
  logic        ordered_first;
  logic        ordered_last;
  logic        ordered_entry_valid [3];
  logic [13:0] ordered_sad [3];
  logic [5:0]  ordered_index [3];

  always_ff @(posedge clk) begin
    if (reset)
      ordered_valid <= 1'b0;
    else
      ordered_valid <= sum_valid;
  end

  logic ordered_clk;

  dnr_group_gate u_ordered_gate (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .strobe_next (~reset & partial_valid),
    .qualifier   (1'b1),
    .open        (1'b0),
    .gated_clk   (ordered_clk)
  );

  always_ff @(posedge ordered_clk) begin
    ordered_bank  <= sum_bank;
    ordered_first <= sum_first;
    ordered_last  <= sum_last;
    for (int slot = 0; slot < 3; slot++) begin
      ordered_entry_valid[slot] <= 1'b0;
      ordered_sad[slot]         <= '0;
      ordered_index[slot]       <= '0;
      for (int candidate = 0; candidate < 4; candidate++) begin
        if (new_rank[candidate] == 2'(slot)) begin
          ordered_entry_valid[slot] <= sum_candidate_valid[candidate];
          ordered_sad[slot]         <= sum[candidate];
          ordered_index[slot]       <= {sum_group, 2'(candidate)};
        end
      end
    end
  end

  // =========================================================================
  // Stage M, merge into the best three
  // =========================================================================

  // Earlier candidates have lower raster indices, so the kept entries win
  // ties against the new ones. The indices of a finished block move to
  // its bank, where they wait for extraction.
  logic        top3_valid [3];
  logic [13:0] top3_sad [3];
  logic [5:0]  top3_index [3];

  logic        old_valid [3];
  logic        old_before [3][3];
  logic [2:0]  old_rank [3];
  logic [2:0]  new_merge_rank [3];
  logic        merged_valid [3];
  logic [13:0] merged_sad [3];
  logic [5:0]  merged_index [3];

  always_comb begin
    for (int entry = 0; entry < 3; entry++)
      old_valid[entry] = ~ordered_first & top3_valid[entry];
    for (int kept = 0; kept < 3; kept++)
      for (int incoming = 0; incoming < 3; incoming++)
        old_before[kept][incoming] = old_valid[kept]
          & (~ordered_entry_valid[incoming] | (top3_sad[kept] <= ordered_sad[incoming]));
    for (int kept = 0; kept < 3; kept++) begin
      old_rank[kept] = 3'(kept);
      for (int incoming = 0; incoming < 3; incoming++)
        old_rank[kept] = old_rank[kept] + {2'b0, ~old_before[kept][incoming]};
    end
    for (int incoming = 0; incoming < 3; incoming++) begin
      new_merge_rank[incoming] = 3'(incoming);
      for (int kept = 0; kept < 3; kept++)
        new_merge_rank[incoming] = new_merge_rank[incoming] + {2'b0, old_before[kept][incoming]};
    end
    for (int slot = 0; slot < 3; slot++) begin
      merged_valid[slot] = 1'b0;
      merged_sad[slot]   = '0;
      merged_index[slot] = '0;
      for (int kept = 0; kept < 3; kept++) begin
        if (old_rank[kept] == 3'(slot)) begin
          merged_valid[slot] = old_valid[kept];
          merged_sad[slot]   = top3_sad[kept];
          merged_index[slot] = top3_index[kept];
        end
      end
      for (int incoming = 0; incoming < 3; incoming++) begin
        if (new_merge_rank[incoming] == 3'(slot)) begin
          merged_valid[slot] = ordered_entry_valid[incoming];
          merged_sad[slot]   = ordered_sad[incoming];
          merged_index[slot] = ordered_index[incoming];
        end
      end
    end
  end

  logic top3_clk;

  dnr_group_gate u_top3_gate (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .strobe_next (~reset & sum_valid),
    .qualifier   (1'b1),
    .open        (1'b0),
    .gated_clk   (top3_clk)
  );

  always_ff @(posedge top3_clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      top3_valid[slot] <= merged_valid[slot];
      top3_sad[slot]   <= merged_sad[slot];
      top3_index[slot] <= merged_index[slot];
    end
  end

  // final indices, one gate per bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_final
    logic       final_clk;
    logic [5:0] bank_index [3];

    dnr_group_gate u_gate (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .strobe_next (~reset & sum_valid & sum_last & (sum_bank == 1'(bank))),
      .qualifier   (1'b1),
      .open        (1'b0),
      .gated_clk   (final_clk)
    );

    always_ff @(posedge final_clk) begin
      for (int slot = 0; slot < 3; slot++)
        bank_index[slot] <= merged_index[slot];
    end

    for (genvar slot = 0; slot < 3; slot++) begin : g_slot
      assign final_index[bank][slot] = bank_index[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ranked <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (ordered_valid && ordered_last && ordered_bank == bank[0])
          ranked[bank] <= 1'b1;
        else if (extract_finish && extract_bank == bank[0])
          ranked[bank] <= 1'b0;
      end
    end
  end

  // =========================================================================
  // Extraction into the held result
  // =========================================================================

  logic [159:0] extract_pixels;

  always_comb begin
    for (int row = 0; row < 4; row++)
      for (int column = 0; column < 4; column++)
        extract_pixels[10 * (4 * row + column) +: 10] =
          selected[row][4'(column_select) + 4'(column)];
  end

  // result fields, loaded at the first extraction step
  logic result_clk;

  dnr_group_gate u_result_gate (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .strobe_next (extract_active_next & (extract_step_next == 2'd0)),
    .qualifier   (1'b1),
    .open        (1'b0),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (reset) begin
      result_tag     <= 1'b0;
      result_ref_x   <= '0;
      result_ref_y   <= '0;
      result_block_x <= '0;
      result_block_y <= '0;
    end else begin
      result_tag           <= extract_tag;
      result_ref_x         <= extract_x;
      result_ref_y         <= extract_row;
      result_block_x[5:0]  <= extract_x;
      result_block_y[10:0] <= extract_row;
      for (int entry = 0; entry < 3; entry++) begin
        result_block_x[6 * (entry + 1) +: 6] <=
          extract_x + {3'd0, final_index[extract_bank][entry][2:0]} - 6'd4;
        result_block_y[11 * (entry + 1) +: 11] <=
          extract_row + {8'd0, final_index[extract_bank][entry][5:3]} - 11'd4;
      end
    end
  end

  // guide pixels, one gate per block and step
  for (genvar block = 0; block < 4; block++) begin : g_result_block
    logic block_clk;

    dnr_group_gate u_gate (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .strobe_next (extract_active_next & (extract_step_next == 2'(block))),
      .qualifier   (1'b1),
      .open        (1'b0),
      .gated_clk   (block_clk)
    );

    always_ff @(posedge block_clk)
      result_guide[160 * block +: 160] <= extract_pixels;
  end

  // =========================================================================
  // Clock gate
  // =========================================================================

  // Only the next columns and word 2 of the shadow are left on this gate.
  assign gate_enable = reset | read3_valid | change;

endmodule
