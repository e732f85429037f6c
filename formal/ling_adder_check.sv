// ===========================================================================
// ling_adder_check.sv : Ling adder against a + b
// ===========================================================================

module ling_adder_check (
  input logic [15:0] a,
  input logic [15:0] b
);

  logic [15:0] sum;
  logic        carry;

  dnr_ling_adder u_adder (
    .a     (a),
    .b     (b),
    .sum   (sum),
    .carry (carry)
  );

  always_comb begin
    assert ({carry, sum} == {1'b0, a} + {1'b0, b});
  end

endmodule
