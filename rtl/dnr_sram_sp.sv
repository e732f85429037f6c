// ===========================================================================
// dnr_sram_sp.sv : single-port SRAM macro wrapper
// ===========================================================================

module dnr_sram_sp #(
  parameter int WORDS = 128,
  parameter int BITS  = 64,
  localparam int ADDRESS_BITS = $clog2(WORDS)
) (
  input  logic                    clk,
  input  logic                    enable,
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [BITS-1:0]         write_data,
  output logic [BITS-1:0]         read_data
);

  generate
    if (WORDS == 128 && BITS == 64) begin : g_128x64
      fakeram7_128x64 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
      );
    end else if (WORDS == 64 && BITS == 256) begin : g_64x256
      fakeram7_64x256 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
      );
    end
  endgenerate

endmodule
