// ============================================================================
// reset_sync.sv
// Reset synchronizer, asynchronous assert and synchronous release
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic capture;
  logic settled;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      capture <= 1'b0;
      settled <= 1'b0;
    end else begin
      capture <= 1'b1;
      settled <= capture;
    end
  end

  // Scan shift takes the reset straight from the pin, so the tester controls it
  assign rst_n_out = test_mode ? rst_n_in : settled;

endmodule
