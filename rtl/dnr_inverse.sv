// ===========================================================================
// dnr_inverse.sv : inverse Haar, inverse Walsh-Hadamard, pixel staging
// ===========================================================================

module dnr_inverse #(
  parameter int LANES = 8
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic [4:0]    beat_cycle,
  input  logic          beat_last,
  input  logic          beat_hold,
  input  logic          fg_valid,
  input  logic          fg_tag,
  input  logic [5:0]    fg_ref_x,
  input  logic [10:0]   fg_ref_y,
  input  logic [23:0]   fg_block_x,
  input  logic [43:0]   fg_block_y,
  input  logic [9:0]    stack_weight,
  input  logic [255:0]  stack_word,
  output logic          ma_valid,
  output logic          ma_tag,
  output logic [5:0]    ma_ref_x,
  output logic [10:0]   ma_ref_y,
  output logic [23:0]   ma_block_x,
  output logic [43:0]   ma_block_y,
  output logic [9:0]    ma_weight,
  output logic [1919:0] ma_pixel
);

  localparam int BEAT = 192 / LANES;

  function automatic logic [4:0] wrap(input logic [5:0] cycle);
    return (cycle >= 6'(BEAT)) ? 5'(cycle - 6'(BEAT)) : cycle[4:0];
  endfunction

  // =========================================================================
  // Control and clock gates
  // =========================================================================

  logic second_beat;
  logic third_beat;
  logic unit_busy;
  logic unit_clk;
  logic beat_strobe_next;
  logic beat_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      second_beat <= 1'b0;
      third_beat  <= 1'b0;
      ma_valid    <= 1'b0;
    end else if (beat_last) begin
      second_beat <= fg_valid;
      third_beat  <= second_beat;
      ma_valid    <= third_beat;
    end
  end

  assign unit_busy = fg_valid | second_beat | third_beat;

  dnr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reset | (unit_busy & ~beat_hold)),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // The strobe is raised in the cycle before the beat's last cycle and kept
  // while the beat is held, and beat_last then picks the edge. unit_busy
  // changes only at a beat edge, so its value a cycle early is the same.
  assign beat_strobe_next = ~reset & unit_busy & ((beat_cycle == 5'(BEAT - 2)) | beat_hold);

  dnr_group_gate u_beat_gate (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .strobe_next (beat_strobe_next),
    .qualifier   (beat_last),
    .open        (1'b0),
    .gated_clk   (beat_clk)
  );

  // =========================================================================
  // Stack fields and weight
  // =========================================================================

  // The shrink unit holds a stack's weight across the end of the stack's
  // second beat.
  logic [85:0] fields_second;
  logic [85:0] fields_third;
  logic [9:0]  weight_third;

  always_ff @(posedge beat_clk) begin
    fields_second <= {fg_tag, fg_ref_x, fg_ref_y, fg_block_x, fg_block_y};
    fields_third  <= fields_second;
    weight_third  <= stack_weight;
    {ma_tag, ma_ref_x, ma_ref_y, ma_block_x, ma_block_y} <= fields_third;
    ma_weight     <= weight_third;
  end

  // =========================================================================
  // Inverse Haar
  // =========================================================================

  // The words of a channel arrive h = 0, 1, 2, 3 at phases 4 to 7 of
  // beat_cycle mod 8, and the d2 word stays on stack_word until phase 3.
  // One lifting step serves all three uses: s2 and s1 at phase 5, blocks
  // 1 and 0 at phase 6, blocks 3 and 2 at phase 2.
  logic [2:0]         lifting_phase;
  logic [2:0]         next_phase;
  logic               level_strobe_next;
  logic               blocks_low_strobe_next;
  logic               blocks_high_strobe_next;
  logic               level_clk;
  logic               blocks_low_clk;
  logic               blocks_high_clk;
  logic signed [15:0] average_word [16];
  logic signed [17:0] level_low [16];
  logic signed [17:0] level_high [16];
  logic signed [17:0] block_coefficient [4][16];

  assign lifting_phase = beat_cycle[2:0];

  // A held beat stays at phase 7, where next_phase reads 0, and no store
  // group loads at phase 0.
  assign next_phase = lifting_phase + 3'd1;

  // store groups
  assign level_strobe_next       = ~reset & unit_busy & (next_phase == 3'd5);
  assign blocks_low_strobe_next  = ~reset & unit_busy & (next_phase == 3'd6);
  assign blocks_high_strobe_next = ~reset & unit_busy & (next_phase == 3'd2);

  dnr_group_gate u_level_gate (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .strobe_next (level_strobe_next),
    .qualifier   (1'b1),
    .open        (1'b0),
    .gated_clk   (level_clk)
  );

  dnr_group_gate u_blocks_low_gate (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .strobe_next (blocks_low_strobe_next),
    .qualifier   (1'b1),
    .open        (1'b0),
    .gated_clk   (blocks_low_clk)
  );

  dnr_group_gate u_blocks_high_gate (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .strobe_next (blocks_high_strobe_next),
    .qualifier   (1'b1),
    .open        (1'b0),
    .gated_clk   (blocks_high_clk)
  );

  for (genvar k = 0; k < 16; k++) begin : g_lifting
    logic signed [15:0] difference;
    logic signed [17:0] base;
    logic signed [17:0] lower;
    logic signed [17:0] upper;

    assign difference = stack_word[16 * k +: 16];

    always_comb begin
      case (lifting_phase)
        3'd5:    base = 18'(average_word[k]);
        3'd6:    base = level_high[k];
        default: base = level_low[k];
      endcase
    end

    assign lower = 18'(base - 18'(difference >>> 1));
    assign upper = 18'(base + 18'(difference) - 18'(difference >>> 1));

    // s3 and s1 are used in the next cycle only, so they load in every cycle
    always_ff @(posedge unit_clk) begin
      average_word[k] <= difference;
      level_high[k]   <= upper;
    end

    always_ff @(posedge level_clk) begin
      level_low[k] <= lower;
    end

    // The blocks of each gate are registers of their own, so that no array
    // is written from more than one clock.
    logic signed [17:0] block_first;
    logic signed [17:0] block_second;
    logic signed [17:0] block_third;
    logic signed [17:0] block_fourth;

    always_ff @(posedge blocks_low_clk) begin
      block_second <= lower;
      block_first  <= upper;
    end

    always_ff @(posedge blocks_high_clk) begin
      block_fourth <= lower;
      block_third  <= upper;
    end

    assign block_coefficient[0][k] = block_first;
    assign block_coefficient[1][k] = block_second;
    assign block_coefficient[2][k] = block_third;
    assign block_coefficient[3][k] = block_fourth;
  end

  // =========================================================================
  // Inverse Walsh-Hadamard
  // =========================================================================

  // Issue n = (beat_cycle + 5) mod 8 takes block n / 2 and rows n mod 2
  // and n mod 2 + 2, eight pixels, which reach the staging five cycles later.
  logic [2:0]         issue;
  logic [1:0]         issue_block;
  logic               issue_odd;
  logic signed [18:0] column_low [4];
  logic signed [18:0] column_high [4];
  logic signed [19:0] row_value [2][4];
  logic signed [20:0] row_partial [2][4];
  logic [4:0]         offset_slot;
  logic signed [22:0] rounding;
  logic signed [22:0] pixel_sum [2][4];
  logic [9:0]         pixel_value [2][4];

  assign issue       = 3'(beat_cycle + 5'd5);
  assign issue_block = issue[2:1];
  assign issue_odd   = issue[0];

  // columns, first level
  for (genvar v = 0; v < 4; v++) begin : g_column
    logic signed [17:0] coefficient [4];

    for (genvar u = 0; u < 4; u++) begin : g_coefficient
      assign coefficient[u] = block_coefficient[issue_block][4 * u + v];
    end

    always_ff @(posedge unit_clk) begin
      column_low[v]  <= issue_odd ? 19'(coefficient[0] - coefficient[1])
                                  : 19'(coefficient[0] + coefficient[1]);
      column_high[v] <= issue_odd ? 19'(coefficient[2] - coefficient[3])
                                  : 19'(coefficient[2] + coefficient[3]);
    end

    // columns, second level: row i and row i + 2
    always_ff @(posedge unit_clk) begin
      row_value[0][v] <= 20'(column_low[v] + column_high[v]);
      row_value[1][v] <= 20'(column_low[v] - column_high[v]);
    end
  end

  // rows
  for (genvar row = 0; row < 2; row++) begin : g_row
    always_ff @(posedge unit_clk) begin
      row_partial[row][0] <= 21'(row_value[row][0] + row_value[row][1]);
      row_partial[row][1] <= 21'(row_value[row][0] - row_value[row][1]);
      row_partial[row][2] <= 21'(row_value[row][2] + row_value[row][3]);
      row_partial[row][3] <= 21'(row_value[row][2] - row_value[row][3]);
    end

    always_ff @(posedge unit_clk) begin
      pixel_sum[row][0] <= 23'(row_partial[row][0] + row_partial[row][2]) + rounding;
      pixel_sum[row][1] <= 23'(row_partial[row][1] + row_partial[row][3]) + rounding;
      pixel_sum[row][2] <= 23'(row_partial[row][0] - row_partial[row][2]) + rounding;
      pixel_sum[row][3] <= 23'(row_partial[row][1] - row_partial[row][3]) + rounding;
    end

    // round, restore the chroma offset, clamp
    for (genvar column = 0; column < 4; column++) begin : g_clamp
      logic signed [18:0] shifted;

      assign shifted = 19'(pixel_sum[row][column] >>> 4);

      always_ff @(posedge unit_clk) begin
        if (shifted < 0)
          pixel_value[row][column] <= 10'd0;
        else if (shifted > 19'sd1023)
          pixel_value[row][column] <= 10'd1023;
        else
          pixel_value[row][column] <= shifted[9:0];
      end
    end
  end

  // Half of 16 for rounding, plus 512 x 16 for Cb and Cr.
  assign offset_slot = wrap(6'(beat_cycle) + 6'd2);
  assign rounding    = (offset_slot < 5'd8) ? 23'sd8 : 23'sd8200;

  // =========================================================================
  // Pixel staging
  // =========================================================================

  // The pixels of staging cycle 8c + 2b + r (channel c, block b, rows r
  // and r + 2) shift along a chain until the beat edge, where ma_pixel
  // takes the chain and the last cycle's pixels in place.
  logic [79:0]   pixel_group;
  logic [79:0]   staging [23];
  logic [1919:0] stack_pixels;

  for (genvar row = 0; row < 2; row++) begin : g_group_row
    for (genvar column = 0; column < 4; column++) begin : g_group_column
      assign pixel_group[10 * (4 * row + column) +: 10] = pixel_value[row][column];
    end
  end

  always_ff @(posedge unit_clk) begin
    staging[0] <= pixel_group;
    for (int stage = 1; stage < 23; stage++)
      staging[stage] <= staging[stage - 1];
  end

  for (genvar c = 0; c < 3; c++) begin : g_stage_channel
    for (genvar b = 0; b < 4; b++) begin : g_stage_block
      for (genvar i = 0; i < 16; i++) begin : g_stage_pixel
        localparam int FIELD = 30 * (16 * b + i) + 10 * c;
        localparam int CYCLE = 8 * c + 2 * b + (i / 4) % 2;
        localparam int LANE  = 4 * (i / 8) + i % 4;

        if (CYCLE == BEAT - 1) begin : g_last
          assign stack_pixels[FIELD +: 10] = pixel_group[10 * LANE +: 10];
        end else begin : g_chained
          assign stack_pixels[FIELD +: 10] = staging[BEAT - 2 - CYCLE][10 * LANE +: 10];
        end
      end
    end
  end

  // Most of ma_pixel copies staging flop to flop across two gate branches,
  // a hold path that the layout must cover.
  always_ff @(posedge beat_clk) begin
    ma_pixel <= stack_pixels;
  end

endmodule
