// ===========================================================================
// fakeram7_128x64.v : behavioural model of the 128x64 single-port SRAM
// ===========================================================================

module fakeram7_128x64 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [6:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:127];

  // write, or read with the data one edge later; the output holds otherwise
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
