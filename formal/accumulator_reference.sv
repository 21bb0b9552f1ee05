// ============================================================================
// accumulator_reference.sv
// One-operation-at-a-time memory for the tracked word
// ============================================================================

module accumulator_reference (
  input  logic         clk,
  input  logic         rst,
  input  logic [383:0] reset_word,
  input  logic [7:0]   tracked_address,
  input  logic         op_accept,
  input  logic [1:0]   op_code,
  input  logic [7:0]   op_addr,
  input  logic [191:0] op_counters,
  output logic [383:0] word
);

  logic [383:0] next_word;

  accumulator_operation u_operation (
    .code     (op_code),
    .word     (word),
    .counters (op_counters),
    .result   (next_word)
  );

  // A reset may drop operations in flight, so the memory restarts from the
  // bank contents.
  always_ff @(posedge clk) begin
    if (rst) begin
      word <= reset_word;
    end else if (op_accept && (op_addr == tracked_address)) begin
      word <= next_word;
    end
  end

endmodule
