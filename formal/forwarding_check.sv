// ===========================================================================
// forwarding_check.sv : bank contents against a shadow array
// ===========================================================================

module forwarding_check #(
  parameter bit INVARIANTS = 1'b1
) (
  input logic        clk,
  input logic        request_valid,
  input logic        request_update,
  input logic        request_drain,
  input logic [1:0]  request_word,
  input logic [63:0] request_contribution,
  input logic [63:0] collision_data
);

  // =========================================================================
  // Reset
  // =========================================================================

  // Reset is held for two cycles. The write flag is arbitrary before the
  // first edge, so the macro and the shadow are matched in the second.
  logic [1:0] reset_count;
  logic       reset;
  logic       started;

  initial reset_count = 2'd0;

  always_ff @(posedge clk) begin
    if (!started)
      reset_count <= reset_count + 2'd1;
  end

  assign started = reset_count == 2'd2;
  assign reset   = ~started;

  // =========================================================================
  // Bank and memory
  // =========================================================================

  logic         read_enable;
  logic [6:0]   read_address;
  logic [63:0]  read_data;
  logic         write_enable;
  logic [6:0]   write_address;
  logic [63:0]  write_data;
  logic         drain_valid;
  logic [63:0]  drain_word;
  logic         halved;
  logic         busy;
  logic [255:0] contents;

  dnr_aggregate_bank u_bank (
    .clk                  (clk),
    .gated_clk            (clk),
    .reset                (reset),
    .request_valid        (request_valid),
    .request_update       (request_update),
    .request_drain        (request_drain),
    .request_address      ({5'd0, request_word}),
    .request_contribution (request_contribution),
    .read_enable          (read_enable),
    .read_address         (read_address),
    .read_data            (read_data),
    .write_enable         (write_enable),
    .write_address        (write_address),
    .write_data           (write_data),
    .drain_valid          (drain_valid),
    .drain_word           (drain_word),
    .halved               (halved),
    .busy                 (busy)
  );

  forwarding_memory u_memory (
    .clk            (clk),
    .read_enable    (read_enable),
    .read_address   (read_address[1:0]),
    .read_data      (read_data),
    .write_enable   (write_enable),
    .write_address  (write_address[1:0]),
    .write_data     (write_data),
    .collision_data (collision_data),
    .contents       (contents)
  );

  // =========================================================================
  // Shadow array, one contribution at a time
  // =========================================================================

  // halving rule of the kamacite-dnr block specification, section 1.6
  function automatic logic [64:0] apply_update(
    input logic [63:0] old_word,
    input logic [63:0] contribution
  );
    logic [16:0] total [4];
    logic        overflow;
    logic [63:0] result;

    overflow = 1'b0;
    for (int f = 0; f < 4; f++) begin
      total[f] = {1'b0, old_word[16*f +: 16]} + {1'b0, contribution[16*f +: 16]};
      overflow = overflow | total[f][16];
    end
    for (int f = 0; f < 4; f++)
      result[16*f +: 16] = overflow ? total[f][16:1] : total[f][15:0];
    apply_update = {overflow, result};
  endfunction

  logic [63:0] shadow [4];
  logic [63:0] shadow_old;
  logic [64:0] shadow_update;
  logic [63:0] shadow_new;

  assign shadow_old    = shadow[request_word];
  assign shadow_update = apply_update(shadow_old, request_contribution);
  assign shadow_new    = request_update ? shadow_update[63:0] : 64'd0;

  always_ff @(posedge clk) begin
    if (started && request_valid)
      shadow[request_word] <= shadow_new;
  end

  // =========================================================================
  // Requests in flight, aligned with the bank stages
  // =========================================================================

  // Stages 1 to 3 are the bank's own, 4 is the write stage, and 5 and 6
  // hold the words written one and two edges ago.
  localparam int LAST = 6;

  logic        stage_valid        [1:LAST];
  logic        stage_update       [1:LAST];
  logic        stage_drain        [1:LAST];
  logic [1:0]  stage_word         [1:LAST];
  logic [63:0] stage_contribution [1:LAST];
  logic [63:0] stage_old          [1:LAST];
  logic [64:0] stage_update_word  [1:LAST];
  logic [63:0] stage_new          [1:LAST];
  logic        stage_halved       [1:LAST];

  always_ff @(posedge clk) begin
    stage_valid[1]        <= started & request_valid;
    stage_update[1]       <= request_update;
    stage_drain[1]        <= request_drain;
    stage_word[1]         <= request_word;
    stage_contribution[1] <= request_update ? request_contribution : 64'd0;
    stage_old[1]          <= shadow_old;
    for (int s = 2; s <= LAST; s++) begin
      stage_valid[s]        <= started & stage_valid[s-1];
      stage_update[s]       <= stage_update[s-1];
      stage_drain[s]        <= stage_drain[s-1];
      stage_word[s]         <= stage_word[s-1];
      stage_contribution[s] <= stage_contribution[s-1];
      stage_old[s]          <= stage_old[s-1];
    end
  end

  always_comb begin
    for (int s = 1; s <= LAST; s++) begin
      stage_update_word[s] = apply_update(stage_old[s], stage_contribution[s]);
      stage_new[s]         = stage_update[s] ? stage_update_word[s][63:0] : 64'd0;
      stage_halved[s]      = stage_update[s] & stage_update_word[s][64];
    end
  end

  // =========================================================================
  // Request rules
  // =========================================================================

  // The reduced range uses four words, an update and a drain are never
  // asked together, and a drain is never issued while a write to its word
  // is still ahead of its read.
  always_comb begin
    if (reset)
      assume (!request_valid);
    if (request_valid)
      assume (!(request_update && request_drain));
    if (request_valid && request_drain)
      for (int s = 1; s <= 3; s++)
        assume (!(stage_valid[s] && stage_word[s] == request_word));
  end

  // =========================================================================
  // Stored contents
  // =========================================================================

  // A word holds the value from before its oldest write still in flight,
  // or the shadow when none is.
  logic [63:0] committed [4];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      committed[w] = shadow[w];
      for (int s = 1; s <= 4; s++)
        if (stage_valid[s] && stage_word[s] == w[1:0])
          committed[w] = stage_old[s];
    end
  end

  // The macro output of a read in stage 2 is defined when no older write
  // to its word was in stages 2 to 4 at the read, so none is in 3 to 5 now.
  logic read_clean;

  always_comb begin
    read_clean = 1'b1;
    for (int s = 3; s <= 5; s++)
      if (stage_valid[s] && stage_word[s] == stage_word[2])
        read_clean = 1'b0;
  end

  // =========================================================================
  // Results
  // =========================================================================

  always_comb begin
    assert (reset_count <= 2'd2);

    if (started) begin
      for (int w = 0; w < 4; w++)
        assert (contents[64*w +: 64] == committed[w]);

      assert (read_enable == (stage_valid[1] && (stage_update[1] || stage_drain[1])));
      assert (write_enable == stage_valid[4]);
      assert (drain_valid == (stage_valid[3] && stage_drain[3]));
      assert (halved == (stage_valid[4] && stage_halved[4]));
      if (stage_valid[1])
        assert (read_address == {5'd0, stage_word[1]});
      if (stage_valid[4]) begin
        assert (write_address == {5'd0, stage_word[4]});
        assert (write_data == stage_new[4]);
      end
      if (drain_valid)
        assert (drain_word == stage_old[3]);
    end else if (reset_count == 2'd1) begin
      for (int w = 0; w < 4; w++)
        assume (contents[64*w +: 64] == shadow[w]);
    end
  end

  // =========================================================================
  // Invariants for the induction
  // =========================================================================

  // Each request's old word is the new word of the next older request to
  // the same word, and the shadow holds the newest.
  logic nearest [1:LAST][1:LAST];
  logic newest  [1:LAST];

  always_comb begin
    for (int s = 1; s <= LAST; s++) begin
      newest[s] = stage_valid[s];
      for (int t = 1; t <= LAST; t++) begin
        nearest[s][t] = (s < t) && stage_valid[s] && stage_valid[t] && stage_word[s] == stage_word[t];
        for (int m = s + 1; m < t; m++)
          if (stage_valid[m] && stage_word[m] == stage_word[t])
            nearest[s][t] = 1'b0;
        if (t < s && stage_valid[t] && stage_word[t] == stage_word[s])
          newest[s] = 1'b0;
      end
    end
  end

  // The bounded search leaves these out, which keeps each step cheap.
  if (INVARIANTS) begin : g_invariants
    always_comb begin
      if (started) begin

        // shadow bookkeeping
        for (int s = 1; s <= LAST; s++) begin
          for (int t = 1; t <= LAST; t++)
            if (nearest[s][t])
              assert (stage_old[s] == stage_new[t]);
          if (newest[s])
            assert (shadow[stage_word[s]] == stage_new[s]);
          if (stage_valid[s] && !stage_update[s])
            assert (stage_contribution[s] == 64'd0);
        end
        for (int s = 1; s <= 3; s++)
          for (int t = s + 1; t <= s + 3; t++)
            if (stage_valid[s] && stage_drain[s] && stage_valid[t])
              assert (stage_word[t] != stage_word[s]);

        // bank stages
        assert (u_bank.stage1_valid == stage_valid[1]);
        assert (u_bank.stage2_valid == stage_valid[2]);
        assert (u_bank.stage3_valid == stage_valid[3]);
        assert (u_bank.last_valid == stage_valid[5]);
        if (stage_valid[1]) begin
          assert (u_bank.stage1_update == stage_update[1]);
          assert (u_bank.stage1_drain == stage_drain[1]);
          assert (u_bank.stage1_contribution == stage_contribution[1]);
        end
        if (stage_valid[2]) begin
          assert (u_bank.stage2_update == stage_update[2]);
          assert (u_bank.stage2_drain == stage_drain[2]);
          assert (u_bank.stage2_address == {5'd0, stage_word[2]});
          assert (u_bank.stage2_contribution == stage_contribution[2]);
        end
        if (stage_valid[2] && (stage_update[2] || stage_drain[2]) && read_clean)
          assert (read_data == stage_old[2]);
        if (stage_valid[3]) begin
          assert (u_bank.stage3_drain == stage_drain[3]);
          assert (u_bank.stage3_address == {5'd0, stage_word[3]});
          assert (u_bank.stage3_contribution == stage_contribution[3]);
          assert (u_bank.operand == (stage_update[3] ? stage_old[3] : 64'd0));
        end
        if (stage_valid[5]) begin
          assert (u_bank.last_address == {5'd0, stage_word[5]});
          assert (u_bank.last_word == stage_new[5]);
        end
        if (stage_valid[6])
          assert (u_bank.older_word == stage_new[6]);

      end else if (reset_count == 2'd1) begin
        assert (!write_enable && !u_bank.stage1_valid && !u_bank.stage2_valid && !u_bank.stage3_valid);
        for (int s = 1; s <= LAST; s++)
          assert (!stage_valid[s]);
      end
    end
  end

endmodule
