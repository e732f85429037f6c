// ===========================================================================
// kamacite_dnr_protocol.sv : port protocol assertions
// ===========================================================================

`timescale 1ns/1ps

module kamacite_dnr_protocol (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        in_valid,
  input  logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        out_valid,
  input  logic        out_ready,
  input  logic [31:0] out_data,
  input  logic        ring_out,
  output int          failures
);

  // =========================================================================
  // Reset tracking
  // =========================================================================

  // A reset takes effect through a two-flop synchronizer and the port
  // register, so the checks allow four clock edges before the ports must
  // be quiet. Known values are required once a first reset has acted.
  localparam int RESET_EDGES = 4;

  int core_low_edges = 0;
  int ring_low_edges = 0;
  bit core_checks_on = 1'b0;
  bit ring_checks_on = 1'b0;

  initial failures = 0;

  always @(posedge clk) begin
    core_low_edges <= (rst_n === 1'b1) ? 0 : core_low_edges + 1;
    if (core_low_edges >= RESET_EDGES)
      core_checks_on <= 1'b1;
  end

  always @(posedge cfg_clk) begin
    ring_low_edges <= (cfg_rst_n === 1'b1) ? 0 : ring_low_edges + 1;
    if (ring_low_edges >= RESET_EDGES)
      ring_checks_on <= 1'b1;
  end

  task automatic protocol_error(input string message);
    failures++;
    $display("ERROR %0.3f ns: protocol: %s", $realtime, message);
  endtask

  // =========================================================================
  // Output stream
  // =========================================================================

  output_held : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !core_checks_on)
    out_valid && !out_ready |=> out_valid && $stable(out_data))
  else protocol_error("out_valid fell or out_data changed before out_ready");

  output_data_known : assert property (
    @(posedge clk) disable iff (!core_checks_on)
    out_valid |-> !$isunknown(out_data))
  else protocol_error("out_data unknown while out_valid");

  // =========================================================================
  // Control outputs
  // =========================================================================

  controls_known : assert property (
    @(posedge clk) disable iff (!core_checks_on)
    !$isunknown({in_ready, out_valid}))
  else protocol_error("in_ready or out_valid unknown after reset");

  ring_out_known : assert property (
    @(posedge cfg_clk) disable iff (!ring_checks_on)
    !$isunknown(ring_out))
  else protocol_error("ring_out unknown after reset");

  // =========================================================================
  // Core reset
  // =========================================================================

  quiet_in_reset : assert property (
    @(posedge clk)
    rst_n !== 1'b1 && core_low_edges >= RESET_EDGES |-> !in_ready && !out_valid)
  else protocol_error("in_ready or out_valid high while rst_n is held low");

  quiet_after_reset : assert property (
    @(posedge clk)
    rst_n === 1'b1 && core_low_edges > RESET_EDGES |-> !in_ready && !out_valid)
  else protocol_error("in_ready or out_valid high in the first cycle after rst_n rose");

  // =========================================================================
  // Configuration after a core reset
  // =========================================================================

  // The ring learns that a core reset has ended, and that its own reset has
  // ended, through two-flop synchronizers. No configuration transfer can
  // therefore complete before two cfg_clk edges with both resets released,
  // and in_ready must stay low until then.
  localparam int ANSWER_EDGES = 2;

  int ring_answer_edges = 0;
  bit config_awaited    = 1'b0;

  always @(posedge cfg_clk) begin
    if (rst_n !== 1'b1 || cfg_rst_n !== 1'b1)
      ring_answer_edges <= 0;
    else if (ring_answer_edges < ANSWER_EDGES)
      ring_answer_edges <= ring_answer_edges + 1;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      config_awaited <= 1'b1;
    else if (ring_answer_edges >= ANSWER_EDGES)
      config_awaited <= 1'b0;
  end

  ready_after_transfer : assert property (
    @(posedge clk) disable iff (!core_checks_on)
    config_awaited && rst_n === 1'b1 |-> !in_ready)
  else protocol_error("in_ready high after a core reset before the ring could send a configuration");

  // =========================================================================
  // Input stream, as driven by the bench
  // =========================================================================

  input_held : assert property (
    @(posedge clk) disable iff (!core_checks_on)
    in_valid && !in_ready |=> in_valid && $stable(in_data))
  else protocol_error("bench source dropped a pixel before in_ready");

endmodule
