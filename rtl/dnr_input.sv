// ===========================================================================
// dnr_input.sv : input port, stripe framing and line buffers
// ===========================================================================

module dnr_input (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  // Bits 63 to 41 are reserved and ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  in_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [9:0]   config_half_height,
  input  logic [15:0]  config_sigma2,
  input  logic         config_output_range,
  input  logic         config_valid,
  input  logic         sweep_done,
  input  logic         status_clear,
  output logic         frame_error,

  output logic [19:0]  table_half_height,
  output logic [31:0]  table_sigma2,
  output logic [1:0]   table_output_range,
  input  logic         stripe_release,
  input  logic         stripe_release_tag,

  output logic         written_tag,
  output logic [10:0]  written_rows,

  input  logic         fetch_tag,
  input  logic [10:0]  fetch_row,
  input  logic         produce_tag,
  input  logic [10:0]  produce_row,
  input  logic         result_valid,
  input  logic         result_tag,
  input  logic [10:0]  result_row,
  input  logic         gather_busy,
  input  logic         gather_tag,
  input  logic [10:0]  gather_row,

  input  logic         guide_read_enable,
  input  logic [6:0]   guide_read_address,
  output logic [63:0]  guide_read_data,

  input  logic [3:0]   color_read_enable,
  input  logic [27:0]  color_read_address,
  output logic [255:0] color_read_data
);

  localparam int FIFO_DEPTH = 4;

  logic gated_clk;
  logic gate_enable;

  dnr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // =========================================================================
  // Port registers
  // =========================================================================

  logic        port_valid;
  logic [40:0] port_pixel;
  logic [26:0] port_config;

  // in_valid arrives late, so it meets only one gate here
  logic port_ready;

  assign port_ready = ~reset & in_ready;

  always_ff @(posedge clk) begin
    port_valid <= in_valid & port_ready;
  end

  // Loaded at every open edge, so the configuration seen with a pixel is
  // the one applied before the edge that accepted it.
  always_ff @(posedge gated_clk) begin
    port_pixel  <= in_data[40:0];
    port_config <= {config_output_range, config_half_height, config_sigma2};
  end

  // =========================================================================
  // Stripe framing
  // =========================================================================

  logic        framing_started;
  logic [5:0]  frame_column;
  logic [10:0] frame_row;
  logic [10:0] frame_last_row;
  logic        frame_tag;
  logic [1:0]  table_busy;

  logic        frame_at_start;
  logic        stripe_start;
  logic        port_keep;
  logic        new_tag;
  logic        pixel_tag;
  logic        frame_column_last;
  logic        frame_row_last;

  assign frame_at_start    = (frame_column == 6'd0) & (frame_row == 11'd0);
  assign stripe_start      = port_valid & (framing_started ? frame_at_start : port_pixel[40]);
  assign port_keep         = port_valid & (framing_started | port_pixel[40]);
  assign new_tag           = framing_started & ~frame_tag;
  assign pixel_tag         = stripe_start ? new_tag : frame_tag;
  assign frame_column_last = (frame_column == 6'd39);
  assign frame_row_last    = (frame_row == frame_last_row);

  // next framing position
  logic        framing_started_next;
  logic        frame_tag_next;
  logic [5:0]  frame_column_next;
  logic [10:0] frame_row_next;

  always_comb begin
    framing_started_next = framing_started;
    frame_tag_next       = frame_tag;
    frame_column_next    = frame_column;
    frame_row_next       = frame_row;
    if (port_keep) begin
      framing_started_next = 1'b1;
      frame_tag_next       = pixel_tag;
      if (frame_column_last) begin
        frame_column_next = '0;
        frame_row_next    = frame_row_last ? 11'd0 : frame_row + 11'd1;
      end else begin
        frame_column_next = frame_column + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      framing_started <= 1'b0;
      frame_column    <= '0;
      frame_row       <= '0;
      frame_last_row  <= '0;
      frame_tag       <= 1'b0;
    end else begin
      framing_started <= framing_started_next;
      frame_tag       <= frame_tag_next;
      frame_column    <= frame_column_next;
      frame_row       <= frame_row_next;
      if (stripe_start)
        frame_last_row <= {port_config[25:16] - 10'd1, 1'b1};
    end
  end

  // status
  logic frame_mismatch;

  assign frame_mismatch = port_valid & framing_started & (frame_at_start != port_pixel[40]);

  // A mismatch in the cycle of a clear is kept, so no error is lost.
  always_ff @(posedge clk) begin
    if (reset)
      frame_error <= 1'b0;
    else if (frame_mismatch)
      frame_error <= 1'b1;
    else if (status_clear)
      frame_error <= 1'b0;
  end

  // =========================================================================
  // Stripe table
  // =========================================================================

  always_ff @(posedge clk) begin
    if (reset)
      table_busy <= '0;
    else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (stripe_start && new_tag == entry[0])
          table_busy[entry] <= 1'b1;
        else if (stripe_release && stripe_release_tag == entry[0])
          table_busy[entry] <= 1'b0;
      end
    end
  end

  // One gate per entry. Its enable is taken from the port registers in
  // the cycle itself, so that no logic is put between the ports and a flop.
  for (genvar entry = 0; entry < 2; entry++) begin : g_table_entry
    logic entry_clk;

    dnr_group_gate u_gate (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .strobe_next (~reset),
      .qualifier   (stripe_start & (new_tag == 1'(entry))),
      .open        (1'b0),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        table_half_height[10 * entry +: 10] <= '0;
        table_sigma2[16 * entry +: 16]      <= '0;
        table_output_range[entry]           <= 1'b0;
      end else begin
        table_half_height[10 * entry +: 10] <= port_config[25:16];
        table_sigma2[16 * entry +: 16]      <= port_config[15:0];
        table_output_range[entry]           <= port_config[26];
      end
    end
  end

  // =========================================================================
  // Skid buffer
  // =========================================================================

  // Entry 0 is the head, and a pop moves every entry down one place.
  logic [41:0] fifo_entry [FIFO_DEPTH];
  logic [2:0]  fifo_count;
  logic [2:0]  fifo_count_next;
  logic [2:0]  fifo_push_place;
  logic        pop;

  assign fifo_push_place = fifo_count - {2'b0, pop};
  assign fifo_count_next = fifo_count + {2'b0, port_keep} - {2'b0, pop};

  always_ff @(posedge clk) begin
    if (reset)
      fifo_count <= '0;
    else
      fifo_count <= fifo_count_next;
  end

  always_ff @(posedge gated_clk) begin
    for (int place = 0; place < FIFO_DEPTH; place++) begin
      if (pop && place + 1 < FIFO_DEPTH)
        fifo_entry[place] <= fifo_entry[place + 1];
      if (port_keep && fifo_push_place == 3'(place))
        fifo_entry[place] <= {pixel_tag, stripe_start, port_pixel[39:0]};
    end
  end

  // in_ready
  // The flop counts a pixel as taken whenever it is high and none as
  // leaving, so four entries hold the port pixel and the one behind it.
  // The pixel it admits next follows the port pixel and the one taken now,
  // so it starts a stripe only where those two end the current one.
  // in_valid arrives late in the cycle, so the next in_ready is formed from
  // registers for a pixel taken now and for none, and in_valid with
  // in_ready only chooses between the two.
  logic frame_in_last_row;
  logic table_block_taken;
  logic table_block_idle;
  logic ready_base;
  logic ready_if_taken;
  logic ready_if_idle;
  logic ready_if_valid;

  assign frame_in_last_row = (frame_row == frame_last_row);
  assign table_block_taken = framing_started & table_busy[~frame_tag]
                           & ((frame_in_last_row & (frame_column == 6'd39) & ~port_valid)
                            | (frame_in_last_row & (frame_column == 6'd38) & port_valid));
  assign table_block_idle  = framing_started & table_busy[~frame_tag]
                           & ((frame_at_start & ~port_valid)
                            | (frame_in_last_row & (frame_column == 6'd39) & port_valid));
  assign ready_base        = ~reset & config_valid & sweep_done
                           & (fifo_count + {2'b0, port_keep} + {2'b0, in_ready} <= 3'd3);
  assign ready_if_taken    = ready_base & ~table_block_taken;
  assign ready_if_idle     = ready_base & ~table_block_idle;

  assign ready_if_valid    = in_ready ? ready_if_taken : ready_if_idle;

  always_ff @(posedge clk) begin
    in_ready <= in_valid ? ready_if_valid : ready_if_idle;
  end

  // =========================================================================
  // Pixel consumer
  // =========================================================================

  logic        head_valid;
  logic        head_tag;
  logic        head_first;
  logic [39:0] head_pixel;

  assign head_valid = (fifo_count != 3'd0);
  assign {head_tag, head_first, head_pixel} = fifo_entry[0];

  // position of the head pixel
  logic [5:0]  consume_column;
  logic [10:0] consume_row;
  logic [2:0]  consume_phase;
  logic [2:0]  consume_word;
  logic [2:0]  consume_slot;

  logic [5:0]  pixel_column;
  logic [10:0] pixel_row;
  logic [2:0]  pixel_phase;
  logic [2:0]  pixel_word;
  logic [2:0]  pixel_slot;

  assign pixel_column = head_first ? 6'd0  : consume_column;
  assign pixel_row    = head_first ? 11'd0 : consume_row;
  assign pixel_phase  = head_first ? 3'd0  : consume_phase;
  assign pixel_word   = head_first ? 3'd0  : consume_word;
  assign pixel_slot   = head_first ? 3'd0  : consume_slot;

  // line-buffer release rules
  // The limits are registered a cycle behind the positions, which only
  // move forward, so a stale limit is the stricter one.
  logic        oldest_tag;
  logic [10:0] oldest_row;
  logic        guide_limit_tag;
  logic [11:0] guide_limit_row;
  logic        color_limit_tag;
  logic [11:0] color_limit_row;
  logic        guide_allowed;
  logic        color_allowed;

  always_comb begin
    if (gather_busy) begin
      oldest_tag = gather_tag;
      oldest_row = gather_row;
    end else if (result_valid) begin
      oldest_tag = result_tag;
      oldest_row = result_row;
    end else begin
      oldest_tag = produce_tag;
      oldest_row = produce_row;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      guide_limit_tag <= 1'b0;
      guide_limit_row <= '0;
      color_limit_tag <= 1'b0;
      color_limit_row <= '0;
    end else begin
      guide_limit_tag <= fetch_tag;
      guide_limit_row <= {1'b0, fetch_row} + 12'd11;
      color_limit_tag <= oldest_tag;
      color_limit_row <= {1'b0, oldest_row} + 12'd17;
    end
  end

  // A stripe's first pixel lies on row 0, which every limit admits.
  assign guide_allowed = (head_tag == guide_limit_tag)
                       & (head_first | ({1'b0, consume_row} <= guide_limit_row));
  assign color_allowed = (head_tag == color_limit_tag)
                       & (head_first | ({1'b0, consume_row} <= color_limit_row));

  // pending writes
  logic        guide_pending;
  logic        guide_pending_last;
  logic [6:0]  guide_pending_address;
  logic [49:0] guide_pending_data;
  logic [39:0] guide_assembly;

  logic        color_pending;
  logic        color_pending_last;
  logic [1:0]  color_pending_bank;
  logic [6:0]  color_pending_address;
  logic [59:0] color_pending_data;
  logic [29:0] color_assembly;

  logic        guide_completes;
  logic        color_completes;

  assign guide_completes = ~head_first & (consume_phase == 3'd4);
  assign color_completes = ~head_first & consume_column[0];

  assign pop = head_valid & guide_allowed & color_allowed
             & ~(guide_completes & guide_pending)
             & ~(color_completes & color_pending);

  logic guide_write_now;
  logic [3:0] color_write_now;

  assign guide_write_now = guide_pending & ~guide_read_enable;

  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      color_write_now[bank] = color_pending & (color_pending_bank == bank[1:0])
                            & ~color_read_enable[bank];
  end

  // position after the head pixel
  logic [5:0]  after_column;
  logic [10:0] after_row;
  logic [2:0]  after_phase;
  logic [2:0]  after_word;
  logic [2:0]  after_slot;

  always_comb begin
    if (pixel_column == 6'd39) begin
      after_column = '0;
      after_row    = pixel_row + 11'd1;
      after_phase  = '0;
      after_word   = '0;
      if (pixel_row[1:0] == 2'd3)
        after_slot = (pixel_slot == 3'd5) ? 3'd0 : pixel_slot + 3'd1;
      else
        after_slot = pixel_slot;
    end else begin
      after_column = pixel_column + 6'd1;
      after_row    = pixel_row;
      after_slot   = pixel_slot;
      if (pixel_phase == 3'd4) begin
        after_phase = '0;
        after_word  = pixel_word + 3'd1;
      end else begin
        after_phase = pixel_phase + 3'd1;
        after_word  = pixel_word;
      end
    end
  end

  // pending flags
  logic guide_pending_next;
  logic color_pending_next;

  always_comb begin
    guide_pending_next = guide_pending;
    if (pop && guide_completes)
      guide_pending_next = 1'b1;
    else if (guide_write_now)
      guide_pending_next = 1'b0;

    color_pending_next = color_pending;
    if (pop && color_completes)
      color_pending_next = 1'b1;
    else if (|color_write_now)
      color_pending_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      guide_pending <= 1'b0;
      color_pending <= 1'b0;
    end else begin
      guide_pending <= guide_pending_next;
      color_pending <= color_pending_next;
    end
  end

  // pop a cycle ahead
  // Pop reads registers only, so the next cycle's pop is the same test on
  // their next values. The FIFO entries move only while the unit gate is
  // open, and it is open whenever a pixel is kept or popped.
  logic        head_tag_next;
  logic        head_first_next;
  logic [2:0]  consume_phase_next;
  logic        consume_odd_next;
  logic [12:0] guide_room;
  logic [12:0] color_room;
  logic        head_at_row_end;
  logic        guide_row_allowed_next;
  logic        color_row_allowed_next;
  logic        guide_completes_next;
  logic        color_completes_next;
  logic        pop_next;

  always_comb begin
    if (port_keep && fifo_push_place == 3'd0)
      {head_tag_next, head_first_next} = {pixel_tag, stripe_start};
    else if (pop)
      {head_tag_next, head_first_next} = fifo_entry[1][41:40];
    else
      {head_tag_next, head_first_next} = fifo_entry[0][41:40];
  end

  // row test of the next head
  // Each limit takes one subtraction and pop only selects among its
  // results, because a compare behind pop does not fit the cycle. The
  // offsets go with consume_row, since fetch_row and oldest_row arrive late
  // from the other units. After column 39 the row advances, and the 11-bit
  // wrap of after_row at row 2047 gives row 0, which every limit admits.
  assign guide_room      = {2'b0, fetch_row} - ({2'b0, consume_row} - 13'd11);
  assign color_room      = {2'b0, oldest_row} - ({2'b0, consume_row} - 13'd17);
  assign head_at_row_end = ~head_first & (consume_column == 6'd39);

  always_comb begin
    if (!pop) begin
      guide_row_allowed_next = ~guide_room[12];
      color_row_allowed_next = ~color_room[12];
    end else if (head_first) begin
      guide_row_allowed_next = 1'b1;
      color_row_allowed_next = 1'b1;
    end else if (head_at_row_end) begin
      guide_row_allowed_next = (&consume_row) | (~guide_room[12] & (guide_room != 13'd0));
      color_row_allowed_next = (&consume_row) | (~color_room[12] & (color_room != 13'd0));
    end else begin
      guide_row_allowed_next = ~guide_room[12];
      color_row_allowed_next = ~color_room[12];
    end
  end

  assign consume_phase_next   = pop ? after_phase : consume_phase;
  assign consume_odd_next     = pop ? after_column[0] : consume_column[0];
  assign guide_completes_next = ~head_first_next & (consume_phase_next == 3'd4);
  assign color_completes_next = ~head_first_next & consume_odd_next;

  assign pop_next = ~reset & (fifo_count_next != 3'd0)
                  & (head_tag_next == fetch_tag)
                  & (head_first_next | guide_row_allowed_next)
                  & (head_tag_next == oldest_tag)
                  & (head_first_next | color_row_allowed_next)
                  & ~(guide_completes_next & guide_pending_next)
                  & ~(color_completes_next & color_pending_next);

  // consumer position
  logic consume_clk;

  dnr_group_gate u_consume_gate (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .strobe_next (pop_next),
    .qualifier   (1'b1),
    .open        (1'b0),
    .gated_clk   (consume_clk)
  );

  always_ff @(posedge consume_clk) begin
    if (reset) begin
      consume_column <= '0;
      consume_row    <= '0;
      consume_phase  <= '0;
      consume_word   <= '0;
      consume_slot   <= '0;
    end else begin
      consume_column <= after_column;
      consume_row    <= after_row;
      consume_phase  <= after_phase;
      consume_word   <= after_word;
      consume_slot   <= after_slot;
    end
  end

  // word assembly
  logic [6:0] color_row_base;

  always_comb begin
    case (pixel_slot)
      3'd0:    color_row_base = 7'd0;
      3'd1:    color_row_base = 7'd20;
      3'd2:    color_row_base = 7'd40;
      3'd3:    color_row_base = 7'd60;
      3'd4:    color_row_base = 7'd80;
      default: color_row_base = 7'd100;
    endcase
  end

  // Written with a constant select per place, because Yosys turns a
  // variable part-select into a negative-based select that Verilator
  // misreads.
  always_ff @(posedge gated_clk) begin
    if (pop && !guide_completes)
      for (int place = 0; place < 4; place++)
        if (pixel_phase[1:0] == 2'(place))
          guide_assembly[10 * place +: 10] <= head_pixel[39:30];
  end

  // completed guide word
  logic guide_word_clk;

  dnr_group_gate u_guide_word_gate (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .strobe_next (pop_next & guide_completes_next),
    .qualifier   (1'b1),
    .open        (1'b0),
    .gated_clk   (guide_word_clk)
  );

  always_ff @(posedge guide_word_clk) begin
    guide_pending_data    <= {head_pixel[39:30], guide_assembly};
    guide_pending_address <= {pixel_row[3:0], pixel_word};
    guide_pending_last    <= (pixel_word == 3'd7);
  end

  // color pixel pairs
  logic color_assembly_clk;

  dnr_group_gate u_color_assembly_gate (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .strobe_next (pop_next & ~color_completes_next),
    .qualifier   (1'b1),
    .open        (1'b0),
    .gated_clk   (color_assembly_clk)
  );

  always_ff @(posedge color_assembly_clk)
    color_assembly <= head_pixel[29:0];

  logic color_word_clk;

  dnr_group_gate u_color_word_gate (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .strobe_next (pop_next & color_completes_next),
    .qualifier   (1'b1),
    .open        (1'b0),
    .gated_clk   (color_word_clk)
  );

  always_ff @(posedge color_word_clk) begin
    color_pending_data    <= {head_pixel[29:0], color_assembly};
    color_pending_bank    <= pixel_row[1:0];
    color_pending_address <= color_row_base + {2'b0, pixel_column[5:1]};
    color_pending_last    <= (pixel_column == 6'd39);
  end

  // =========================================================================
  // Write progress
  // =========================================================================

  logic       guide_row_flushed;
  logic       color_row_flushed;
  logic       guide_row_done;
  logic       color_row_done;
  logic [9:0] written_half_height;

  assign guide_row_done      = guide_row_flushed | (guide_write_now & guide_pending_last);
  assign color_row_done      = color_row_flushed | ((|color_write_now) & color_pending_last);
  assign written_half_height = written_tag ? table_half_height[19:10] : table_half_height[9:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      guide_row_flushed <= 1'b0;
      color_row_flushed <= 1'b0;
      written_tag       <= 1'b0;
      written_rows      <= '0;
    end else if (guide_row_done && color_row_done) begin
      guide_row_flushed <= 1'b0;
      color_row_flushed <= 1'b0;
      if (written_rows + 11'd1 == {written_half_height, 1'b0}) begin
        written_tag  <= ~written_tag;
        written_rows <= '0;
      end else begin
        written_rows <= written_rows + 11'd1;
      end
    end else begin
      guide_row_flushed <= guide_row_done;
      color_row_flushed <= color_row_done;
    end
  end

  // =========================================================================
  // Line-buffer ports
  // =========================================================================

  // A reader always wins the port, and the pending write takes the next
  // free cycle.
  logic        guide_macro_enable;
  logic        guide_macro_write;
  logic [6:0]  guide_macro_address;
  logic [63:0] guide_macro_data;

  logic [3:0]  color_macro_enable;
  logic [3:0]  color_macro_write;
  logic [6:0]  color_macro_address [4];
  logic [63:0] color_macro_data;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      guide_macro_enable <= 1'b0;
      guide_macro_write  <= 1'b0;
      color_macro_enable <= '0;
      color_macro_write  <= '0;
    end else begin
      guide_macro_enable <= guide_read_enable | guide_pending;
      guide_macro_write  <= guide_write_now;
      color_macro_enable <= color_read_enable | color_write_now;
      color_macro_write  <= color_write_now;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (guide_read_enable)
      guide_macro_address <= guide_read_address;
    else if (guide_pending)
      guide_macro_address <= guide_pending_address;

    if (guide_write_now)
      guide_macro_data <= {14'd0, guide_pending_data};

    for (int bank = 0; bank < 4; bank++) begin
      if (color_read_enable[bank])
        color_macro_address[bank] <= color_read_address[7 * bank +: 7];
      else if (color_write_now[bank])
        color_macro_address[bank] <= color_pending_address;
    end

    if (|color_write_now)
      color_macro_data <= {4'd0, color_pending_data};
  end

  dnr_sram_sp #(.WORDS(128), .BITS(64)) u_guide_buffer (
    .clk        (gated_clk),
    .enable     (guide_macro_enable),
    .write      (guide_macro_write),
    .address    (guide_macro_address),
    .write_data (guide_macro_data),
    .read_data  (guide_read_data)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_color_bank
    dnr_sram_sp #(.WORDS(128), .BITS(64)) u_color_buffer (
      .clk        (gated_clk),
      .enable     (color_macro_enable[bank]),
      .write      (color_macro_write[bank]),
      .address    (color_macro_address[bank]),
      .write_data (color_macro_data),
      .read_data  (color_read_data[64 * bank +: 64])
    );
  end

  // =========================================================================
  // Clock gate
  // =========================================================================

  assign gate_enable = reset | in_ready | port_valid | head_valid
                     | guide_pending | color_pending
                     | guide_read_enable | (|color_read_enable)
                     | guide_macro_enable | (|color_macro_enable);

endmodule
