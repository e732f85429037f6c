// ===========================================================================
// xcheck_tb.sv : four-state power-up and reset check
// ===========================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // =========================================================================
  // Clocks, reset length and run limits
  // =========================================================================

  localparam realtime CLK_PERIOD     = 1.0;
  localparam realtime CFG_PERIOD     = 10.0;
  localparam realtime RESET_LENGTH   = (4 * CFG_PERIOD > 8 * CLK_PERIOD) ? 4 * CFG_PERIOD
                                                                         : 8 * CLK_PERIOD;

  localparam int      STRIPE_WIDTH   = 40;
  localparam int      OUTPUT_WIDTH   = 32;
  localparam int      HALF_HEIGHT    = 4;
  localparam int      SIGMA2         = 1600;
  localparam int      RING_WAIT      = 4;
  localparam int      SETTLE_CYCLES  = 20;
  localparam int      POLL_LIMIT     = 20;
  localparam int      STRIPE_LIMIT   = 20000;
  localparam int      QUIET_CYCLES   = 200;
  localparam int      REPORT_LIMIT   = 10;
  localparam int      SHIFT_CYCLES   = 4000;

  localparam int      CORE_READY_BIT = 29;
  localparam int      OUT_LAST_BIT   = 31;

  localparam int      PIXELS         = STRIPE_WIDTH * 2 * HALF_HEIGHT;
  localparam int      OUTPUTS        = OUTPUT_WIDTH * 2 * HALF_HEIGHT;

  // =========================================================================
  // Ports and design under test
  // =========================================================================

  // Both clocks start high, so every clock gate stays closed until the
  // first falling edge opens its latch. out_ready stays low until the
  // stripe starts, so that no register can rely on it to leave an
  // unknown state.
  logic        clk          = 1'b1;
  logic        cfg_clk      = 1'b1;
  logic        rst_n        = 1'b0;
  logic        cfg_rst_n    = 1'b0;
  logic        in_valid     = 1'b0;
  logic        in_ready;
  logic [63:0] in_data      = '0;
  logic        out_valid;
  logic        out_ready    = 1'b0;
  logic [31:0] out_data;
  logic        ring_in      = 1'b0;
  logic        ring_shift   = 1'b0;
  logic        ring_capture = 1'b0;
  logic        ring_update  = 1'b0;
  logic        ring_out;
  logic        scan_en      = 1'b0;
  logic [8:0]  scan_in      = '0;
  logic [8:0]  scan_out;

  kamacite_dnr dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_rst_n),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_out     (ring_out),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  // cfg_clk rises at 7.5, 17.5, 27.5 and 37.5 ns, so exactly four of its
  // rising edges fall inside the reset, none of them on its end.
  initial begin
    #(CLK_PERIOD / 4);
    forever begin
      clk = 1'b0;
      #(CLK_PERIOD / 2);
      clk = 1'b1;
      #(CLK_PERIOD / 2);
    end
  end

  initial begin
    #(CFG_PERIOD / 4);
    forever begin
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2);
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2);
    end
  end

  logic    checking     = 1'b0;
  realtime release_time;

  initial begin
    #(RESET_LENGTH);
    rst_n        = 1'b1;
    cfg_rst_n    = 1'b1;
    release_time = $realtime;
    checking     = 1'b1;
  end

  // =========================================================================
  // Unknown control outputs
  // =========================================================================

  int unsigned samples    = 0;
  int unsigned failures   = 0;
  realtime     ready_time = 0.0;

  task automatic report_unknown(input string name, input string value);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("XCHECK unknown %s = %s at %0.3f ns, %0.3f ns after reset release",
               name, value, $realtime, $realtime - release_time);
  endtask

  // Outputs are registered, so the middle of each clk cycle sees them settled.
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if (in_ready === 1'b1 && ready_time == 0.0)
        ready_time = $realtime;
      if ($isunknown(in_ready))
        report_unknown("in_ready", $sformatf("%b", in_ready));
      if ($isunknown(out_valid))
        report_unknown("out_valid", $sformatf("%b", out_valid));
      if ($isunknown(ring_out))
        report_unknown("ring_out", $sformatf("%b", ring_out));
      if (out_valid === 1'b1 && $isunknown(out_data))
        report_unknown("out_data", $sformatf("%b", out_data));
    end
  end

  // =========================================================================
  // Ring master
  // =========================================================================

  // Controls change on the falling edge of cfg_clk and act on the next
  // rising edge. ring_out is read before the controls change.
  task automatic ring_step(input bit shift, input bit capture, input bit update, input bit data_in,
                           output logic data_out);
    @(negedge cfg_clk);
    data_out     = ring_out;
    ring_shift   = shift;
    ring_capture = capture;
    ring_update  = update;
    ring_in      = data_in;
  endtask

  task automatic ring_idle(input int cycles);
    logic discard;

    repeat (cycles)
      ring_step(1'b0, 1'b0, 1'b0, 1'b0, discard);
  endtask

  task automatic ring_write(input logic [31:0] value);
    logic discard;

    for (int position = 0; position < 32; position++)
      ring_step(1'b1, 1'b0, 1'b0, value[position], discard);
    ring_step(1'b0, 1'b0, 1'b1, 1'b0, discard);
    ring_idle(1);
  endtask

  task automatic ring_read(output logic [31:0] value);
    logic discard;

    ring_step(1'b0, 1'b1, 1'b0, 1'b0, discard);
    for (int position = 0; position < 32; position++)
      ring_step(1'b1, 1'b0, 1'b0, 1'b0, value[position]);
    ring_idle(1);
  endtask

  // =========================================================================
  // Pixel source and sink
  // =========================================================================

  int unsigned accepted  = 0;
  int unsigned received  = 0;
  logic        last_seen = 1'b0;

  always @(posedge clk) begin
    if (checking && in_valid === 1'b1 && in_ready === 1'b1)
      accepted++;
    if (checking && out_valid === 1'b1 && out_ready === 1'b1) begin
      received++;
      if (received == OUTPUTS)
        last_seen = out_data[OUT_LAST_BIT];
    end
  end

  task automatic send_stripe();
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      @(negedge clk);
      in_valid       = 1'b1;
      in_data        = '0;
      in_data[9:0]   = 10'($urandom_range(1023));
      in_data[19:10] = 10'($urandom_range(1023));
      in_data[29:20] = 10'($urandom_range(1023));
      in_data[39:30] = 10'($urandom_range(1023));
      in_data[40]    = (pixel == 0);
      do
        @(posedge clk);
      while (in_ready !== 1'b1);
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_data  = '0;
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  task automatic fail_run(input string message);
    $display("XCHECK FAIL: %s", message);
    $error("XCHECK FAIL: %s", message);
    $finish;
  endtask

  task automatic stripe_after_reset(input string phase);
    logic [31:0] captured;
    logic        core_ready;
    int          polls;
    int          cycles;

    accepted   = 0;
    received   = 0;
    last_seen  = 1'b0;
    ready_time = 0.0;

    // configuration for a stripe of eight rows
    ring_idle(RING_WAIT);
    ring_write({6'd0, 16'(SIGMA2), 10'(HALF_HEIGHT)});
    ring_idle(SETTLE_CYCLES);

    core_ready = 1'b0;
    for (polls = 0; polls < POLL_LIMIT && !core_ready; polls++) begin
      ring_read(captured);
      core_ready = (captured[CORE_READY_BIT] === 1'b1) && (captured[9:0] === 10'(HALF_HEIGHT));
    end
    if (!core_ready)
      fail_run($sformatf("%s: the core did not report the configuration, last capture %b", phase, captured));

    cycles = 0;
    while (in_ready !== 1'b1 && cycles < STRIPE_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (in_ready !== 1'b1)
      fail_run($sformatf("%s: in_ready did not rise after reset", phase));

    // one stripe through the whole pipeline
    out_ready = 1'b1;
    fork
      send_stripe();
    join_none

    cycles = 0;
    while (received < OUTPUTS && cycles < STRIPE_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if (received < OUTPUTS)
      fail_run($sformatf("%s: %0d of %0d pixels accepted and %0d of %0d received in %0d cycles",
                         phase, accepted, PIXELS, received, OUTPUTS, STRIPE_LIMIT));
    if (last_seen !== 1'b1)
      fail_run($sformatf("%s: the stripe's last output pixel does not carry LAST", phase));

    repeat (QUIET_CYCLES)
      @(posedge clk);
    out_ready = 1'b0;

    $display("XCHECK %s: reset %0.1f ns, in_ready at %0.1f ns after release, %0d pixels in, %0d out",
             phase, RESET_LENGTH, ready_time - release_time, accepted, received);
  endtask

  // A shift with unknown scan data, and every other input unknown, leaves
  // every flip-flop unknown in the netlist and every register behind an
  // open gate unknown in the RTL. scan_en falls while clk is high, and
  // functional mode then starts with both resets at their minimum length.
  task automatic shift_then_reset();
    checking = 1'b0;
    @(negedge clk);
    scan_en      = 1'b1;
    scan_in      = 'x;
    in_valid     = 1'bx;
    in_data      = 'x;
    out_ready    = 1'bx;
    ring_in      = 1'bx;
    ring_shift   = 1'bx;
    ring_capture = 1'bx;
    ring_update  = 1'bx;
    repeat (SHIFT_CYCLES)
      @(posedge clk);

    #(CLK_PERIOD / 4);
    scan_en      = 1'b0;
    scan_in      = '0;
    in_valid     = 1'b0;
    in_data      = '0;
    out_ready    = 1'b0;
    ring_in      = 1'b0;
    ring_shift   = 1'b0;
    ring_capture = 1'b0;
    ring_update  = 1'b0;
    rst_n        = 1'b0;
    cfg_rst_n    = 1'b0;

    #(RESET_LENGTH);
    rst_n        = 1'b1;
    cfg_rst_n    = 1'b1;
    release_time = $realtime;
    checking     = 1'b1;
  endtask

  initial begin
    wait (checking);
    stripe_after_reset("power-up");
    shift_then_reset();
    stripe_after_reset("after shift");

    $display("XCHECK %0d samples, %0d unknown control outputs", samples, failures);
    if (failures != 0)
      fail_run($sformatf("%0d samples with an unknown control output", failures));
    $display("XCHECK PASS");
    $finish;
  end

endmodule
