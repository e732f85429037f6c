// ===========================================================================
// dnr_divider.sv : pipelined rounding divider of three channels
// ===========================================================================

module dnr_divider (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        reset,

  input  logic        in_valid,
  input  logic [63:0] in_word,
  input  logic [2:0]  in_flags,

  output logic        out_valid,
  output logic        out_valid_next,
  output logic [29:0] out_pixel,
  output logic [2:0]  out_flags
);

  // Each channel is floor((32 n + s) / (2 s)), saturated at 1023. Stage 0
  // forms N = 32 n + s. Stage 1 flags N >= 2048 s, which saturates, and
  // stages 1 to 10 each settle one quotient bit by non-restoring division:
  // the sign held in the register chooses between adding and subtracting
  // s, so no mux follows the adder, and the sign of each new remainder is
  // the restoring quotient bit. Below saturation the remainder before
  // quotient bit j lies within 2 s << (j + 1) either side of zero, so it is
  // held as an 18-bit signed high part over the untouched low bits of N.

  localparam int STEPS = 10;

  logic [STEPS:0] valid;
  logic [17:0]    high      [STEPS][3];
  logic [9:0]     low       [STEPS][3];
  logic [15:0]    divisor   [STEPS];
  logic [9:0]     quotient  [1:STEPS][3];
  logic [2:0]     saturated [1:STEPS];
  logic [2:0]     flags     [STEPS+1];

  // =========================================================================
  // Valid flags
  // =========================================================================

  always_ff @(posedge clk) begin
    if (reset)
      valid <= '0;
    else
      valid <= {valid[STEPS-1:0], in_valid};
  end

  // =========================================================================
  // Scale
  // =========================================================================

  logic [21:0] scaled [3];

  always_comb begin
    for (int c = 0; c < 3; c++)
      scaled[c] = {1'b0, in_word[16*c +: 16], 5'd0} + {6'd0, in_word[63:48]};
  end

  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < 3; c++) begin
      high[0][c] <= {6'd0, scaled[c][21:10]};
      low[0][c]  <= scaled[c][9:0];
    end
    divisor[0] <= in_word[63:48];
    flags[0]   <= in_flags;
  end

  // =========================================================================
  // Quotient bits, most significant first
  // =========================================================================

  logic [17:0] high_next [1:STEPS][3];

  always_comb begin
    for (int step = 1; step <= STEPS; step++)
      for (int c = 0; c < 3; c++)
        high_next[step][c] = high[step-1][c][17] ? high[step-1][c] + {2'b00, divisor[step-1]}
                                                 : high[step-1][c] - {2'b00, divisor[step-1]};
  end

  always_ff @(posedge gated_clk) begin
    for (int step = 1; step < STEPS; step++) begin
      for (int c = 0; c < 3; c++) begin
        high[step][c] <= {high_next[step][c][16:0], low[step-1][c][STEPS-step]};
        low[step][c]  <= low[step-1][c];
      end
      divisor[step] <= divisor[step-1];
    end

    for (int step = 1; step <= STEPS; step++)
      flags[step] <= flags[step-1];

    for (int c = 0; c < 3; c++) begin
      quotient[1][c]  <= {~high_next[1][c][17], 9'd0};
      saturated[1][c] <= {5'd0, high[0][c][11:1]} >= divisor[0];
    end

    for (int step = 2; step <= STEPS; step++) begin
      for (int c = 0; c < 3; c++)
        quotient[step][c] <= quotient[step-1][c] | ({9'd0, ~high_next[step][c][17]} << (STEPS - step));
      saturated[step] <= saturated[step-1];
    end
  end

  // =========================================================================
  // Result
  // =========================================================================

  assign out_valid      = valid[STEPS];
  assign out_valid_next = valid[STEPS-1];
  assign out_flags      = flags[STEPS];

  for (genvar c = 0; c < 3; c++) begin : g_pixel
    assign out_pixel[10*c +: 10] = quotient[STEPS][c] | {10{saturated[STEPS][c]}};
  end

endmodule
