// ===========================================================================
// dnr_group_gate.sv : register-group clock gate with early strobe
// ===========================================================================

module dnr_group_gate (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic strobe_next,
  input  logic qualifier,
  input  logic open,
  output logic gated_clk
);

  logic strobe;

  // The strobe is registered here, next to the gate, so the gate's enable
  // starts at a flop and meets setup at the gate's own early clock.
  always_ff @(posedge clk) begin
    if (reset)
      strobe <= 1'b0;
    else
      strobe <= strobe_next;
  end

  // A beat-edge group passes beat_last as its qualifier, so an aggregation
  // stall found in the strobe's cycle still holds the group.
  dnr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      ((strobe & qualifier) | reset | open),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
