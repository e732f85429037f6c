// ===========================================================================
// dnr_aggregate_bank.sv : read-modify-write pipeline of one sum bank
// ===========================================================================

module dnr_aggregate_bank (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        reset,

  input  logic        request_valid,
  input  logic        request_update,
  input  logic        request_drain,
  input  logic [6:0]  request_address,
  input  logic [63:0] request_contribution,

  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data,
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,

  output logic        drain_valid,
  output logic [63:0] drain_word,
  output logic        halved,
  output logic        busy
);

  // =========================================================================
  // Stage 1, read address
  // =========================================================================

  logic        stage1_valid;
  logic        stage1_update;
  logic        stage1_drain;
  logic [6:0]  stage1_address;
  logic [63:0] stage1_contribution;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      read_enable  <= 1'b0;
    end else begin
      stage1_valid <= request_valid;
      read_enable  <= request_valid & (request_update | request_drain);
    end
  end

  // A clear or drain carries a zero contribution, so its sum is zero.
  always_ff @(posedge gated_clk) begin
    stage1_update       <= request_update;
    stage1_drain        <= request_drain & ~request_update;
    stage1_address      <= request_address;
    stage1_contribution <= request_update ? request_contribution : 64'd0;
  end

  assign read_address = stage1_address;

  // =========================================================================
  // Stage 2, macro read and bypass compare
  // =========================================================================

  logic        stage2_valid;
  logic        stage2_update;
  logic        stage2_drain;
  logic [6:0]  stage2_address;
  logic [63:0] stage2_contribution;

  logic        stage3_valid;
  logic        stage3_drain;
  logic [6:0]  stage3_address;
  logic [63:0] stage3_contribution;
  logic [63:0] stage3_read_word;

  logic        last_valid;
  logic [6:0]  last_address;
  logic [63:0] last_word;
  logic [63:0] older_word;

  always_ff @(posedge clk) begin
    if (reset)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;
  end

  always_ff @(posedge gated_clk) begin
    stage2_update       <= stage1_update;
    stage2_drain        <= stage1_drain;
    stage2_address      <= stage1_address;
    stage2_contribution <= stage1_contribution;
  end

  // Compare against the words that the forwarding registers will hold
  // when this request reaches the add stage: the add stage result goes to
  // the write register, the write register to the last word, and the last
  // word to the older word.
  logic match_write;
  logic match_last;
  logic match_older;

  assign match_write = stage3_valid & (stage2_address == stage3_address);
  assign match_last  = write_enable & (stage2_address == write_address);
  assign match_older = last_valid   & (stage2_address == last_address);

  // Each 16-bit field has its own copy of the selects, so no register in
  // the loop drives more than 16 mux inputs.
  logic [3:0] select_read;
  logic [3:0] select_write;
  logic [3:0] select_last;
  logic [3:0] select_older;

  // newest match first
  always_ff @(posedge gated_clk) begin
    select_write <= {4{stage2_update &  match_write}};
    select_last  <= {4{stage2_update & ~match_write &  match_last}};
    select_older <= {4{stage2_update & ~match_write & ~match_last &  match_older}};
    select_read  <= {4{stage2_update & ~match_write & ~match_last & ~match_older}};
  end

  // =========================================================================
  // Stage 3, add with halving
  // =========================================================================

  always_ff @(posedge clk) begin
    if (reset)
      stage3_valid <= 1'b0;
    else
      stage3_valid <= stage2_valid;
  end

  always_ff @(posedge gated_clk) begin
    stage3_drain        <= stage2_drain;
    stage3_address      <= stage2_address;
    stage3_contribution <= stage2_contribution;
    stage3_read_word    <= read_data;
  end

  // One-hot bypass select. A clear or drain selects nothing, so its
  // operand is zero.
  logic [63:0] operand;
  logic [15:0] field_sum   [4];
  logic [3:0]  field_carry;

  for (genvar f = 0; f < 4; f++) begin : g_field
    assign operand[16*f +: 16] = ({16{select_read[f]}}  & stage3_read_word[16*f +: 16])
                               | ({16{select_write[f]}} & write_data[16*f +: 16])
                               | ({16{select_last[f]}}  & last_word[16*f +: 16])
                               | ({16{select_older[f]}} & older_word[16*f +: 16]);

    dnr_ling_adder u_adder (
      .a     (operand[16*f +: 16]),
      .b     (stage3_contribution[16*f +: 16]),
      .sum   (field_sum[f]),
      .carry (field_carry[f])
    );
  end

  // Any field overflow halves all four. Each field forms the decision
  // itself, and the copies are kept so that synthesis does not join them
  // into one late net of 64 loads.
  (* keep *) logic [3:0] halve;

  logic [63:0] result;

  for (genvar f = 0; f < 4; f++) begin : g_result
    assign halve[f]           = |field_carry;
    assign result[16*f +: 16] = halve[f] ? {field_carry[f], field_sum[f][15:1]} : field_sum[f];
  end

  // =========================================================================
  // Write stage and written words
  // =========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      write_enable <= 1'b0;
      last_valid   <= 1'b0;
      halved       <= 1'b0;
    end else begin
      write_enable <= stage3_valid;
      last_valid   <= write_enable;
      halved       <= stage3_valid & halve[0];
    end
  end

  always_ff @(posedge gated_clk) begin
    write_address <= stage3_address;
    write_data    <= result;
    last_address  <= write_address;
    last_word     <= write_data;
    older_word    <= last_word;
  end

  // =========================================================================
  // Outputs
  // =========================================================================

  assign drain_valid = stage3_valid & stage3_drain;
  assign drain_word  = stage3_read_word;

  assign busy = stage1_valid | stage2_valid | stage3_valid | write_enable | last_valid;

endmodule
