// ===========================================================================
// forwarding_memory.sv : four-word register-file model for the proof
// ===========================================================================

module forwarding_memory (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [1:0]   read_address,
  output logic [63:0]  read_data,
  input  logic         write_enable,
  input  logic [1:0]   write_address,
  input  logic [63:0]  write_data,
  input  logic [63:0]  collision_data,
  output logic [255:0] contents
);

  logic [63:0] words [4];

  always_ff @(posedge clk) begin
    if (write_enable)
      words[write_address] <= write_data;
  end

  // A read of the word written at the same edge returns any value.
  always_ff @(posedge clk) begin
    if (read_enable) begin
      if (write_enable && write_address == read_address)
        read_data <= collision_data;
      else
        read_data <= words[read_address];
    end
  end

  assign contents = {words[3], words[2], words[1], words[0]};

endmodule
