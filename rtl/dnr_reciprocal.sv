// ===========================================================================
// dnr_reciprocal.sv : 256-entry reciprocal table
// ===========================================================================

module dnr_reciprocal (
  input  logic [7:0] index,
  output logic [9:0] value
);

  logic [9:0] table_entry [256];

  // 2^17 / (256 + i), rounded half up
  for (genvar i = 0; i < 256; i++) begin : g_entry
    assign table_entry[i] = 10'(((1 << 18) + 256 + i) / (512 + 2 * i));
  end

  assign value = table_entry[index];

endmodule
