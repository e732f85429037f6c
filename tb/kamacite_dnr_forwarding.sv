// ===========================================================================
// kamacite_dnr_forwarding.sv : forwarding cases taken by the sum banks
// ===========================================================================

`timescale 1ns/1ps

module kamacite_dnr_forwarding (
  input  logic        clk,

  input  logic        start,
  input  logic [1:0]  block,
  input  logic [3:0]  issue_valid,
  input  logic [27:0] issue_address,

  input  logic [3:0]  add_valid,
  input  logic [3:0]  adder_select,
  input  logic [3:0]  write_stage_select,
  input  logic [3:0]  last_written_select
);

  import kamacite_dnr_forwarding_counts::*;

  localparam int ADDRESSES = 128;

  int         stack_serial = 0;
  int         last_stack   [4][ADDRESSES];
  logic [3:0] blocks_hit   [4][ADDRESSES];

  initial begin
    monitor_bound = 1'b1;
    for (int bank = 0; bank < 4; bank++)
      for (int address = 0; address < ADDRESSES; address++) begin
        last_stack[bank][address] = -1;
        blocks_hit[bank][address] = 4'd0;
      end
  end

  // Sampled at the falling edge, where every register and select of the
  // cycle is settled, so the counts do not depend on event order at the
  // rising edge of clk and of the gated clock.
  always @(negedge clk) begin
    int address;

    // bypass selects in the add stage
    for (int bank = 0; bank < 4; bank++) begin
      if (add_valid[bank] === 1'b1) begin
        if (adder_select[bank] === 1'b1)
          count[ADDER_SUM][bank]++;
        if (write_stage_select[bank] === 1'b1)
          count[WRITE_STAGE][bank]++;
        if (last_written_select[bank] === 1'b1)
          count[LAST_WRITTEN][bank]++;
      end
    end

    // blocks of one stack at the issue stage
    if (start === 1'b1)
      stack_serial++;
    for (int bank = 0; bank < 4; bank++) begin
      if (issue_valid[bank] === 1'b1) begin
        address = int'(issue_address[7*bank +: 7]);
        if (last_stack[bank][address] != stack_serial) begin
          last_stack[bank][address] = stack_serial;
          blocks_hit[bank][address] = 4'd0;
        end
        if (blocks_hit[bank][address] != 4'd0)
          count[STACK_BLOCKS][bank]++;
        blocks_hit[bank][address][block] = 1'b1;
        if (blocks_hit[bank][address] == 4'hF)
          four_block_pixels[bank]++;
      end
    end
  end

endmodule

// ===========================================================================
// Binding into the aggregation unit
// ===========================================================================

// A select counts only when all four field copies take the same word.
bind dnr_aggregate kamacite_dnr_forwarding u_forwarding (
  .clk                 (clk),
  .start               (start),
  .block               (block),
  .issue_valid         (select_valid),
  .issue_address       ({select_address[3], select_address[2], select_address[1], select_address[0]}),
  .add_valid           ({g_bank[3].u_bank.stage3_valid,
                         g_bank[2].u_bank.stage3_valid,
                         g_bank[1].u_bank.stage3_valid,
                         g_bank[0].u_bank.stage3_valid}),
  .adder_select        ({&g_bank[3].u_bank.select_write,
                         &g_bank[2].u_bank.select_write,
                         &g_bank[1].u_bank.select_write,
                         &g_bank[0].u_bank.select_write}),
  .write_stage_select  ({&g_bank[3].u_bank.select_last,
                         &g_bank[2].u_bank.select_last,
                         &g_bank[1].u_bank.select_last,
                         &g_bank[0].u_bank.select_last}),
  .last_written_select ({&g_bank[3].u_bank.select_older,
                         &g_bank[2].u_bank.select_older,
                         &g_bank[1].u_bank.select_older,
                         &g_bank[0].u_bank.select_older})
);
