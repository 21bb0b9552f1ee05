// ============================================================================
// rotation_banks.sv
// Eight single-port rotation banks behind a clock gate
// ============================================================================

module rotation_banks (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic [191:0] write_data,
  input  logic         read_valid,
  input  logic [63:0]  read_address,
  output logic         read_granted,
  output logic [191:0] read_data
);

  logic        bank_clk;
  logic        access;
  logic [31:0] bank_rdata [8];

  // Writes take the cycle, a read waits for a cycle with no write
  assign access = write_valid | read_valid;
  assign read_granted = read_valid & ~write_valid;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_enable),
    .gclk        (bank_clk)
  );

  for (genvar j = 0; j < 8; j++) begin : g_bank
    logic [7:0] address;

    assign address = write_valid ? write_address : read_address[8 * j +: 8];

    sram_256x32 u_sram (
      .clk   (bank_clk),
      .ce    (access),
      .we    (write_valid),
      .addr  (address),
      .wdata ({8'd0, write_data[24 * j +: 24]}),
      .rdata (bank_rdata[j])
    );

    assign read_data[24 * j +: 24] = bank_rdata[j][23:0];
  end

endmodule
