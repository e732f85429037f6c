// ===========================================================================
// dnr_aggregate.sv : stack weighting and four sum banks
// ===========================================================================

module dnr_aggregate (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic          beat_last,

  input  logic          ma_valid,
  input  logic          ma_tag,
  input  logic [5:0]    ma_ref_x,
  input  logic [10:0]   ma_ref_y,
  input  logic [23:0]   ma_block_x,
  /* verilator lint_off UNUSEDSIGNAL */
  // only the row within the 16-row slot is needed
  input  logic [43:0]   ma_block_y,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]    ma_weight,
  input  logic [1919:0] ma_pixel,
  output logic          agg_stall,

  input  logic          status_clear,
  output logic          sum_halved,
  output logic          sweep_done,

  output logic          stack_start,
  output logic          stack_start_tag,
  output logic          row_left,
  output logic [10:0]   row_left_y,
  output logic [3:0]    bank_free,
  input  logic          drain_request,
  input  logic [1:0]    drain_bank,
  input  logic [6:0]    drain_address,
  output logic          drain_valid,
  output logic [63:0]   drain_word,
  input  logic          stripe_active,
  input  logic          stripe_tag,
  input  logic [10:0]   rows_drained
);

  localparam logic [5:0] FIRST_REF_X = 6'd4;
  localparam logic [5:0] LAST_REF_X  = 6'd34;

  logic       gated_clk;
  logic       gate_enable;
  logic [3:0] bank_busy;

  // =========================================================================
  // Clear sweep
  // =========================================================================

  logic       sweeping;
  logic [6:0] sweep_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping      <= 1'b1;
      sweep_address <= 7'd0;
      sweep_done    <= 1'b0;
    end else begin
      if (sweeping) begin
        sweep_address <= sweep_address + 7'd1;
        if (sweep_address == 7'd127)
          sweeping <= 1'b0;
      end
      if (!sweeping && bank_busy == 4'd0)
        sweep_done <= 1'b1;
    end
  end

  // =========================================================================
  // Stack entry and quad issue
  // =========================================================================

  logic        pending;
  logic        issuing;
  logic [3:0]  quad;
  logic        entry_allowed;
  logic        start;
  logic        issue;
  logic        last_issue;
  logic [11:0] drained_limit;
  logic        stripe_first;

  // A stack at reference row y writes rows y-4 to y+6, whose slots last
  // held rows up to y-10, so those rows must have been drained. A stack of
  // another stripe, known by its tag or by being a stripe's first, waits
  // until the open stripe is drained completely.
  assign stripe_first  = (ma_ref_x == FIRST_REF_X) & (ma_ref_y == 11'd0);
  assign drained_limit = {1'b0, rows_drained} + 12'd9;

  assign entry_allowed = ~stripe_active
                       | ((ma_tag == stripe_tag) & ~stripe_first & ({1'b0, ma_ref_y} <= drained_limit));

  assign start      = pending & ma_valid & ~issuing & sweep_done & entry_allowed;
  assign issue      = start | issuing;
  assign last_issue = issuing & (quad == 4'd15);
  assign agg_stall  = ma_valid & pending & ~last_issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      issuing <= 1'b0;
      quad    <= 4'd0;
    end else begin
      if (beat_last)
        pending <= 1'b1;
      else if (last_issue)
        pending <= 1'b0;
      if (start)
        issuing <= 1'b1;
      else if (last_issue)
        issuing <= 1'b0;
      if (issue)
        quad <= quad + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stack_start     <= 1'b0;
      stack_start_tag <= 1'b0;
    end else begin
      stack_start <= start;
      if (start)
        stack_start_tag <= ma_tag;
    end
  end

  // =========================================================================
  // Quad selection
  // =========================================================================

  logic [1:0]   block;
  logic [1:0]   quad_in_block;
  logic [5:0]   block_x;
  logic [3:0]   block_y;
  logic [479:0] block_pixels;
  logic [119:0] quad_pixels;

  assign block         = quad[3:2];
  assign quad_in_block = quad[1:0];
  assign block_x       = ma_block_x[6*block +: 6];
  assign block_y       = ma_block_y[11*block +: 4];
  assign block_pixels  = ma_pixel[480*block +: 480];

  // four pixels of the quad, top left first
  for (genvar p = 0; p < 4; p++) begin : g_quad_pixel
    localparam int ROW    = p / 2;
    localparam int COLUMN = p % 2;

    assign quad_pixels[30*p +: 30] =
      block_pixels[30*(4*ROW + COLUMN) + 60*quad_in_block[0] + 240*quad_in_block[1] +: 30];
  end

  // Bank k = 2 (y mod 2) + (x mod 2) takes the quad pixel whose row and
  // column parity, after the block's own offset, match k. Addresses count
  // row pairs of the slot and column pairs of the output.
  logic [3:0]  select_valid;
  logic [6:0]  select_address [4];
  logic [29:0] select_pixel   [4];

  for (genvar k = 0; k < 4; k++) begin : g_select
    localparam logic BANK_ROW    = 1'(k / 2);
    localparam logic BANK_COLUMN = 1'(k % 2);

    logic       pixel_row;
    logic       pixel_column;
    logic [2:0] row_pair;
    logic [4:0] column_pair;
    logic [3:0] output_pair;

    assign pixel_row    = BANK_ROW ^ block_y[0];
    assign pixel_column = BANK_COLUMN ^ block_x[0];

    assign row_pair    = block_y[3:1] + {2'd0, quad_in_block[1]} + {2'd0, block_y[0] & pixel_row};
    assign column_pair = block_x[5:1] + {4'd0, quad_in_block[0]} + {4'd0, block_x[0] & pixel_column};
    assign output_pair = 4'(column_pair - 5'd2);

    assign select_pixel[k]   = quad_pixels[30*{pixel_row, pixel_column} +: 30];
    assign select_address[k] = {row_pair, output_pair};
    assign select_valid[k]   = issue & (column_pair >= 5'd2) & (column_pair <= 5'd17);
  end

  // =========================================================================
  // Issue register
  // =========================================================================

  logic [3:0]  issued_valid;
  logic [6:0]  issued_address [4];
  logic [29:0] issued_pixel   [4];
  logic [9:0]  issued_weight;
  logic        issued_row_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued_valid   <= 4'd0;
      issued_row_end <= 1'b0;
    end else begin
      issued_valid   <= select_valid;
      issued_row_end <= last_issue & (ma_ref_x == LAST_REF_X);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 4; k++) begin
      issued_address[k] <= select_address[k];
      issued_pixel[k]   <= select_pixel[k];
    end
    issued_weight <= ma_weight;
  end

  always_ff @(posedge gated_clk) begin
    if (last_issue)
      row_left_y <= ma_ref_y;
  end

  // =========================================================================
  // Contribution products
  // =========================================================================

  // Each 10 x 10 product is split by pixel bits into 10 x 4, 10 x 4 and
  // 10 x 2 parts, which the next stage adds. The rounding constant rides on
  // the low part, whose four low bits can then go: with v = 256 a + 16 b + c,
  // (w v + 8) >> 4 = 16 w a + w b + ((w c + 8) >> 4).
  logic [3:0]  product_valid;
  logic [6:0]  product_address [4];
  logic [9:0]  product_low     [4][3];
  logic [13:0] product_middle  [4][3];
  logic [11:0] product_high    [4][3];
  logic [9:0]  product_weight;
  logic        product_row_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid   <= 4'd0;
      product_row_end <= 1'b0;
    end else begin
      product_valid   <= issued_valid;
      product_row_end <= issued_row_end;
    end
  end

  logic [13:0] partial_low    [4][3];
  logic [13:0] partial_middle [4][3];
  logic [11:0] partial_high   [4][3];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 3; c++) begin
        partial_low[k][c]    = {4'd0, issued_weight} * {10'd0, issued_pixel[k][10*c +: 4]} + 14'd8;
        partial_middle[k][c] = {4'd0, issued_weight} * {10'd0, issued_pixel[k][10*c+4 +: 4]};
        partial_high[k][c]   = {2'd0, issued_weight} * {10'd0, issued_pixel[k][10*c+8 +: 2]};
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    product_weight <= issued_weight;
    for (int k = 0; k < 4; k++) begin
      product_address[k] <= issued_address[k];
      for (int c = 0; c < 3; c++) begin
        product_low[k][c]    <= partial_low[k][c][13:4];
        product_middle[k][c] <= partial_middle[k][c];
        product_high[k][c]   <= partial_high[k][c];
      end
    end
  end

  logic [63:0] contribution [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      contribution[k][63:48] = {6'd0, product_weight};
      for (int c = 0; c < 3; c++)
        contribution[k][16*c +: 16] = {product_high[k][c], 4'd0}
                                    + {2'd0, product_middle[k][c]}
                                    + {6'd0, product_low[k][c]};
    end
  end

  // =========================================================================
  // Banks
  // =========================================================================

  // The sweep owns every port cycle, then updates own theirs, and the
  // normalizer takes a bank's port only when no update reaches it.
  assign bank_free = ~product_valid & {4{~sweeping}};

  logic        request_valid  [4];
  logic        request_update [4];
  logic        request_drain  [4];
  logic [6:0]  request_address [4];
  logic [3:0]  bank_drain_valid;
  logic [63:0] bank_drain_word [4];
  logic [3:0]  bank_halved;

  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic        drain_here;
    logic        read_enable;
    logic [6:0]  read_address;
    logic [63:0] read_data;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;

    assign drain_here = drain_request & (drain_bank == 2'(k)) & bank_free[k];

    assign request_valid[k]   = sweeping | product_valid[k] | drain_here;
    assign request_update[k]  = ~sweeping & product_valid[k];
    assign request_drain[k]   = drain_here;
    assign request_address[k] = sweeping         ? sweep_address
                              : product_valid[k] ? product_address[k]
                              :                    drain_address;

    dnr_aggregate_bank u_bank (
      .clk                  (clk),
      .gated_clk            (gated_clk),
      .reset                (reset),
      .request_valid        (request_valid[k]),
      .request_update       (request_update[k]),
      .request_drain        (request_drain[k]),
      .request_address      (request_address[k]),
      .request_contribution (contribution[k]),
      .read_enable          (read_enable),
      .read_address         (read_address),
      .read_data            (read_data),
      .write_enable         (write_enable),
      .write_address        (write_address),
      .write_data           (write_data),
      .drain_valid          (bank_drain_valid[k]),
      .drain_word           (bank_drain_word[k]),
      .halved               (bank_halved[k]),
      .busy                 (bank_busy[k])
    );

    dnr_sram_2p u_sums (
      .clk           (gated_clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end

  // =========================================================================
  // Drain return and row progress
  // =========================================================================

  // Returns come back in issue order, one bank at a time.
  always_comb begin
    drain_word = 64'd0;
    for (int k = 0; k < 4; k++)
      drain_word = drain_word | ({64{bank_drain_valid[k]}} & bank_drain_word[k]);
  end

  assign drain_valid = |bank_drain_valid;

  // The last quad of a row's last stack is followed to the write stage, so
  // the normalizer never reads a row before its final write.
  logic row_end_read;
  logic row_end_compare;
  logic row_end_add;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_end_read    <= 1'b0;
      row_end_compare <= 1'b0;
      row_end_add     <= 1'b0;
      row_left        <= 1'b0;
    end else begin
      row_end_read    <= product_row_end;
      row_end_compare <= row_end_read;
      row_end_add     <= row_end_compare;
      row_left        <= row_end_add;
    end
  end

  // =========================================================================
  // Status
  // =========================================================================

  always_ff @(posedge clk) begin
    if (reset)
      sum_halved <= 1'b0;
    else if (bank_halved != 4'd0)
      sum_halved <= 1'b1;
    else if (status_clear)
      sum_halved <= 1'b0;
  end

  // =========================================================================
  // Clock gate
  // =========================================================================

  assign gate_enable = reset
                     | sweeping
                     | issue
                     | (issued_valid != 4'd0)
                     | (product_valid != 4'd0)
                     | (bank_busy != 4'd0)
                     | drain_request;

  dnr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
