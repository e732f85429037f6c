// ===========================================================================
// dnr_stack.sv : stack SRAM writes and reads
// ===========================================================================

module dnr_stack #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [4:0]   beat_cycle,
  input  logic         beat_last,
  input  logic         beat_hold,
  input  logic         fg_valid,
  input  logic [127:0] scaled_coefficient,
  output logic [255:0] stack_word
);

  localparam int BEAT = 192 / LANES;

  function automatic logic [4:0] wrap(input logic [5:0] cycle);
    return (cycle >= 6'(BEAT)) ? 5'(cycle - 6'(BEAT)) : cycle[4:0];
  endfunction

  // coefficient index of pair j, second coefficient at + 2
  function automatic int pair_k(input int pair);
    return 4 * (pair % 4) + pair / 4;
  endfunction

  // =========================================================================
  // Control and clock gate
  // =========================================================================

  logic second_beat;
  logic third_beat;
  logic beat_parity;
  logic unit_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      second_beat <= 1'b0;
      third_beat  <= 1'b0;
      beat_parity <= 1'b0;
    end else if (beat_last) begin
      second_beat <= fg_valid;
      third_beat  <= second_beat;
      beat_parity <= ~beat_parity;
    end
  end

  dnr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (reset | ((fg_valid | second_beat | third_beat) & ~beat_hold)),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // =========================================================================
  // Word assembly
  // =========================================================================

  // Pair j of a channel arrives at (beat_cycle + 2) mod 8 = j, and each
  // word h shifts its pairs along a chain of its own. The four words of a
  // channel are written in the next four cycles, h = 0 first, so chain h
  // is 7 + h pairs long: word h is taken h cycles after the channel ends,
  // while the next channel is already shifting in behind it.
  logic [31:0] chain_0 [7];
  logic [31:0] chain_1 [8];
  logic [31:0] chain_2 [9];
  logic [31:0] chain_3 [10];

  always_ff @(posedge unit_clk) begin
    chain_0[0] <= {scaled_coefficient[64 +: 16], scaled_coefficient[0 +: 16]};
    chain_1[0] <= {scaled_coefficient[80 +: 16], scaled_coefficient[16 +: 16]};
    chain_2[0] <= {scaled_coefficient[96 +: 16], scaled_coefficient[32 +: 16]};
    chain_3[0] <= {scaled_coefficient[112 +: 16], scaled_coefficient[48 +: 16]};

    for (int stage = 1; stage < 7; stage++)
      chain_0[stage] <= chain_0[stage - 1];
    for (int stage = 1; stage < 8; stage++)
      chain_1[stage] <= chain_1[stage - 1];
    for (int stage = 1; stage < 9; stage++)
      chain_2[stage] <= chain_2[stage - 1];
    for (int stage = 1; stage < 10; stage++)
      chain_3[stage] <= chain_3[stage - 1];
  end

  // words in coefficient order, pair j at stage 6 + h - j
  logic [255:0] word [4];

  for (genvar pair = 0; pair < 8; pair++) begin : g_word_pair
    localparam int K = pair_k(pair);

    if (pair == 7) begin : g_last
      assign word[0][16 * K +: 16]       = scaled_coefficient[0 +: 16];
      assign word[0][16 * (K + 2) +: 16] = scaled_coefficient[64 +: 16];
    end else begin : g_chained
      assign word[0][16 * K +: 16]       = chain_0[6 - pair][15:0];
      assign word[0][16 * (K + 2) +: 16] = chain_0[6 - pair][31:16];
    end

    assign word[1][16 * K +: 16]       = chain_1[7 - pair][15:0];
    assign word[1][16 * (K + 2) +: 16] = chain_1[7 - pair][31:16];
    assign word[2][16 * K +: 16]       = chain_2[8 - pair][15:0];
    assign word[2][16 * (K + 2) +: 16] = chain_2[8 - pair][31:16];
    assign word[3][16 * K +: 16]       = chain_3[9 - pair][15:0];
    assign word[3][16 * (K + 2) +: 16] = chain_3[9 - pair][31:16];
  end

  // =========================================================================
  // SRAM schedule
  // =========================================================================

  // Operation w = (beat_cycle + 18) mod 24 takes channel w / 8 and
  // h = w mod 4, a write for w mod 8 below 4 and a read otherwise.
  // Operations 0 to 17 serve the stack that left the bus one beat ago, and
  // operations 18 to 23 (beat cycles 0 to 5) the stack before it. Every
  // macro input is registered, so the next cycle's operation is decoded.
  logic [4:0]   next_cycle;
  logic [4:0]   next_operation;
  logic         next_parity;
  logic         next_older_stack;
  logic         next_stack_slot;
  logic [1:0]   next_channel;
  logic [1:0]   next_h;
  logic         sram_enable;
  logic         sram_write;
  logic [5:0]   sram_address;
  logic [255:0] sram_write_data;

  assign next_cycle       = (beat_cycle == 5'(BEAT - 1)) ? 5'd0 : beat_cycle + 5'd1;
  assign next_operation   = wrap(6'(next_cycle) + 6'd18);
  assign next_parity      = (beat_cycle == 5'(BEAT - 1)) ? ~beat_parity : beat_parity;
  assign next_older_stack = (next_cycle < 5'd6);
  assign next_stack_slot  = next_older_stack ? next_parity : ~next_parity;
  assign next_channel     = next_operation[4:3];
  assign next_h           = next_operation[1:0];

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
    end else begin
      sram_enable <= 1'b1;
      sram_write  <= ~next_operation[2];
    end
  end

  // two slots of 12 words, stacks alternating
  always_ff @(posedge unit_clk) begin
    sram_address <= 6'(12 * next_stack_slot) + {2'd0, next_channel, 2'd0} + {4'd0, next_h};
  end

  // loaded in every cycle, since a read ignores it
  always_ff @(posedge unit_clk) begin
    sram_write_data <= word[next_h];
  end

  // =========================================================================
  // Stack SRAM
  // =========================================================================

  logic [255:0] sram_read_data;

  dnr_sram_sp #(
    .WORDS (64),
    .BITS  (256)
  ) u_sram (
    .clk        (unit_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  always_ff @(posedge unit_clk) begin
    stack_word <= sram_read_data;
  end

endmodule
