// ============================================================================
// commit_withdraw_watch.sv
// Slice commits withdrawn by a replacing apply
// ============================================================================

`timescale 1ns/1ps

module commit_withdraw_watch (
  input logic        clk,
  input logic        rst,
  input logic        withdraw,
  input logic [15:0] next_window
);

  initial
    rockjumper_tb.withdraw_watch_present = 1'b1;

  always @(posedge clk)
    if (!rst && withdraw) begin
      rockjumper_tb.withdraws++;
      rockjumper_tb.note($sformatf("%m: commit for window %0d withdrawn", next_window));
    end

endmodule

// The bind finds no instance in a flattened netlist.
bind slice_control commit_withdraw_watch u_withdraw_watch (
  .clk         (clk),
  .rst         (rst),
  .withdraw    (withdraw),
  .next_window (next_window)
);
