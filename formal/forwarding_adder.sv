// ===========================================================================
// forwarding_adder.sv : word-level loop adder for the forwarding proof
// ===========================================================================

// The Ling adder is proved equal to a + b on its own (ling_adder.sby).
// This form stands in for it here, so the solver matches the sums of the
// bank and the shadow word for word.
module dnr_ling_adder (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [15:0] sum,
  output logic        carry
);

  assign {carry, sum} = {1'b0, a} + {1'b0, b};

endmodule
