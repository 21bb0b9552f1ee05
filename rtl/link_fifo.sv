// ============================================================================
// link_fifo.sv
// Link word FIFO from the rx domain into the core
// ============================================================================

module link_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_rst,
  input  logic        rd_enable,
  input  logic        rd_flush,
  input  logic        rd_pop,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        rd_cleared,
  output logic        rd_rx_reset,
  input  logic        test_enable
);

  function automatic logic [4:0] to_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // --------------------------------------------------------------------------
  // rx domain
  // --------------------------------------------------------------------------

  logic              core_hold;
  logic              core_hold_synced;
  logic              wr_clear_next;
  logic              wr_clear;
  logic              wr_in_reset;
  logic [4:0]        read_gray;
  logic [4:0]        read_gray_synced;
  logic [4:0]        write_pointer;
  logic [4:0]        write_pointer_next;
  logic [4:0]        write_gray;
  logic              full;
  logic              write_accept;
  logic              storage_clk;
  logic [15:0][63:0] storage;

  // Clear state
  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_sync_core_hold (
    .clk (wr_clk),
    .rst (wr_rst),
    .d   (core_hold),
    .q   (core_hold_synced)
  );

  assign wr_clear_next = wr_rst | core_hold_synced;

  always_ff @(posedge wr_clk) begin
    wr_clear <= wr_clear_next;
  end

  always_ff @(posedge wr_clk) begin
    wr_in_reset <= wr_rst;
  end

  // Write pointer and full flag
  for (genvar i = 0; i < 5; i++) begin : g_sync_read
    sync_cell u_sync (
      .clk (wr_clk),
      .rst (wr_rst),
      .d   (read_gray[i]),
      .q   (read_gray_synced[i])
    );
  end

  assign full = write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]};
  assign write_accept = wr_valid & ~wr_clear & ~full;
  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_clear_next) begin
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
    end else if (write_accept) begin
      write_pointer <= write_pointer_next;
      write_gray <= to_gray(write_pointer_next);
    end
  end

  // Storage, one gate per slot behind the valid gate
  clock_gate u_storage_gate (
    .clk         (wr_clk),
    .enable      (wr_valid),
    .test_enable (test_enable),
    .gclk        (storage_clk)
  );

  for (genvar i = 0; i < 16; i++) begin : g_slot
    logic        slot_clk;
    logic [63:0] word;

    clock_gate u_slot_gate (
      .clk         (storage_clk),
      .enable      (write_accept && write_pointer[3:0] == 4'(i)),
      .test_enable (test_enable),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= wr_data;
    end

    assign storage[i] = word;
  end

  // --------------------------------------------------------------------------
  // core domain
  // --------------------------------------------------------------------------

  logic       rx_clear_synced;
  logic       core_clear;
  logic [4:0] write_gray_synced;
  logic [4:0] write_count;
  logic [4:0] read_address;
  logic [4:0] read_address_next;
  logic       available;
  logic       load;
  logic       output_clk;

  // Clear state
  always_ff @(posedge rd_clk) begin
    core_hold <= rd_rst | ~rd_enable;
  end

  sync_cell #(
    .RESET_VALUE (1'b1)
  ) u_sync_rx_clear (
    .clk (rd_clk),
    .rst (rd_rst),
    .d   (wr_clear),
    .q   (rx_clear_synced)
  );

  assign core_clear = core_hold | rx_clear_synced;
  assign rd_cleared = core_clear;

  sync_cell u_sync_rx_reset (
    .clk (rd_clk),
    .rst (rd_rst),
    .d   (wr_in_reset),
    .q   (rd_rx_reset)
  );

  // Write pointer view
  for (genvar i = 0; i < 5; i++) begin : g_sync_write
    sync_cell u_sync (
      .clk (rd_clk),
      .rst (rd_rst),
      .d   (write_gray[i]),
      .q   (write_gray_synced[i])
    );
  end

  // The extra register keeps a pointer that jumps on an rx clear from being
  // used before the clear itself is seen through its own synchronizer.
  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      write_count <= 5'd0;
    end else begin
      write_count <= from_gray(write_gray_synced);
    end
  end

  // Show-ahead read
  assign available = write_count != read_address;
  assign load = available & (~rd_valid | rd_pop);
  assign read_address_next = read_address + 5'd1;

  always_ff @(posedge rd_clk) begin
    if (rd_rst || core_clear) begin
      read_address <= 5'd0;
      read_gray <= 5'd0;
      rd_valid <= 1'b0;
    end else if (rd_flush) begin
      read_address <= write_count;
      read_gray <= to_gray(write_count);
      rd_valid <= 1'b0;
    end else if (load) begin
      read_address <= read_address_next;
      read_gray <= to_gray(read_address_next);
      rd_valid <= 1'b1;
    end else if (rd_pop) begin
      rd_valid <= 1'b0;
    end
  end

  clock_gate u_output_gate (
    .clk         (rd_clk),
    .enable      (load),
    .test_enable (test_enable),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rd_data <= storage[read_address[3:0]];
  end

endmodule
