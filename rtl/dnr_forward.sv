// ===========================================================================
// dnr_forward.sv : forward Walsh-Hadamard and lifting Haar
// ===========================================================================

module dnr_forward #(
  parameter int LANES = 8
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic [4:0]    beat_cycle,
  input  logic          beat_last,
  input  logic          beat_hold,
  input  logic          fg_valid,
  input  logic [639:0]  fg_guide,
  input  logic [1919:0] fg_color,
  output logic [59:0]   guide_coefficient,
  output logic [119:0]  color_coefficient
);

  localparam int BEAT = 192 / LANES;

  function automatic logic [4:0] wrap(input logic [5:0] cycle);
    return (cycle >= 6'(BEAT)) ? 5'(cycle - 6'(BEAT)) : cycle[4:0];
  endfunction

  // =========================================================================
  // Control and clock gate
  // =========================================================================

  logic second_beat;
  logic unit_clk;

  always_ff @(posedge clk) begin
    if (reset)
      second_beat <= 1'b0;
    else if (beat_last)
      second_beat <= fg_valid;
  end

  dnr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reset | ((fg_valid | second_beat) & ~beat_hold)),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Each block takes its lane selects from registers of its own, loaded
  // with the decode of the next beat cycle, so that the selects of the
  // 2,000 or so adder bits stay local to their block.
  logic [4:0] cycle_next;

  assign cycle_next = (reset | beat_last) ? 5'd0
                    : beat_hold           ? beat_cycle
                    :                       beat_cycle + 5'd1;

  // =========================================================================
  // Guide lanes
  // =========================================================================

  // Slot g carries k = 4u + v with u = g[2:1] and v = g[3] + 2 g[0], so
  // the two coefficients of each color pair leave in consecutive slots.
  logic [3:0]         guide_slot;
  logic signed [12:0] guide_row [4][4];
  logic [1:0]         guide_u;
  logic signed [14:0] guide_transform [4];
  logic signed [14:0] guide_difference_low;
  logic signed [14:0] guide_average_low;
  logic signed [14:0] guide_difference_high;
  logic signed [14:0] guide_average_high;

  assign guide_slot = beat_cycle[3:0];

  // rows
  for (genvar b = 0; b < 4; b++) begin : g_guide_block
    logic [1:0] block_v;

    always_ff @(posedge clk) begin
      block_v <= {cycle_next[0], cycle_next[3]};
    end

    for (genvar i = 0; i < 4; i++) begin : g_guide_row
      logic signed [10:0] pixel [4];
      logic signed [11:0] first_pair;
      logic signed [11:0] second_pair;

      for (genvar j = 0; j < 4; j++) begin : g_pixel
        assign pixel[j] = {1'b0, fg_guide[10 * (16 * b + 4 * i + j) +: 10]};
      end

      assign first_pair  = block_v[0] ? 12'(pixel[0] - pixel[1]) : 12'(pixel[0] + pixel[1]);
      assign second_pair = block_v[0] ? 12'(pixel[2] - pixel[3]) : 12'(pixel[2] + pixel[3]);

      always_ff @(posedge unit_clk) begin
        guide_row[b][i] <= block_v[1] ? 13'(first_pair - second_pair)
                                      : 13'(first_pair + second_pair);
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    guide_u <= guide_slot[2:1];
  end

  // columns
  for (genvar b = 0; b < 4; b++) begin : g_guide_column
    logic signed [13:0] first_pair;
    logic signed [13:0] second_pair;

    assign first_pair  = guide_u[0] ? 14'(guide_row[b][0] - guide_row[b][1])
                                    : 14'(guide_row[b][0] + guide_row[b][1]);
    assign second_pair = guide_u[0] ? 14'(guide_row[b][2] - guide_row[b][3])
                                    : 14'(guide_row[b][2] + guide_row[b][3]);

    always_ff @(posedge unit_clk) begin
      guide_transform[b] <= guide_u[1] ? 15'(first_pair - second_pair)
                                       : 15'(first_pair + second_pair);
    end
  end

  // Haar, first level; coefficients of 10-bit pixels stay within +-16,376
  always_ff @(posedge unit_clk) begin
    guide_difference_low  <= 15'(guide_transform[0] - guide_transform[1]);
    guide_average_low     <= 15'((16'(guide_transform[0]) + 16'(guide_transform[1])) >>> 1);
    guide_difference_high <= 15'(guide_transform[2] - guide_transform[3]);
    guide_average_high    <= 15'((16'(guide_transform[2]) + 16'(guide_transform[3])) >>> 1);
  end

  // Haar, second level
  always_ff @(posedge unit_clk) begin
    guide_coefficient[14:0]  <= 15'((16'(guide_average_low) + 16'(guide_average_high)) >>> 1);
    guide_coefficient[29:15] <= 15'(guide_average_low - guide_average_high);
    guide_coefficient[44:30] <= guide_difference_low;
    guide_coefficient[59:45] <= guide_difference_high;
  end

  // =========================================================================
  // Color hold
  // =========================================================================

  // Cb and Cr are transformed in the beat after the stack leaves the bus.
  // fg_valid and second_beat change only at a beat edge, so their values a
  // cycle ahead still hold at the next edge.
  logic [1279:0] color_hold;
  logic          hold_clk;

  dnr_group_gate u_hold_gate (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .strobe_next (~reset & (fg_valid | second_beat)),
    .qualifier   (beat_last),
    .open        (1'b0),
    .gated_clk   (hold_clk)
  );

  for (genvar pixel = 0; pixel < 64; pixel++) begin : g_hold
    always_ff @(posedge hold_clk) begin
      color_hold[10 * pixel +: 10]       <= fg_color[30 * pixel + 10 +: 10];
      color_hold[640 + 10 * pixel +: 10] <= fg_color[30 * pixel + 20 +: 10];
    end
  end

  // =========================================================================
  // Color lanes
  // =========================================================================

  // Slot n = 8c + j holds channel c and pair j, which carries
  // k = 4u + v0 and k + 2, with u = j[1:0] and v0 = j[2].
  logic [4:0]         color_slot;
  logic [2:0]         color_pair;
  logic signed [12:0] color_row [4][4][2];
  logic [1:0]         color_u;
  logic signed [14:0] color_transform [2][4];
  logic signed [14:0] color_difference_low [2];
  logic signed [14:0] color_average_low [2];
  logic signed [14:0] color_difference_high [2];
  logic signed [14:0] color_average_high [2];

  assign color_slot    = wrap(6'(beat_cycle) + 6'd8);
  assign color_pair    = color_slot[2:0];

  // rows, both v of the pair
  for (genvar b = 0; b < 4; b++) begin : g_color_block
    logic [4:0] block_slot;

    always_ff @(posedge clk) begin
      block_slot <= wrap(6'(cycle_next) + 6'd8);
    end

    for (genvar i = 0; i < 4; i++) begin : g_color_row
      logic signed [10:0] pixel [4];
      logic signed [11:0] first_pair;
      logic signed [11:0] second_pair;

      // Cb and Cr lose their offset of 512 by inverting the top bit
      for (genvar j = 0; j < 4; j++) begin : g_pixel
        localparam int P = 16 * b + 4 * i + j;
        logic [9:0] code;

        assign code = (block_slot[4:3] == 2'd0) ? fg_color[30 * P +: 10]
                    : (block_slot[4:3] == 2'd1) ? color_hold[10 * P +: 10]
                    :                             color_hold[640 + 10 * P +: 10];

        assign pixel[j] = (block_slot[4:3] == 2'd0) ? {1'b0, code}
                                                    : {{2{~code[9]}}, code[8:0]};
      end

      assign first_pair  = block_slot[2] ? 12'(pixel[0] - pixel[1]) : 12'(pixel[0] + pixel[1]);
      assign second_pair = block_slot[2] ? 12'(pixel[2] - pixel[3]) : 12'(pixel[2] + pixel[3]);

      always_ff @(posedge unit_clk) begin
        color_row[b][i][0] <= 13'(first_pair + second_pair);
        color_row[b][i][1] <= 13'(first_pair - second_pair);
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    color_u <= color_pair[1:0];
  end

  // columns
  for (genvar member = 0; member < 2; member++) begin : g_color_member
    for (genvar b = 0; b < 4; b++) begin : g_color_column
      logic signed [13:0] first_pair;
      logic signed [13:0] second_pair;

      assign first_pair  = color_u[0] ? 14'(color_row[b][0][member] - color_row[b][1][member])
                                      : 14'(color_row[b][0][member] + color_row[b][1][member]);
      assign second_pair = color_u[0] ? 14'(color_row[b][2][member] - color_row[b][3][member])
                                      : 14'(color_row[b][2][member] + color_row[b][3][member]);

      always_ff @(posedge unit_clk) begin
        color_transform[member][b] <= color_u[1] ? 15'(first_pair - second_pair)
                                                 : 15'(first_pair + second_pair);
      end
    end

    // Haar, first level
    always_ff @(posedge unit_clk) begin
      color_difference_low[member]  <= 15'(color_transform[member][0] - color_transform[member][1]);
      color_average_low[member]     <= 15'((16'(color_transform[member][0])
                                            + 16'(color_transform[member][1])) >>> 1);
      color_difference_high[member] <= 15'(color_transform[member][2] - color_transform[member][3]);
      color_average_high[member]    <= 15'((16'(color_transform[member][2])
                                            + 16'(color_transform[member][3])) >>> 1);
    end

    // Haar, second level
    always_ff @(posedge unit_clk) begin
      color_coefficient[60 * member + 0 +: 15]  <= 15'((16'(color_average_low[member])
                                                       + 16'(color_average_high[member])) >>> 1);
      color_coefficient[60 * member + 15 +: 15] <= 15'(color_average_low[member]
                                                       - color_average_high[member]);
      color_coefficient[60 * member + 30 +: 15] <= color_difference_low[member];
      color_coefficient[60 * member + 45 +: 15] <= color_difference_high[member];
    end
  end

endmodule
