// ===========================================================================
// dnr_normalize.sv : row finality, drain, divide and output stream
// ===========================================================================

module dnr_normalize (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [19:0] table_half_height,
  input  logic [1:0]  table_output_range,

  input  logic        stack_start,
  input  logic        stack_start_tag,
  input  logic        row_left,
  input  logic [10:0] row_left_y,
  input  logic [3:0]  bank_free,
  output logic        drain_request,
  output logic [1:0]  drain_bank,
  output logic [6:0]  drain_address,
  input  logic        drain_valid,
  input  logic [63:0] drain_word,
  output logic        stripe_active,
  output logic        stripe_tag,
  output logic [10:0] rows_drained,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        stripe_release,
  output logic        stripe_release_tag
);

  // The result queue has room for every pixel that has been requested and
  // not yet moved to the output register, so the divider never stalls.
  localparam int          QUEUE_DEPTH = 8;
  localparam logic [3:0]  QUEUE_FULL  = 4'(QUEUE_DEPTH);
  localparam logic [10:0] FIRST_FINAL = 11'd4;

  // narrow-range levels of BT.709 for 10 bits
  localparam logic [9:0]  RANGE_LOW     = 10'd64;
  localparam logic [9:0]  LUMA_HIGH     = 10'd940;
  localparam logic [9:0]  CHROMA_HIGH   = 10'd960;

  logic       gated_clk;
  logic [3:0] outstanding;

  // =========================================================================
  // Stripe and row finality
  // =========================================================================

  logic [10:0] stripe_height;
  logic [10:0] last_reference_row;
  logic [10:0] last_row;
  logic [10:0] rows_final;
  logic [9:0]  half_height;
  logic        stripe_done;

  assign half_height = table_half_height[10*stack_start_tag +: 10];

  always_ff @(posedge clk) begin
    if (reset) begin
      stripe_active <= 1'b0;
      stripe_tag    <= 1'b0;
    end else if (stripe_done) begin
      stripe_active <= 1'b0;
    end else if (stack_start && !stripe_active) begin
      stripe_active <= 1'b1;
      stripe_tag    <= stack_start_tag;
    end
  end

  // Stripe geometry. Its load condition is already a product of two
  // registers, so the gate takes it directly and needs no early strobe.
  logic stripe_clk;

  dnr_clock_gate u_stripe_gate (
    .clk         (clk),
    .enable      (reset | (stack_start & ~stripe_active)),
    .test_enable (scan_en),
    .gated_clk   (stripe_clk)
  );

  always_ff @(posedge stripe_clk) begin
    stripe_height      <= {half_height, 1'b0};
    last_reference_row <= {half_height, 1'b0} - 11'd4;
    last_row           <= {half_height, 1'b0} - 11'd1;
  end

  // Output row y is final once reference row min(2 floor((y + 4) / 2), H - 4)
  // has left aggregation, so reference row r finishes rows up to r - 3, and
  // the last reference row finishes the stripe.
  always_ff @(posedge clk) begin
    if (reset || stripe_done)
      rows_final <= 11'd0;
    else if (row_left && stripe_active) begin
      if (row_left_y == last_reference_row)
        rows_final <= stripe_height;
      else if (row_left_y >= FIRST_FINAL)
        rows_final <= row_left_y - 11'd2;
    end
  end

  // =========================================================================
  // Drain requests
  // =========================================================================

  logic [10:0] drain_row;
  logic [4:0]  drain_column;
  logic        drain_pending;

  assign drain_pending = stripe_active & (drain_row < rows_final);
  assign drain_bank    = {drain_row[0], drain_column[0]};
  assign drain_address = {drain_row[3:1], drain_column[4:1]};
  assign drain_request = drain_pending & (outstanding < QUEUE_FULL) & bank_free[drain_bank];

  always_ff @(posedge clk) begin
    if (reset || stripe_done) begin
      drain_row    <= 11'd0;
      drain_column <= 5'd0;
    end else if (drain_request) begin
      drain_column <= drain_column + 5'd1;
      if (drain_column == 5'd31)
        drain_row <= drain_row + 11'd1;
    end
  end

  // =========================================================================
  // Returned words
  // =========================================================================

  logic [4:0] return_column;
  logic       return_first;
  logic       return_last;

  assign return_first = (rows_drained == 11'd0) & (return_column == 5'd0);
  assign return_last  = (rows_drained == last_row) & (return_column == 5'd31);
  assign stripe_done  = drain_valid & return_last;

  always_ff @(posedge clk) begin
    if (reset || stripe_done) begin
      rows_drained  <= 11'd0;
      return_column <= 5'd0;
    end else if (drain_valid) begin
      return_column <= return_column + 5'd1;
      if (return_column == 5'd31)
        rows_drained <= rows_drained + 11'd1;
    end
  end

  // =========================================================================
  // Divider
  // =========================================================================

  logic        divided_valid;
  logic        divided_valid_next;
  logic [29:0] divided_pixel;
  logic [2:0]  divided_flags;

  dnr_divider u_divider (
    .clk            (clk),
    .gated_clk      (gated_clk),
    .reset          (reset),
    .in_valid       (drain_valid),
    .in_word        (drain_word),
    .in_flags       ({stripe_tag, return_last, return_first}),
    .out_valid      (divided_valid),
    .out_valid_next (divided_valid_next),
    .out_pixel      (divided_pixel),
    .out_flags      (divided_flags)
  );

  // =========================================================================
  // Output range
  // =========================================================================

  // The divider's tag picks the stripe-table entry, which stays valid until
  // the stripe's last pixel has left the output register.
  logic        range_clamp;
  logic [29:0] ranged_pixel;

  assign range_clamp = table_output_range[divided_flags[2]];

  for (genvar c = 0; c < 3; c++) begin : g_range
    localparam logic [9:0] HIGH = (c == 0) ? LUMA_HIGH : CHROMA_HIGH;

    logic [9:0] value;

    assign value = divided_pixel[10*c +: 10];

    always_comb begin
      if (range_clamp && value < RANGE_LOW)
        ranged_pixel[10*c +: 10] = RANGE_LOW;
      else if (range_clamp && value > HIGH)
        ranged_pixel[10*c +: 10] = HIGH;
      else
        ranged_pixel[10*c +: 10] = value;
    end
  end

  // =========================================================================
  // Result queue
  // =========================================================================

  logic [32:0] queue [QUEUE_DEPTH];
  logic [3:0]  queue_write;
  logic [3:0]  queue_read;
  logic        queue_filled;
  logic        queue_pop;
  logic        queue_pop_registered;
  logic [2:0]  queue_slot_next;
  logic        out_tag;
  logic        refill;

  // One gate for each entry. A result is still counted in outstanding when
  // it is written, so the unit gate's condition is left out of the strobe.
  assign queue_slot_next = queue_write[2:0] + 3'(divided_valid);

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic slot_clk;

    dnr_group_gate u_slot_gate (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .strobe_next (divided_valid_next & (queue_slot_next == 3'(slot)) & ~reset),
      .qualifier   (1'b1),
      .open        (1'b0),
      .gated_clk   (slot_clk)
    );

    // Each entry is a register of its own, so that no array is written
    // from more than one clock.
    logic [32:0] entry;

    always_ff @(posedge slot_clk) begin
      entry <= {divided_flags, ranged_pixel};
    end

    assign queue[slot] = entry;
  end

  // The pointers carry a wrap bit, so fill is known from registers alone.
  // The queue's read pointer moves when an output register is refilled,
  // which depends on registered state only, so out_ready never reaches it.
  assign queue_filled = queue_write != queue_read;
  assign queue_pop    = refill;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write          <= 4'd0;
      queue_read           <= 4'd0;
      queue_pop_registered <= 1'b0;
    end else begin
      if (divided_valid)
        queue_write <= queue_write + 4'd1;
      if (queue_pop)
        queue_read <= queue_read + 4'd1;
      queue_pop_registered <= queue_pop;
    end
  end

  // Requests are counted until their pixel leaves the queue. The count
  // uses the registered pop, so it runs one pixel high for a cycle.
  always_ff @(posedge clk) begin
    if (reset)
      outstanding <= 4'd0;
    else
      outstanding <= outstanding + 4'(drain_request) - 4'(queue_pop_registered);
  end

  // =========================================================================
  // Output registers
  // =========================================================================

  // Two output registers take the queue's words in turn, and the port shows
  // the one that the read select points at. A register that the port has
  // emptied is refilled at the next edge from registered state alone, so a
  // word can leave on every cycle. out_ready arrives late in the cycle, so
  // the next state is formed from registers for a transfer now and for none,
  // and out_ready only chooses between the two at the read select, the two
  // valid flags and the stripe release.
  logic [32:0] hold_word [2];
  logic [1:0]  hold_valid;
  logic        fill_select;
  logic        read_select;
  logic [1:0]  fill_mask;
  logic [1:0]  read_mask;
  logic [1:0]  valid_if_idle;
  logic [1:0]  valid_if_taken;
  logic        select_if_idle;
  logic        select_if_taken;
  logic        release_if_taken;

  assign refill = queue_filled & ~hold_valid[fill_select];

  assign out_valid           = hold_valid[read_select];
  assign {out_tag, out_data} = hold_word[read_select];

  // A register is refilled only while it is empty and taken only while it
  // is full, so the two masks never name the same register.
  assign fill_mask        = {fill_select, ~fill_select} & {2{refill}};
  assign read_mask        = {read_select, ~read_select} & {2{out_valid}};
  assign valid_if_idle    = {2{~reset}} & (hold_valid | fill_mask);
  assign valid_if_taken   = valid_if_idle & ~read_mask;
  assign select_if_idle   = ~reset & read_select;
  assign select_if_taken  = ~reset & (read_select ^ out_valid);
  assign release_if_taken = ~reset & out_valid & out_data[31];

  always_ff @(posedge clk) begin
    hold_valid     <= out_ready ? valid_if_taken  : valid_if_idle;
    read_select    <= out_ready ? select_if_taken : select_if_idle;
    stripe_release <= out_ready & release_if_taken;
  end

  always_ff @(posedge clk) begin
    if (reset)
      fill_select <= 1'b0;
    else if (refill)
      fill_select <= ~fill_select;
  end

  // The tag is taken whenever a stripe's last word is shown, so that it
  // already holds the right value when the word leaves and the release
  // pulses. It is read only with the release.
  always_ff @(posedge clk) begin
    if (reset)
      stripe_release_tag <= 1'b0;
    else if (out_valid && out_data[31])
      stripe_release_tag <= out_tag;
  end

  // Each output register is a register of its own, loaded from the queue
  // head when it is refilled.
  for (genvar r = 0; r < 2; r++) begin : g_hold
    logic [32:0] word;

    always_ff @(posedge gated_clk) begin
      if (refill && fill_select == 1'(r))
        word <= queue[queue_read[2:0]];
    end

    assign hold_word[r] = word;
  end

  // =========================================================================
  // Clock gate
  // =========================================================================

  dnr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reset | (outstanding != 4'd0)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
