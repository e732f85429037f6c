// ===========================================================================
// dnr_leading_one.sv : leading-one position and 9-bit mantissa
// ===========================================================================

module dnr_leading_one #(
  parameter int WIDTH = 31
) (
  input  logic [WIDTH-1:0] value,
  output logic [4:0]       position,
  output logic [7:0]       index,
  output logic             zero
);

  logic [31:0] stage0;
  logic [23:0] stage1;
  logic [15:0] stage2;
  logic [11:0] stage3;
  logic [9:0]  stage4;
  logic [8:0]  mantissa;
  logic [4:0]  leading_zeros;

  assign stage0 = 32'(value);

  // normalize in halving steps, keeping only the bits still needed
  assign leading_zeros[4] = (stage0[31:16] == '0);
  assign stage1           = leading_zeros[4] ? {stage0[15:0], 8'd0} : stage0[31:8];
  assign leading_zeros[3] = (stage1[23:16] == '0);
  assign stage2           = leading_zeros[3] ? stage1[15:0]         : stage1[23:8];
  assign leading_zeros[2] = (stage2[15:12] == '0);
  assign stage3           = leading_zeros[2] ? stage2[11:0]         : stage2[15:4];
  assign leading_zeros[1] = (stage3[11:10] == '0);
  assign stage4           = leading_zeros[1] ? stage3[9:0]          : stage3[11:2];
  assign leading_zeros[0] = ~stage4[9];
  assign mantissa         = leading_zeros[0] ? stage4[8:0]          : stage4[9:1];

  // results
  assign position = 5'd31 - leading_zeros;
  assign index    = mantissa[7:0];
  assign zero     = ~mantissa[8];

endmodule
