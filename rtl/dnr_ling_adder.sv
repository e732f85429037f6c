// ===========================================================================
// dnr_ling_adder.sv : 16-bit parallel-prefix Ling adder
// ===========================================================================

module dnr_ling_adder (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] sum,
  output logic        carry
);

  // The tree follows the paper on an efficient shift-add multiplier with a
  // parallel prefix Ling adder, Section 4. It builds the Ling pseudo carry
  // from bit pairs, so bits two apart share a chain and three prefix levels
  // cover 16 bits. The real carry is the pseudo carry ANDed with the
  // propagate bit, and each sum bit is then a single XOR.

  logic [15:0] bit_generate;
  logic [15:0] bit_propagate;
  logic [15:0] half_sum;

  // The prefix nodes are kept, because synthesis otherwise rebuilds the
  // tree as a chain of full adders that misses the loop's period.
  (* keep *) logic [15:0] pair_generate;
  (* keep *) logic [15:0] span4_generate;
  (* keep *) logic [15:0] span8_generate;
  (* keep *) logic [15:0] pseudo_carry;

  logic [15:2] pair_propagate;
  logic [15:4] span4_propagate;
  logic [15:8] span8_propagate;
  logic [16:1] real_carry;

  // bit generate, propagate and half sum
  assign bit_generate  = a & b;
  assign bit_propagate = a | b;
  assign half_sum      = a ^ b;

  // pair nodes
  assign pair_generate[0] = bit_generate[0];

  for (genvar i = 1; i < 16; i++) begin : g_pair_generate
    assign pair_generate[i] = bit_generate[i] | bit_generate[i-1];
  end

  for (genvar i = 2; i < 16; i++) begin : g_pair_propagate
    assign pair_propagate[i] = bit_propagate[i-1] & bit_propagate[i-2];
  end

  // prefix level 1, chains two bits apart
  for (genvar i = 0; i < 16; i++) begin : g_span4
    if (i < 2) begin : g_pass
      assign span4_generate[i] = pair_generate[i];
    end else begin : g_node
      assign span4_generate[i] = pair_generate[i] | (pair_propagate[i] & pair_generate[i-2]);
    end
  end

  for (genvar i = 4; i < 16; i++) begin : g_span4_propagate
    assign span4_propagate[i] = pair_propagate[i] & pair_propagate[i-2];
  end

  // prefix level 2
  for (genvar i = 0; i < 16; i++) begin : g_span8
    if (i < 4) begin : g_pass
      assign span8_generate[i] = span4_generate[i];
    end else begin : g_node
      assign span8_generate[i] = span4_generate[i] | (span4_propagate[i] & span4_generate[i-4]);
    end
  end

  for (genvar i = 8; i < 16; i++) begin : g_span8_propagate
    assign span8_propagate[i] = span4_propagate[i] & span4_propagate[i-4];
  end

  // prefix level 3, generate only
  for (genvar i = 0; i < 16; i++) begin : g_pseudo
    if (i < 8) begin : g_pass
      assign pseudo_carry[i] = span8_generate[i];
    end else begin : g_node
      assign pseudo_carry[i] = span8_generate[i] | (span8_propagate[i] & span8_generate[i-8]);
    end
  end

  // real carries and sum
  for (genvar i = 0; i < 16; i++) begin : g_carry
    assign real_carry[i+1] = bit_propagate[i] & pseudo_carry[i];
  end

  assign sum   = half_sum ^ {real_carry[15:1], 1'b0};
  assign carry = real_carry[16];

endmodule
