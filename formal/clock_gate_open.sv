// ============================================================================
// clock_gate_open.sv
// Formal stand-in for clock_gate, always open
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  assign gclk = clk;

endmodule
