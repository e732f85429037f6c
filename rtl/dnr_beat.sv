// ===========================================================================
// dnr_beat.sv : beat sequencer
// ===========================================================================

module dnr_beat #(
  parameter int LANES = 8
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       agg_stall,
  output logic [4:0] beat_cycle,
  output logic       beat_last,
  output logic       beat_hold
);

  localparam int          BEAT       = 192 / LANES;
  localparam logic [4:0]  LAST_CYCLE = 5'(BEAT - 1);

  logic at_last_cycle;

  assign at_last_cycle = (beat_cycle == LAST_CYCLE);

  // Both outputs follow agg_stall in the same cycle, because a stall holds
  // the beat edge of the cycle in which it is seen.
  assign beat_last = at_last_cycle & ~agg_stall;
  assign beat_hold = at_last_cycle & agg_stall;

  // cycle counter
  always_ff @(posedge clk) begin
    if (reset)
      beat_cycle <= '0;
    else if (beat_last)
      beat_cycle <= '0;
    else if (!beat_hold)
      beat_cycle <= beat_cycle + 5'd1;
  end

endmodule
