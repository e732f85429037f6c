// ===========================================================================
// dnr_gather.sv : color stack gather and forward handoff
// ===========================================================================

module dnr_gather (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,
  input  logic [4:0]    beat_cycle,
  input  logic          beat_last,
  input  logic          beat_hold,

  input  logic          result_valid,
  input  logic          result_tag,
  input  logic [5:0]    result_ref_x,
  input  logic [10:0]   result_ref_y,
  input  logic [23:0]   result_block_x,
  input  logic [43:0]   result_block_y,
  input  logic [639:0]  result_guide,
  output logic          result_take,

  output logic [3:0]    color_read_enable,
  output logic [27:0]   color_read_address,
  input  logic [255:0]  color_read_data,

  output logic          gather_busy,
  output logic          gather_tag,
  output logic [10:0]   gather_row,

  output logic          fg_valid,
  output logic          fg_tag,
  output logic [5:0]    fg_ref_x,
  output logic [10:0]   fg_ref_y,
  output logic [23:0]   fg_block_x,
  output logic [43:0]   fg_block_y,
  output logic [639:0]  fg_guide,
  output logic [1919:0] fg_color
);

  // =========================================================================
  // Stack being gathered
  // =========================================================================

  logic         work_valid;
  logic         work_tag;
  logic [5:0]   work_ref_x;
  logic [10:0]  work_ref_y;
  logic [23:0]  work_block_x;
  logic [43:0]  work_block_y;
  logic [639:0] work_guide;

  // Per block: the row in bank 0's place, the color slot of its row group
  // and of the group after it, the first word and the column parity.
  logic [1:0]   work_phase [4];
  logic [2:0]   work_slot_low [4];
  logic [2:0]   work_slot_high [4];
  logic [4:0]   work_word [4];
  logic         work_odd [4];

  always_comb begin
    for (int block = 0; block < 4; block++) begin
      work_phase[block] = work_block_y[11 * block +: 2];
      work_word[block]  = work_block_x[6 * block + 1 +: 5];
      work_odd[block]   = work_block_x[6 * block];
    end
  end

  logic [8:0]   result_group [4];
  logic [2:0]   result_slot_low [4];
  logic [2:0]   result_slot_high [4];

  assign result_take = beat_last & result_valid;

  always_comb begin
    for (int block = 0; block < 4; block++) begin
      result_group[block]     = result_block_y[11 * block + 2 +: 9];
      result_slot_low[block]  = 3'(result_group[block] % 9'd6);
      result_slot_high[block] = (result_slot_low[block] == 3'd5) ? 3'd0 : result_slot_low[block] + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      work_valid <= 1'b0;
    else if (beat_last)
      work_valid <= result_valid;
  end

  // The matcher can raise result_valid in the cycle before the beat edge,
  // so it cannot be registered a cycle early. The take itself qualifies
  // this gate instead of beat_last.
  logic work_clk;

  dnr_group_gate u_work_gate (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .strobe_next (~reset),
    .qualifier   (result_take),
    .open        (1'b0),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (reset) begin
      work_tag     <= 1'b0;
      work_ref_x   <= '0;
      work_ref_y   <= '0;
      work_block_x <= '0;
      work_block_y <= '0;
    end else begin
      work_tag     <= result_tag;
      work_ref_x   <= result_ref_x;
      work_ref_y   <= result_ref_y;
      work_block_x <= result_block_x;
      work_block_y <= result_block_y;
    end
  end

  always_ff @(posedge work_clk) begin
    work_guide <= result_guide;
    for (int block = 0; block < 4; block++) begin
      work_slot_low[block]  <= result_slot_low[block];
      work_slot_high[block] <= result_slot_high[block];
    end
  end

  assign gather_busy = work_valid;
  assign gather_tag  = work_tag;
  assign gather_row  = work_ref_y;

  // =========================================================================
  // Color reads
  // =========================================================================

  // Block b requests in beat cycles 3b to 3b+2, one word of its row in
  // each bank a cycle, and the last word arrives in cycle 15. An even
  // column needs only two words.
  logic [1:0] request_block;
  logic [1:0] request_word;
  logic       request_cycle;

  always_comb begin
    request_cycle = work_valid & ~beat_hold & (beat_cycle < 5'd12);
    case (beat_cycle[3:0])
      4'd0, 4'd1, 4'd2:   request_block = 2'd0;
      4'd3, 4'd4, 4'd5:   request_block = 2'd1;
      4'd6, 4'd7, 4'd8:   request_block = 2'd2;
      default:            request_block = 2'd3;
    endcase
    case (beat_cycle[3:0])
      4'd0, 4'd3, 4'd6, 4'd9:   request_word = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10:  request_word = 2'd1;
      default:                  request_word = 2'd2;
    endcase
  end

  logic       request_enable;
  logic [2:0] request_slot [4];
  logic [6:0] request_base [4];
  logic [6:0] request_address [4];

  assign request_enable = request_cycle & ((request_word != 2'd2) | work_odd[request_block]);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      request_slot[bank] = (2'(bank) >= work_phase[request_block])
                         ? work_slot_low[request_block]
                         : work_slot_high[request_block];
      case (request_slot[bank])
        3'd0:    request_base[bank] = 7'd0;
        3'd1:    request_base[bank] = 7'd20;
        3'd2:    request_base[bank] = 7'd40;
        3'd3:    request_base[bank] = 7'd60;
        3'd4:    request_base[bank] = 7'd80;
        default: request_base[bank] = 7'd100;
      endcase
      request_address[bank] = request_base[bank]
                            + {2'd0, work_word[request_block]}
                            + {5'd0, request_word};
    end
  end

  // read pipeline, request registers, port registers, macro, data register
  logic        read0_valid;
  logic        read1_valid;
  logic        read2_valid;
  logic [3:0]  read0_info;
  logic [3:0]  read1_info;
  logic [3:0]  read2_info;
  logic [1:0]  read3_block;
  logic [59:0] bank_word [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      read0_valid        <= 1'b0;
      read1_valid        <= 1'b0;
      read2_valid        <= 1'b0;
      read0_info         <= '0;
      read1_info         <= '0;
      read2_info         <= '0;
      read3_block        <= '0;
      color_read_address <= '0;
    end else begin
      read0_valid <= request_enable;
      read1_valid <= read0_valid;
      read2_valid <= read1_valid;
      read0_info  <= {request_block, request_word};
      read1_info  <= read0_info;
      read2_info  <= read1_info;
      read3_block <= read2_info[3:2];
      for (int bank = 0; bank < 4; bank++)
        color_read_address[7 * bank +: 7] <= request_address[bank];
    end
  end

  assign color_read_enable = {4{read0_valid}};

  // data register
  logic bank_clk;

  dnr_group_gate u_bank_gate (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .strobe_next (~reset & read1_valid),
    .qualifier   (1'b1),
    .open        (1'b0),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    for (int bank = 0; bank < 4; bank++)
      bank_word[bank] <= color_read_data[64 * bank +: 60];
  end

  // =========================================================================
  // Stack staging
  // =========================================================================

  // Bank (phase + r) mod 4 holds row r of the block. Pixel t of a row
  // comes from word (t + odd) / 2, in its upper half when t + odd is odd.
  logic [1:0]  return_block;
  logic        return_odd;
  logic [1:0]  return_phase;
  logic [59:0] row_word [4];
  logic [29:0] aligned [4][4];

  assign return_block = read3_block;
  assign return_odd   = work_odd[return_block];
  assign return_phase = work_phase[return_block];

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      row_word[row] = bank_word[2'(return_phase + 2'(row))];
      for (int pixel = 0; pixel < 4; pixel++)
        aligned[row][pixel] = (pixel[0] ^ return_odd) ? row_word[row][59:30] : row_word[row][29:0];
    end
  end

  // One gate per block and pixel column. Its strobe comes from the read a
  // stage earlier, with the column parity that the block will hold when
  // that read returns.
  logic [1:0] read2_block;
  logic [1:0] read2_word;
  logic       work_odd_next [4];

  assign {read2_block, read2_word} = read2_info;

  always_comb begin
    for (int block = 0; block < 4; block++)
      work_odd_next[block] = result_take ? result_block_x[6 * block] : work_block_x[6 * block];
  end

  // Every column group writes its own slices on its own gated clock.
  /* verilator lint_off MULTIDRIVEN */
  logic [1919:0] staging;
  /* verilator lint_on MULTIDRIVEN */

  for (genvar block = 0; block < 4; block++) begin : g_stage_block
    for (genvar pixel = 0; pixel < 4; pixel++) begin : g_stage_pixel
      logic [1:0] pixel_word;
      logic       load_next;
      logic       stage_clk;

      assign pixel_word = 2'((pixel + int'(work_odd_next[block])) / 2);
      assign load_next  = ~reset & read2_valid & (read2_block == 2'(block)) & (read2_word == pixel_word);

      dnr_group_gate u_stage_gate (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .strobe_next (load_next),
        .qualifier   (1'b1),
        .open        (1'b0),
        .gated_clk   (stage_clk)
      );

      for (genvar row = 0; row < 4; row++) begin : g_stage_row
        always_ff @(posedge stage_clk) begin
          staging[30 * (16 * block + 4 * row + pixel) +: 30] <= aligned[row][pixel];
        end
      end
    end
  end

  // =========================================================================
  // Forward handoff
  // =========================================================================

  always_ff @(posedge clk) begin
    if (reset)
      fg_valid <= 1'b0;
    else if (beat_last)
      fg_valid <= work_valid;
  end

  // work_valid changes only at a beat edge, so its value a cycle ahead
  // still holds at the next edge.
  logic handoff_clk;

  dnr_group_gate u_handoff_gate (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .strobe_next (~reset & work_valid),
    .qualifier   (beat_last),
    .open        (1'b0),
    .gated_clk   (handoff_clk)
  );

  always_ff @(posedge handoff_clk) begin
    if (reset) begin
      fg_tag     <= 1'b0;
      fg_ref_x   <= '0;
      fg_ref_y   <= '0;
      fg_block_x <= '0;
      fg_block_y <= '0;
    end else begin
      fg_tag     <= work_tag;
      fg_ref_x   <= work_ref_x;
      fg_ref_y   <= work_ref_y;
      fg_block_x <= work_block_x;
      fg_block_y <= work_block_y;
    end
  end

  always_ff @(posedge handoff_clk) begin
    fg_guide <= work_guide;
    fg_color <= staging;
  end

endmodule
