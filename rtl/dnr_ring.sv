// ===========================================================================
// dnr_ring.sv : configuration ring and clock crossings
// ===========================================================================

module dnr_ring (
  // ring side
  input  logic        cfg_clk,
  input  logic        reset_ring,
  input  logic        scan_en,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,
  output logic        ring_out,

  // core side
  input  logic        clk,
  input  logic        reset,
  output logic [9:0]  config_half_height,
  output logic [15:0] config_sigma2,
  output logic        config_output_range,
  output logic        config_valid,
  output logic        status_clear,
  input  logic        frame_error,
  input  logic        sum_halved
);

  // ========================================================================
  // Declarations
  // ========================================================================

  // reset values
  localparam logic [9:0]  HALF_HEIGHT_RESET = 10'd540;
  localparam logic [15:0] SIGMA2_RESET      = 16'd1600;
  localparam logic [9:0]  HALF_HEIGHT_MIN   = 10'd4;
  localparam logic [31:0] SEGMENT_RESET     = {6'd0, SIGMA2_RESET, HALF_HEIGHT_RESET};

  // ring side
  logic        segment_clk;
  logic        update_clk;
  logic        transfer_clk;
  logic [31:0] segment;
  logic [9:0]  half_height;
  logic [15:0] sigma2;
  logic        clear_status;
  logic        output_range;
  logic [9:0]  half_height_clamped;
  logic [31:0] capture_value;
  logic        request;
  logic        pending;
  logic        transfer_start;
  logic [27:0] transfer_data;
  logic        acknowledge_ring;
  logic        needed_ring;
  logic        core_reset_ring;
  logic        core_ready_ring;
  logic        frame_error_ring;
  logic        sum_halved_ring;

  // core side
  logic        request_core;
  logic        ring_reset_core;
  logic        acknowledge;
  logic        apply;
  logic        apply_clk;
  logic        configuration_needed;

  // ========================================================================
  // Ring side
  // ========================================================================

  // The controls act at the edge that samples them, as the ring's daisy
  // chain needs. The segment flops are therefore the ring's port registers.
  dnr_clock_gate u_segment_gate (
    .clk         (cfg_clk),
    .enable      (ring_shift | ring_capture | ring_update | reset_ring),
    .test_enable (scan_en),
    .gated_clk   (segment_clk)
  );

  // Status into the ring. The sticky bits must come straight from their
  // units' registers, so that each synchronizer samples one flop.
  dnr_sync #(.WIDTH(3)) u_status_sync (
    .clk (cfg_clk),
    .d   ({config_valid, sum_halved, frame_error}),
    .q   ({core_ready_ring, sum_halved_ring, frame_error_ring})
  );

  // segment
  assign capture_value = {1'b0,
                          output_range,
                          core_ready_ring,
                          sum_halved_ring,
                          frame_error_ring,
                          1'b0,
                          sigma2,
                          half_height};

  always_ff @(posedge segment_clk) begin
    if (reset_ring)
      segment <= SEGMENT_RESET;
    else if (ring_capture)
      segment <= capture_value;
    else if (ring_shift)
      segment <= {ring_in, segment[31:1]};
  end

  assign ring_out = segment[0];

  // configuration registers
  assign half_height_clamped = (segment[9:0] < HALF_HEIGHT_MIN) ? HALF_HEIGHT_MIN : segment[9:0];

  // ring_update acts at the edge that samples it, so it enables the gate
  // directly, as for the segment, and no strobe can be formed a cycle early.
  dnr_clock_gate u_update_gate (
    .clk         (cfg_clk),
    .enable      (ring_update | reset_ring),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    if (reset_ring) begin
      half_height  <= HALF_HEIGHT_RESET;
      sigma2       <= SIGMA2_RESET;
      clear_status <= 1'b0;
      output_range <= 1'b0;
    end else begin
      half_height  <= half_height_clamped;
      sigma2       <= segment[25:10];
      clear_status <= segment[26];
      output_range <= segment[30];
    end
  end

  // ========================================================================
  // Transfer, ring side
  // ========================================================================

  dnr_sync u_acknowledge_sync (
    .clk (cfg_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  dnr_sync u_needed_sync (
    .clk (cfg_clk),
    .d   (configuration_needed),
    .q   (needed_ring)
  );

  dnr_sync u_core_reset_sync (
    .clk (cfg_clk),
    .d   (reset),
    .q   (core_reset_ring)
  );

  // four-phase request
  assign transfer_start = ~request & ~acknowledge_ring & (pending | needed_ring) &
                          ~reset_ring & ~core_reset_ring;

  always_ff @(posedge cfg_clk) begin
    if (reset_ring || core_reset_ring)
      request <= 1'b0;
    else if (transfer_start)
      request <= 1'b1;
    else if (acknowledge_ring)
      request <= 1'b0;
  end

  // An update in the start cycle stays pending, because the start has
  // taken the registers as they were before it.
  always_ff @(posedge cfg_clk) begin
    if (reset_ring)
      pending <= 1'b0;
    else if (ring_update)
      pending <= 1'b1;
    else if (transfer_start)
      pending <= 1'b0;
  end

  // Held from request to acknowledge. It has no reset, and its gate stays
  // shut through either reset, because a ring reset must not change data
  // that the core side may be sampling.
  dnr_clock_gate u_transfer_gate (
    .clk         (cfg_clk),
    .enable      (transfer_start),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_data <= {output_range, clear_status, sigma2, half_height};
  end

  // ========================================================================
  // Transfer, core side
  // ========================================================================

  dnr_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  dnr_sync u_ring_reset_sync (
    .clk (clk),
    .d   (reset_ring),
    .q   (ring_reset_core)
  );

  assign apply = request_core & ~acknowledge & ~reset & ~ring_reset_core;

  // Either reset sets the acknowledge instead of clearing it. A request in
  // flight is then drained without being applied, and the next one is taken
  // only after the request has been seen low.
  always_ff @(posedge clk) begin
    if (reset || ring_reset_core)
      acknowledge <= 1'b1;
    else if (apply)
      acknowledge <= 1'b1;
    else if (!request_core)
      acknowledge <= 1'b0;
  end

  // Applied configuration, sampled only on the synchronized request. The
  // gate takes apply directly, because an early strobe would only repeat
  // the acknowledge register.
  dnr_clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (reset | apply),
    .test_enable (scan_en),
    .gated_clk   (apply_clk)
  );

  always_ff @(posedge apply_clk) begin
    if (reset) begin
      config_half_height  <= HALF_HEIGHT_RESET;
      config_sigma2       <= SIGMA2_RESET;
      config_output_range <= 1'b0;
    end else begin
      config_half_height  <= transfer_data[9:0];
      config_sigma2       <= transfer_data[25:10];
      config_output_range <= transfer_data[27];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      config_valid         <= 1'b0;
      configuration_needed <= 1'b1;
      status_clear         <= 1'b0;
    end else begin
      if (apply) begin
        config_valid         <= 1'b1;
        configuration_needed <= 1'b0;
      end
      status_clear <= apply & transfer_data[26];
    end
  end

endmodule
