// ============================================================================
// apb_sync_skew.sv
// Late resolution of the APB bridge's core-side synchronizers
// ============================================================================

`timescale 1ns/1ps

module apb_sync_skew (
  input logic clk,
  input logic request_capture,
  input logic reset_capture
);

  logic        request_settled = 1'b0;
  logic        reset_settled = 1'b1;
  logic        request_shown = 1'b0;
  logic        reset_shown = 1'b1;
  logic        request_next;
  logic        reset_next;
  bit          enabled = 1'b0;
  int unsigned seed = 0;
  int unsigned request_state;
  int unsigned reset_state;
  int          request_changes = 0;
  int          request_late = 0;
  int          reset_changes = 0;
  int          reset_late = 0;
  int          early_requests = 0;
  int          mismatches = 0;

  function automatic bit late(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[16];
  endfunction

  initial begin
    if ($value$plusargs("sync_skew=%d", seed)) begin
      enabled = 1'b1;
      request_state = 32'h6A09E667 ^ (seed * 32'h9E3779B1);
      reset_state = 32'hBB67AE85 ^ (seed * 32'h85EBCA6B);
      $display("NOTE  sync skew on, seed %0d", seed);
    end
  end

  // The bridge reads the shown values in place of the second stages. Each value is forced as a
  // constant, because Verilator can let a forced expression lag its operands by a cycle.
  always @(request_shown)
    if (enabled) begin
      if (request_shown)
        force apb_bridge.request_seen = 1'b1;
      else
        force apb_bridge.request_seen = 1'b0;
    end

  always @(reset_shown)
    if (enabled) begin
      if (reset_shown)
        force apb_bridge.apb_reset_seen = 1'b1;
      else
        force apb_bridge.apb_reset_seen = 1'b0;
    end

  // Second stages, each change shown at once or one core cycle late
  always @(posedge clk) begin
    if (enabled) begin
      request_next = request_capture;
      if (request_capture !== request_settled) begin
        request_changes++;
        if (late(request_state)) begin
          request_next = request_settled;
          request_late++;
        end
      end
      reset_next = reset_capture;
      if (reset_capture !== reset_settled) begin
        reset_changes++;
        if (late(reset_state)) begin
          reset_next = reset_settled;
          reset_late++;
        end
      end

      if (request_next !== request_shown && reset_next === 1'b1 && reset_capture === 1'b0) begin
        early_requests++;
        $display("NOTE  %0.3f ns (core cycle %0d): sync skew, request toggle seen at %b before the end of the apb reset hold",
                 $realtime, rockjumper_tb.cycle + 1, request_next);
      end

      if (apb_bridge.request_seen !== request_shown || apb_bridge.apb_reset_seen !== reset_shown) begin
        mismatches++;
        if (mismatches == 1)
          rockjumper_tb.fail("sync skew: the bridge does not see the forced synchronizer outputs");
      end

      request_settled <= request_capture;
      reset_settled <= reset_capture;
      request_shown <= request_next;
      reset_shown <= reset_next;
    end
  end

  final begin
    if (enabled)
      $display("NOTE  sync skew seed %0d: request %0d of %0d changes late, apb reset %0d of %0d late, %0d requests before the hold's end, %0d cycles where the bridge did not see the shown value",
               seed, request_late, request_changes, reset_late, reset_changes, early_requests, mismatches);
  end

endmodule

// The bind finds no instance in a flattened netlist, where the option then has no effect.
bind apb_bridge apb_sync_skew u_sync_skew (
  .clk             (clk),
  .request_capture (u_request_seen.capture),
  .reset_capture   (u_apb_reset_seen.capture)
);
