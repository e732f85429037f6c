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
  output logic [29:0] out_pixel,
  output logic [2:0]  out_flags
);

  // Each channel is floor((32 n + s) / (2 s)), saturated at 1023. Stage 0
  // forms N = 32 n + s. Stage 1 flags N >= 2048 s, which saturates, and
  // stages 1 to 10 each settle one quotient bit by restoring division.
  // Below saturation the partial remainder before quotient bit j is less
  // than 2 s << (j + 1), so each step subtracts s from 17 bits only.

  localparam int STEPS = 10;

  function automatic logic [22:0] divide_step(
    input logic [21:0] remainder,
    input logic [15:0] divisor,
    input int          shift
  );
    logic [16:0] high;
    logic [17:0] difference;
    logic [21:0] low_mask;

    high       = 17'(remainder >> shift);
    difference = {1'b0, high} - {2'b00, divisor};
    low_mask   = (22'd1 << shift) - 22'd1;

    if (difference[17])
      divide_step = {1'b0, remainder};
    else
      divide_step = {1'b1, (22'(difference[16:0]) << shift) | (remainder & low_mask)};
  endfunction

  logic [STEPS:0] valid;
  logic [21:0]    remainder [STEPS][3];
  logic [9:0]     quotient  [1:STEPS][3];
  logic [2:0]     saturated [1:STEPS];
  logic [15:0]    divisor   [STEPS];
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

  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < 3; c++)
      remainder[0][c] <= {1'b0, in_word[16*c +: 16], 5'd0} + {6'd0, in_word[63:48]};
    divisor[0]   <= in_word[63:48];
    flags[0]     <= in_flags;
  end

  // =========================================================================
  // Quotient bits, most significant first
  // =========================================================================

  logic [22:0] step_result [1:STEPS][3];

  always_comb begin
    for (int step = 1; step <= STEPS; step++)
      for (int c = 0; c < 3; c++)
        step_result[step][c] = divide_step(remainder[step-1][c], divisor[step-1], STEPS + 1 - step);
  end

  always_ff @(posedge gated_clk) begin
    for (int step = 1; step < STEPS; step++) begin
      for (int c = 0; c < 3; c++)
        remainder[step][c] <= step_result[step][c][21:0];
      divisor[step] <= divisor[step-1];
    end

    for (int step = 1; step <= STEPS; step++)
      flags[step] <= flags[step-1];

    for (int c = 0; c < 3; c++) begin
      quotient[1][c]  <= {step_result[1][c][22], 9'd0};
      saturated[1][c] <= {5'd0, remainder[0][c][21:11]} >= divisor[0];
    end

    for (int step = 2; step <= STEPS; step++) begin
      for (int c = 0; c < 3; c++)
        quotient[step][c] <= quotient[step-1][c] | (10'(step_result[step][c][22]) << (STEPS - step));
      saturated[step] <= saturated[step-1];
    end
  end

  // =========================================================================
  // Result
  // =========================================================================

  assign out_valid = valid[STEPS];
  assign out_flags = flags[STEPS];

  for (genvar c = 0; c < 3; c++) begin : g_pixel
    assign out_pixel[10*c +: 10] = quotient[STEPS][c] | {10{saturated[STEPS][c]}};
  end

endmodule
