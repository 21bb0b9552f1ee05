// ============================================================================
// threshold_splitter.sv
// Accumulator word to low and high stream beats
// ============================================================================

module threshold_splitter (
  input  logic         clk,
  input  logic         rst,

  input  logic         word_valid,
  input  logic [383:0] word_data,
  input  logic         word_first,
  input  logic         word_last,

  output logic         beat_valid,
  output logic [255:0] low_data,
  output logic [255:0] high_data,
  output logic         beat_last,
  output logic         beat_user
);

  logic [7:0][23:0] low_sum;
  logic [7:0][23:0] high_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_user <= 1'b0;
    end else begin
      beat_valid <= word_valid;
      beat_last <= word_valid & word_last;
      beat_user <= word_valid & word_first;
    end
  end

  // Lane c takes the sums of pixel c
  for (genvar c = 0; c < 8; c++) begin : g_lane
    always_ff @(posedge clk) begin
      low_sum[c] <= word_data[48*c +: 24];
      high_sum[c] <= word_data[48*c+24 +: 24];
    end

    assign low_data[32*c +: 32] = {8'd0, low_sum[c]};
    assign high_data[32*c +: 32] = {8'd0, high_sum[c]};
  end

endmodule
