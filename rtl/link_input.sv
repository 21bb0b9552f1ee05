// ============================================================================
// link_input.sv
// Link word input register and activity level
// ============================================================================

module link_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        rx_valid,
  input  logic [63:0] rx_word,
  output logic        wr_valid,
  output logic [63:0] wr_data,
  output logic        rx_active
);

  logic [5:0] idle_timer;

  // Input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rx_valid) begin
      wr_data <= rx_word;
    end
  end

  // Activity over the last 64 cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_timer <= 6'd0;
    end else if (rx_valid) begin
      idle_timer <= 6'd63;
    end else if (idle_timer != 6'd0) begin
      idle_timer <= idle_timer - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    rx_active <= rst | rx_valid | (idle_timer != 6'd0);
  end

endmodule
