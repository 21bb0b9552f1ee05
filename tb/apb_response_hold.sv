// ============================================================================
// apb_response_hold.sv
// Held APB read response against the acknowledge toggle
// ============================================================================

`timescale 1ns/1ps

module apb_response_hold (
  input logic        apb_clk,
  input logic        apb_rst,
  input logic        rst,
  input logic [1:0]  apb_state,
  input logic        acknowledge_toggle,
  input logic        response_error,
  input logic [31:0] response_rdata
);

  localparam logic [1:0] APB_WAIT = 2'd1;

  bit          open = 1'b0;
  bit          reset_seen = 1'b0;
  real         open_ns = 0.0;
  logic        held_error;
  logic [31:0] held_rdata;
  int          responses = 0;
  int          changes = 0;

  initial
    rockjumper_tb.response_hold_present = 1'b1;

  // Hold from each acknowledge toggle of a waiting transfer
  // The values are taken just after the toggle, since the response registers update in the same
  // edge.
  always @(acknowledge_toggle) begin
    #0.01;
    if (!apb_rst && apb_state == APB_WAIT) begin
      open = 1'b1;
      open_ns = $realtime;
      reset_seen = 1'b0;
      held_error = response_error;
      held_rdata = response_rdata;
      responses++;
    end
  end

  always @(response_error or response_rdata) begin
    if (open && $realtime > open_ns && (response_error !== held_error || response_rdata !== held_rdata)) begin
      changes++;
      if (changes <= 4)
        rockjumper_tb.fail($sformatf("APB response changed from pslverr %0d data 0x%08h to %0d 0x%08h %0.3f ns after the acknowledge, before the APB side sampled it",
                                     held_error, held_rdata, response_error, response_rdata, $realtime - open_ns + 0.01));
    end
  end

  always @(posedge rst)
    if (open && !reset_seen) begin
      reset_seen = 1'b1;
      rockjumper_tb.response_hold_reached++;
    end

  // Sampled at the apb_clk edge that ends the wait
  always @(posedge apb_clk) begin
    #0.01;
    if (open && (apb_rst || apb_state != APB_WAIT))
      open = 1'b0;
  end

  final
    $display("NOTE  response hold: %0d read and write responses followed, %0d changed before their sample",
             responses, changes);

endmodule

// The bind finds no instance in a flattened netlist.
bind apb_bridge apb_response_hold u_response_hold (
  .apb_clk            (apb_clk),
  .apb_rst            (apb_rst),
  .rst                (rst),
  .apb_state          (apb_state),
  .acknowledge_toggle (acknowledge_toggle),
  .response_error     (response_error),
  .response_rdata     (response_rdata)
);
