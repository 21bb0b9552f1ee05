// ============================================================================
// accumulator_operation.sv
// One accumulator operation applied to one word
// ============================================================================

module accumulator_operation (
  input  logic [1:0]   code,
  input  logic [383:0] word,
  input  logic [191:0] counters,
  output logic [383:0] result
);

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    logic [23:0] sum;
    logic [11:0] counter;

    assign sum     = word[24*lane +: 24];
    assign counter = counters[12*lane +: 12];

    always_comb begin
      case (code)
        2'd0:    result[24*lane +: 24] = {12'b0, counter};
        2'd1:    result[24*lane +: 24] = sum + {12'b0, counter};
        2'd2:    result[24*lane +: 24] = {counter, sum[11:0]};
        default: result[24*lane +: 24] = {counter, 12'b0};
      endcase
    end
  end

endmodule
