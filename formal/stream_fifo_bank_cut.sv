// ============================================================================
// stream_fifo_bank_cut.sv
// Formal stand-in for sram_256x256 with free read data
// ============================================================================

// The read data is left undriven, and the proof script gives it a free value
// in every cycle. The harness gives both copies of the FIFO the same values,
// which covers every behaviour of the macro while their accesses match.
module sram_256x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

endmodule
