// ============================================================================
// sync_cell.sv
// Two-stage synchronizer for one level signal
// ============================================================================

module sync_cell #(
  parameter RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic capture;
  logic settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= RESET_VALUE;
      settled <= RESET_VALUE;
    end else begin
      capture <= d;
      settled <= capture;
    end
  end

  assign q = settled;

endmodule
