// ===========================================================================
// dnr_shrink.sv : Wiener weights, coefficient scaling, stack weight
// ===========================================================================

module dnr_shrink #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [4:0]   beat_cycle,
  input  logic         beat_last,
  input  logic         beat_hold,
  input  logic         fg_valid,
  input  logic         fg_tag,
  input  logic [31:0]  table_sigma2,
  input  logic [59:0]  guide_coefficient,
  input  logic [119:0] color_coefficient,
  output logic [127:0] scaled_coefficient,
  output logic [9:0]   stack_weight
);

  localparam int         BEAT       = 192 / LANES;
  localparam logic [9:0] WEIGHT_MAX = 10'd1023;

  function automatic logic [4:0] wrap(input logic [5:0] cycle);
    return (cycle >= 6'(BEAT)) ? 5'(cycle - 6'(BEAT)) : cycle[4:0];
  endfunction

  // =========================================================================
  // Control and clock gate
  // =========================================================================

  logic       second_beat;
  logic       stack_enable;
  logic [4:0] beat_cycle_next;
  logic       unit_clk;

  always_ff @(posedge clk) begin
    if (reset)
      second_beat <= 1'b0;
    else if (beat_last)
      second_beat <= fg_valid;
  end

  assign stack_enable = (fg_valid | second_beat) & ~beat_hold;

  dnr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reset | stack_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // beat counter one cycle ahead, for the group gates' strobes
  assign beat_cycle_next = beat_last ? 5'd0
                         : beat_hold ? beat_cycle
                         :             beat_cycle + 5'd1;

  // noise variance of the stack's own stripe
  logic [15:0] sigma2;

  always_ff @(posedge unit_clk) begin
    sigma2 <= fg_tag ? table_sigma2[31:16] : table_sigma2[15:0];
  end

  // =========================================================================
  // Wiener weight lanes
  // =========================================================================

  // The guide coefficient of slot g enters at cycle g + 4, and its weight
  // leaves the last stage at cycle g + 11. G^2 is below 2^28.
  logic [9:0] weight_next [4];
  logic [9:0] weight_out [4];
  logic [9:0] weight_store [8][2][4];
  logic [7:0] store_clk;

  // Both weights of pair j are written together, when W(2j + 1) leaves
  // the last stage. Writing W(2j) a cycle earlier would overwrite pair 0
  // while Cr of the previous stack still reads it. Pair 6 is written in a
  // beat's first cycle, where the stack flags are not known a cycle ahead,
  // so the flags qualify each pair's gate instead of entering its strobe.
  for (genvar pair = 0; pair < 8; pair++) begin : g_store_gate
    localparam logic [4:0] WRITE_CYCLE = 5'((2 * pair + 1 + 11) % BEAT);

    dnr_group_gate u_store_gate (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .strobe_next ((beat_cycle_next == WRITE_CYCLE) & ~reset),
      .qualifier   (stack_enable),
      .open        (1'b0),
      .gated_clk   (store_clk[pair])
    );
  end

  for (genvar h = 0; h < 4; h++) begin : g_weight_lane
    logic signed [14:0] guide;
    logic [17:0]        noise;
    logic signed [21:0] energy_low;
    logic signed [21:0] energy_high;
    logic [27:0]        energy_sum;
    logic [27:0]        energy [3];
    logic [28:0]        denominator;
    logic [4:0]         leading_position;
    logic [7:0]         leading_index;
    logic               leading_zero;
    logic [9:0]         reciprocal_value;
    logic [4:0]         position [4];
    logic               zero [5];
    logic [7:0]         index;
    logic [9:0]         reciprocal;
    logic [32:0]        product_low;
    logic [32:0]        product_high;
    logic [37:0]        product;
    logic [11:0]        product_shifted;
    logic [11:0]        scaled;
    logic [10:0]        rounded;

    assign guide = guide_coefficient[15 * h +: 15];

    // h = 0 averages four blocks, h = 1 two pairs, h = 2 and 3 are differences
    if (h == 0) begin : g_noise_average
      assign noise = 18'(sigma2[15:2]);
    end else if (h == 1) begin : g_noise_level
      assign noise = 18'(sigma2);
    end else begin : g_noise_difference
      assign noise = {1'b0, sigma2, 1'b0};
    end

    // square, two stages
    always_ff @(posedge unit_clk) begin
      energy_low  <= guide * $signed({1'b0, guide[6:0]});
      energy_high <= guide * $signed(guide[14:7]);
    end

    assign energy_sum = 28'(28'(energy_low) + (28'(energy_high) <<< 7));

    always_ff @(posedge unit_clk) begin
      energy[0]   <= energy_sum;
      denominator <= 29'(energy_sum) + 29'(noise);
    end

    // leading one
    dnr_leading_one #(
      .WIDTH (29)
    ) u_leading_one (
      .value    (denominator),
      .position (leading_position),
      .index    (leading_index),
      .zero     (leading_zero)
    );

    always_ff @(posedge unit_clk) begin
      energy[1]   <= energy[0];
      position[0] <= leading_position;
      index       <= leading_index;
      zero[0]     <= leading_zero;
    end

    // table
    dnr_reciprocal u_reciprocal (
      .index (index),
      .value (reciprocal_value)
    );

    always_ff @(posedge unit_clk) begin
      energy[2]   <= energy[1];
      position[1] <= position[0];
      zero[1]     <= zero[0];
      reciprocal  <= reciprocal_value;
    end

    // energy times reciprocal, two stages
    always_ff @(posedge unit_clk) begin
      product_low  <= energy[2] * reciprocal[4:0];
      product_high <= energy[2] * reciprocal[9:5];
      position[2]  <= position[1];
      zero[2]      <= zero[1];
    end

    always_ff @(posedge unit_clk) begin
      product     <= 38'(product_low) + (38'(product_high) << 5);
      position[3] <= position[2];
      zero[3]     <= zero[2];
    end

    // Energy is below 2^(p+1), so 4 G^2 R >> p fits 12 bits.
    assign product_shifted = 12'({product, 2'b00} >> position[3]);

    always_ff @(posedge unit_clk) begin
      scaled  <= product_shifted;
      zero[4] <= zero[3];
    end

    // round half up and saturate
    assign rounded        = 11'((13'(scaled) + 13'd1) >> 1);
    assign weight_next[h] = zero[4] ? WEIGHT_MAX
                          : (rounded[10] ? WEIGHT_MAX : rounded[9:0]);

    always_ff @(posedge unit_clk) begin
      weight_out[h] <= weight_next[h];
    end

    // Each pair's weights are registers of their own, so that no array is
    // written from more than one clock.
    for (genvar pair = 0; pair < 8; pair++) begin : g_store
      logic [9:0] even_weight;
      logic [9:0] odd_weight;

      always_ff @(posedge store_clk[pair]) begin
        even_weight <= weight_out[h];
        odd_weight  <= weight_next[h];
      end

      assign weight_store[pair][0][h] = even_weight;
      assign weight_store[pair][1][h] = odd_weight;
    end
  end

  // =========================================================================
  // Color scaling
  // =========================================================================

  // Pair j of each channel reaches the multipliers when
  // (beat_cycle + 4) mod 8 = j.
  logic [2:0] scale_pair;

  assign scale_pair = 3'(beat_cycle + 5'd4);

  for (genvar member = 0; member < 2; member++) begin : g_scale_member
    for (genvar h = 0; h < 4; h++) begin : g_scale_lane
      logic signed [14:0] coefficient;
      logic [9:0]         weight;
      logic signed [20:0] partial_low;
      logic signed [20:0] partial_high;
      logic signed [25:0] rounded_product;

      assign coefficient = color_coefficient[60 * member + 15 * h +: 15];
      assign weight      = weight_store[scale_pair][member][h];

      // product, two stages
      always_ff @(posedge unit_clk) begin
        partial_low  <= coefficient * $signed({1'b0, weight[4:0]});
        partial_high <= coefficient * $signed({1'b0, weight[9:5]});
      end

      assign rounded_product = 26'(partial_low) + (26'(partial_high) <<< 5) + 26'sd512;

      always_ff @(posedge unit_clk) begin
        scaled_coefficient[64 * member + 16 * h +: 16] <= 16'(rounded_product >>> 10);
      end
    end
  end

  // =========================================================================
  // Stack weight
  // =========================================================================

  // W^2 of slot g reaches the sum at cycle g + 15.
  logic [4:0]  sum_slot;
  logic [4:0]  sum_slot_next;
  logic        sum_clk;
  logic [14:0] square_low [4];
  logic [14:0] square_high [4];
  logic [19:0] square [4];
  logic [21:0] square_total;
  logic [25:0] square_sum;
  logic [4:0]  sum_leading_position;
  logic [7:0]  sum_leading_index;
  logic        sum_leading_zero;
  logic [4:0]  sum_position;
  logic [7:0]  sum_index;
  logic        sum_zero;
  logic [9:0]  sum_reciprocal_value;
  logic [4:0]  weight_position;
  logic        weight_zero;
  logic [9:0]  weight_reciprocal;
  logic [9:0]  stack_weight_next;

  assign sum_slot      = wrap(6'(beat_cycle) + 6'd9);
  assign sum_slot_next = wrap(6'(beat_cycle_next) + 6'd9);

  // squares, two stages
  for (genvar h = 0; h < 4; h++) begin : g_square
    always_ff @(posedge unit_clk) begin
      square_low[h]  <= weight_out[h] * weight_out[h][4:0];
      square_high[h] <= weight_out[h] * weight_out[h][9:5];
    end

    always_ff @(posedge unit_clk) begin
      square[h] <= 20'(square_low[h]) + (20'(square_high[h]) << 5);
    end
  end

  always_ff @(posedge unit_clk) begin
    square_total <= 22'(square[0]) + 22'(square[1]) + 22'(square[2]) + 22'(square[3]);
  end

  // Sum over the sixteen slots. The window spans the beat edge, so the
  // stack flags and the hold qualify the gate.
  dnr_group_gate u_sum_gate (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .strobe_next (~sum_slot_next[4] & ~reset),
    .qualifier   (stack_enable),
    .open        (1'b0),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (sum_slot[3:0] == 4'd0)
      square_sum <= 26'(square_total);
    else
      square_sum <= square_sum + 26'(square_total);
  end

  // leading one, table and shift; the sum is final from cycle 7
  dnr_leading_one #(
    .WIDTH (26)
  ) u_sum_leading_one (
    .value    (square_sum),
    .position (sum_leading_position),
    .index    (sum_leading_index),
    .zero     (sum_leading_zero)
  );

  always_ff @(posedge unit_clk) begin
    sum_position <= sum_leading_position;
    sum_index    <= sum_leading_index;
    sum_zero     <= sum_leading_zero;
  end

  dnr_reciprocal u_sum_reciprocal (
    .index (sum_index),
    .value (sum_reciprocal_value)
  );

  always_ff @(posedge unit_clk) begin
    weight_position   <= sum_position;
    weight_zero       <= sum_zero;
    weight_reciprocal <= sum_reciprocal_value;
  end

  always_comb begin
    if (weight_zero || weight_position < 5'd20)
      stack_weight_next = WEIGHT_MAX;
    else if (weight_position == 5'd20)
      stack_weight_next = weight_reciprocal[9] ? WEIGHT_MAX : {weight_reciprocal[8:0], 1'b0};
    else if (weight_position == 5'd21)
      stack_weight_next = weight_reciprocal;
    else
      stack_weight_next = 10'((11'(weight_reciprocal) + (11'd1 << (weight_position - 5'd22)))
                              >> (weight_position - 5'd21));
  end

  always_ff @(posedge unit_clk) begin
    if (beat_cycle == 5'd9)
      stack_weight <= stack_weight_next;
  end

endmodule
