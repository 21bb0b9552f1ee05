// ============================================================================
// rotation_writer.sv
// Ring position and skewed write crossbar
// ============================================================================

module rotation_writer (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         group_valid,
  input  logic         group_chip,
  input  logic [6:0]   group_index,
  input  logic [191:0] group_data,
  input  logic         frame_accept,
  input  logic [6:0]   frame_base,
  output logic         write_valid,
  output logic [7:0]   write_address,
  output logic [191:0] write_data,
  output logic [7:0]   written
);

  logic [6:0]       position;
  logic [2:0]       rotation;
  logic [7:0][2:0]  column;
  logic [7:0][23:0] bank_pixel;
  logic             write_chip;

  // Ring position of the group
  assign position = frame_base + group_index;
  assign rotation = position[4:2];

  // Pixel column c goes to bank (p/4 + c) mod 8
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      column[j] = 3'(j) - rotation;
      bank_pixel[j] = group_data[24 * column[j] +: 24];
    end
  end

  // Crossbar register
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= group_valid & frame_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid && frame_accept) begin
      write_address <= {group_chip, position};
      write_data <= bank_pixel;
      write_chip <= group_chip;
    end
  end

  // Positions written for both chips
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      written <= 8'd0;
    end else if (write_valid && write_chip) begin
      written <= written + 8'd1;
    end
  end

endmodule
