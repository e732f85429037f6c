// ===========================================================================
// kamacite_dnr.sv : cross-spectral block-matching denoiser, top level
// ===========================================================================

module kamacite_dnr #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,

  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_capture,
  input  logic        ring_update,
  output logic        ring_out,

  input  logic        scan_en,
  // The chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // ========================================================================
  // Scan
  // ========================================================================

  assign scan_out = '0;

  // ========================================================================
  // Resets
  // ========================================================================

  logic rst_n_sync;
  logic cfg_rst_n_sync;
  logic reset;
  logic reset_ring;

  dnr_sync u_rst_n_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  dnr_sync u_cfg_rst_n_sync (
    .clk (cfg_clk),
    .d   (cfg_rst_n),
    .q   (cfg_rst_n_sync)
  );

  assign reset      = ~rst_n_sync;
  assign reset_ring = ~cfg_rst_n_sync;

  // ========================================================================
  // Shared control
  // ========================================================================

  logic [4:0]  beat_cycle;
  logic [4:0][4:0] unit_cycle;
  logic        beat_last;
  logic        beat_hold;
  logic        agg_stall;

  logic [9:0]  config_half_height;
  logic [15:0] config_sigma2;
  logic        config_output_range;
  logic        config_valid;
  logic        status_clear;
  logic        frame_error;
  logic        sum_halved;
  logic        sweep_done;

  logic [19:0] table_half_height;
  logic [31:0] table_sigma2;
  logic [1:0]  table_output_range;
  logic        stripe_release;
  logic        stripe_release_tag;

  dnr_beat #(
    .LANES (LANES)
  ) u_beat (
    .clk        (clk),
    .reset      (reset),
    .agg_stall  (agg_stall),
    .beat_cycle (beat_cycle),
    .unit_cycle (unit_cycle),
    .beat_last  (beat_last),
    .beat_hold  (beat_hold)
  );

  dnr_ring u_ring (
    .cfg_clk            (cfg_clk),
    .reset_ring         (reset_ring),
    .scan_en            (scan_en),
    .ring_in            (ring_in),
    .ring_shift         (ring_shift),
    .ring_capture       (ring_capture),
    .ring_update        (ring_update),
    .ring_out           (ring_out),
    .clk                (clk),
    .reset              (reset),
    .config_half_height (config_half_height),
    .config_sigma2      (config_sigma2),
    .config_output_range(config_output_range),
    .config_valid       (config_valid),
    .status_clear       (status_clear),
    .frame_error        (frame_error),
    .sum_halved         (sum_halved)
  );

  // ========================================================================
  // Front: input, matcher, gather
  // ========================================================================

  logic         written_tag;
  logic [10:0]  written_rows;
  logic         fetch_tag;
  logic [10:0]  fetch_row;
  logic         produce_tag;
  logic [10:0]  produce_row;

  logic         guide_read_enable;
  logic [6:0]   guide_read_address;
  logic [63:0]  guide_read_data;
  logic [3:0]   color_read_enable;
  logic [27:0]  color_read_address;
  logic [255:0] color_read_data;

  logic         result_valid;
  logic         result_tag;
  logic [5:0]   result_ref_x;
  logic [10:0]  result_ref_y;
  logic [23:0]  result_block_x;
  logic [43:0]  result_block_y;
  logic [639:0] result_guide;
  logic         result_take;

  logic         gather_busy;
  logic         gather_tag;
  logic [10:0]  gather_row;

  logic          fg_valid;
  logic          fg_tag;
  logic [5:0]    fg_ref_x;
  logic [10:0]   fg_ref_y;
  logic [23:0]   fg_block_x;
  logic [43:0]   fg_block_y;
  logic [639:0]  fg_guide;
  logic [1919:0] fg_color;

  dnr_input u_input (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_data            (in_data),
    .config_half_height (config_half_height),
    .config_sigma2      (config_sigma2),
    .config_output_range(config_output_range),
    .config_valid       (config_valid),
    .sweep_done         (sweep_done),
    .status_clear       (status_clear),
    .frame_error        (frame_error),
    .table_half_height  (table_half_height),
    .table_sigma2       (table_sigma2),
    .table_output_range (table_output_range),
    .stripe_release     (stripe_release),
    .stripe_release_tag (stripe_release_tag),
    .written_tag        (written_tag),
    .written_rows       (written_rows),
    .fetch_tag          (fetch_tag),
    .fetch_row          (fetch_row),
    .produce_tag        (produce_tag),
    .produce_row        (produce_row),
    .result_valid       (result_valid),
    .result_tag         (result_tag),
    .result_row         (result_ref_y),
    .gather_busy        (gather_busy),
    .gather_tag         (gather_tag),
    .gather_row         (gather_row),
    .guide_read_enable  (guide_read_enable),
    .guide_read_address (guide_read_address),
    .guide_read_data    (guide_read_data),
    .color_read_enable  (color_read_enable),
    .color_read_address (color_read_address),
    .color_read_data    (color_read_data)
  );

  dnr_match u_match (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .table_half_height  (table_half_height),
    .written_tag        (written_tag),
    .written_rows       (written_rows),
    .fetch_tag          (fetch_tag),
    .fetch_row          (fetch_row),
    .produce_tag        (produce_tag),
    .produce_row        (produce_row),
    .guide_read_enable  (guide_read_enable),
    .guide_read_address (guide_read_address),
    .guide_read_data    (guide_read_data),
    .result_valid       (result_valid),
    .result_tag         (result_tag),
    .result_ref_x       (result_ref_x),
    .result_ref_y       (result_ref_y),
    .result_block_x     (result_block_x),
    .result_block_y     (result_block_y),
    .result_guide       (result_guide),
    .result_take        (result_take)
  );

  dnr_gather u_gather (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .beat_cycle         (unit_cycle[0]),
    .beat_last          (beat_last),
    .beat_hold          (beat_hold),
    .result_valid       (result_valid),
    .result_tag         (result_tag),
    .result_ref_x       (result_ref_x),
    .result_ref_y       (result_ref_y),
    .result_block_x     (result_block_x),
    .result_block_y     (result_block_y),
    .result_guide       (result_guide),
    .result_take        (result_take),
    .color_read_enable  (color_read_enable),
    .color_read_address (color_read_address),
    .color_read_data    (color_read_data),
    .gather_busy        (gather_busy),
    .gather_tag         (gather_tag),
    .gather_row         (gather_row),
    .fg_valid           (fg_valid),
    .fg_tag             (fg_tag),
    .fg_ref_x           (fg_ref_x),
    .fg_ref_y           (fg_ref_y),
    .fg_block_x         (fg_block_x),
    .fg_block_y         (fg_block_y),
    .fg_guide           (fg_guide),
    .fg_color           (fg_color)
  );

  // ========================================================================
  // Middle: forward, shrink, stack buffer, inverse
  // ========================================================================

  logic [59:0]   guide_coefficient;
  logic [119:0]  color_coefficient;
  logic [127:0]  scaled_coefficient;
  logic [9:0]    stack_weight;
  logic [255:0]  stack_word;

  logic          ma_valid;
  logic          ma_tag;
  logic [5:0]    ma_ref_x;
  logic [10:0]   ma_ref_y;
  logic [23:0]   ma_block_x;
  logic [43:0]   ma_block_y;
  logic [9:0]    ma_weight;
  logic [1919:0] ma_pixel;

  dnr_forward #(
    .LANES (LANES)
  ) u_forward (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .beat_cycle        (unit_cycle[1]),
    .beat_last         (beat_last),
    .beat_hold         (beat_hold),
    .fg_valid          (fg_valid),
    .fg_guide          (fg_guide),
    .fg_color          (fg_color),
    .guide_coefficient (guide_coefficient),
    .color_coefficient (color_coefficient)
  );

  dnr_shrink #(
    .LANES (LANES)
  ) u_shrink (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .beat_cycle         (unit_cycle[2]),
    .beat_last          (beat_last),
    .beat_hold          (beat_hold),
    .fg_valid           (fg_valid),
    .fg_tag             (fg_tag),
    .table_sigma2       (table_sigma2),
    .guide_coefficient  (guide_coefficient),
    .color_coefficient  (color_coefficient),
    .scaled_coefficient (scaled_coefficient),
    .stack_weight       (stack_weight)
  );

  dnr_stack #(
    .LANES (LANES)
  ) u_stack (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .beat_cycle         (unit_cycle[3]),
    .beat_last          (beat_last),
    .beat_hold          (beat_hold),
    .fg_valid           (fg_valid),
    .scaled_coefficient (scaled_coefficient),
    .stack_word         (stack_word)
  );

  dnr_inverse #(
    .LANES (LANES)
  ) u_inverse (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .beat_cycle   (unit_cycle[4]),
    .beat_last    (beat_last),
    .beat_hold    (beat_hold),
    .fg_valid     (fg_valid),
    .fg_tag       (fg_tag),
    .fg_ref_x     (fg_ref_x),
    .fg_ref_y     (fg_ref_y),
    .fg_block_x   (fg_block_x),
    .fg_block_y   (fg_block_y),
    .stack_weight (stack_weight),
    .stack_word   (stack_word),
    .ma_valid     (ma_valid),
    .ma_tag       (ma_tag),
    .ma_ref_x     (ma_ref_x),
    .ma_ref_y     (ma_ref_y),
    .ma_block_x   (ma_block_x),
    .ma_block_y   (ma_block_y),
    .ma_weight    (ma_weight),
    .ma_pixel     (ma_pixel)
  );

  // ========================================================================
  // Back: aggregation, normalizer
  // ========================================================================

  logic        stack_start;
  logic        stack_start_tag;
  logic        row_left;
  logic [10:0] row_left_y;
  logic [3:0]  bank_free;
  logic        drain_request;
  logic [1:0]  drain_bank;
  logic [6:0]  drain_address;
  logic        drain_valid;
  logic [63:0] drain_word;
  logic        stripe_active;
  logic        stripe_tag;
  logic [10:0] rows_drained;

  dnr_aggregate u_aggregate (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .beat_last       (beat_last),
    .ma_valid        (ma_valid),
    .ma_tag          (ma_tag),
    .ma_ref_x        (ma_ref_x),
    .ma_ref_y        (ma_ref_y),
    .ma_block_x      (ma_block_x),
    .ma_block_y      (ma_block_y),
    .ma_weight       (ma_weight),
    .ma_pixel        (ma_pixel),
    .agg_stall       (agg_stall),
    .status_clear    (status_clear),
    .sum_halved      (sum_halved),
    .sweep_done      (sweep_done),
    .stack_start     (stack_start),
    .stack_start_tag (stack_start_tag),
    .row_left        (row_left),
    .row_left_y      (row_left_y),
    .bank_free       (bank_free),
    .drain_request   (drain_request),
    .drain_bank      (drain_bank),
    .drain_address   (drain_address),
    .drain_valid     (drain_valid),
    .drain_word      (drain_word),
    .stripe_active   (stripe_active),
    .stripe_tag      (stripe_tag),
    .rows_drained    (rows_drained)
  );

  dnr_normalize u_normalize (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .table_half_height  (table_half_height),
    .table_output_range (table_output_range),
    .stack_start        (stack_start),
    .stack_start_tag    (stack_start_tag),
    .row_left           (row_left),
    .row_left_y         (row_left_y),
    .bank_free          (bank_free),
    .drain_request      (drain_request),
    .drain_bank         (drain_bank),
    .drain_address      (drain_address),
    .drain_valid        (drain_valid),
    .drain_word         (drain_word),
    .stripe_active      (stripe_active),
    .stripe_tag         (stripe_tag),
    .rows_drained       (rows_drained),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .stripe_release     (stripe_release),
    .stripe_release_tag (stripe_release_tag)
  );

endmodule
