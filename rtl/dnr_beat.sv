// ===========================================================================
// dnr_beat.sv : beat sequencer
// ===========================================================================

module dnr_beat #(
  parameter int LANES = 8,
  parameter int UNITS = 5
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  agg_stall,
  output logic [4:0]            beat_cycle,
  output logic [UNITS-1:0][4:0] unit_cycle,
  output logic                  beat_last,
  output logic                  beat_hold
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
  logic [4:0] cycle_next;

  assign cycle_next = (reset | beat_last) ? 5'd0
                    : beat_hold           ? beat_cycle
                    :                       beat_cycle + 5'd1;

  always_ff @(posedge clk) begin
    beat_cycle <= cycle_next;
  end

  // Each unit decodes a copy of its own, placed near its loads, because a
  // single counter fanned out over the die cost about 340 ps of buffering
  // at 833 ps. Synthesis keeps equal registers apart.
  always_ff @(posedge clk) begin
    for (int unit = 0; unit < UNITS; unit++)
      unit_cycle[unit] <= cycle_next;
  end

endmodule
