// ============================================================================
// accumulator_bank_model.sv
// Formal stand-in for sram_256x128 holding one tracked word
// ============================================================================

// Reads of any other address, and read data after a cycle without a read,
// return free values, so the model covers every behaviour of the macro. The
// tracked address holds its unreset initial value, and the undriven
// untracked data takes a free value in every cycle of the proof.
module sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [7:0]   tracked_address;
  logic [127:0] untracked_data;

  logic [127:0] tracked_word;
  logic [127:0] tracked_next;
  logic         tracked_read;

  assign tracked_next = (ce && we && (addr == tracked_address)) ? wdata : tracked_word;

  always_ff @(posedge clk) begin
    tracked_address <= tracked_address;
    tracked_word <= tracked_next;
    tracked_read <= ce && !we && (addr == tracked_address);
  end

  assign rdata = tracked_read ? tracked_word : untracked_data;

endmodule
