// ============================================================================
// stream_fifo_equivalence.sv
// Equivalence harness of the stream FIFO against its reference
// ============================================================================

module stream_fifo_equivalence (
  input logic         clk,
  input logic         rst,
  input logic         test_enable,
  input logic         in_valid,
  input logic [255:0] in_data,
  input logic         in_last,
  input logic         in_user,
  input logic         tready
);

  // ==========================================================================
  // Both copies
  // ==========================================================================

  logic [9:0]   level;
  logic         tvalid;
  logic [255:0] tdata;
  logic         tlast;
  logic         tuser;

  logic [9:0]   reference_level;
  logic         reference_tvalid;
  logic [255:0] reference_tdata;
  logic         reference_tlast;
  logic         reference_tuser;

  stream_fifo u_dut (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_last     (in_last),
    .in_user     (in_user),
    .level       (level),
    .tvalid      (tvalid),
    .tdata       (tdata),
    .tlast       (tlast),
    .tuser       (tuser),
    .tready      (tready)
  );

  stream_fifo_reference u_reference (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_last     (in_last),
    .in_user     (in_user),
    .level       (reference_level),
    .tvalid      (reference_tvalid),
    .tdata       (reference_tdata),
    .tlast       (reference_tlast),
    .tuser       (reference_tuser),
    .tready      (tready)
  );

  // ==========================================================================
  // Start from reset
  // ==========================================================================

  // Both copies power up alike, so the registers that they share start
  // equal. Reset is held until a clock edge has taken it.
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_done <= 1'b1;
    end
  end

  always_comb begin
    assume (reset_done || rst);
    if (!reset_done) begin
      assume (u_dut.accepted == u_reference.accepted);
      assume (u_dut.buffer_bank == u_reference.buffer_bank);
      assume (u_dut.read_pointer == u_reference.read_pointer);
      assume (u_dut.inflight == u_reference.inflight);
      assume (u_dut.inflight_bank == u_reference.inflight_bank);
      assume (u_dut.out_write == u_reference.out_write);
      assume (u_dut.buffer_address == u_reference.buffer_address);
      assume (u_dut.buffer_word == u_reference.buffer_word);
      assume (u_dut.out_word[0] == u_reference.out_word[0]);
      assume (u_dut.out_word[1] == u_reference.out_word[1]);
      assume (u_dut.out_word[2] == u_reference.out_word[2]);
    end
  end

  // Shared banks
  always_comb begin
    assume (u_dut.bank_rdata[0] == u_reference.bank_rdata[0]);
    assume (u_dut.bank_rdata[1] == u_reference.bank_rdata[1]);
  end

  // ==========================================================================
  // Ports and bank accesses
  // ==========================================================================

  always_comb begin
    if (reset_done) begin
      assert (tvalid == reference_tvalid);
      assert (tdata == reference_tdata);
      assert (tlast == reference_tlast);
      assert (tuser == reference_tuser);
      assert (level == reference_level);
      assert (u_dut.bank_ce == u_reference.bank_ce);
      assert (u_dut.bank_we == u_reference.bank_we);
      assert (u_dut.bank_addr[0] == u_reference.bank_addr[0]);
      assert (u_dut.bank_addr[1] == u_reference.bank_addr[1]);
      assert (u_dut.bank_wdata[0] == u_reference.bank_wdata[0]);
      assert (u_dut.bank_wdata[1] == u_reference.bank_wdata[1]);
    end
  end

  // ==========================================================================
  // State correspondence
  // ==========================================================================

  // The registers ahead of the output are the same in both copies. The
  // output state of the reference equals the view that the new copy forms
  // through its pop registers.
  always_comb begin
    if (reset_done) begin
      assert (u_dut.busy == u_reference.busy);
      assert (u_dut.accepted == u_reference.accepted);
      assert (u_dut.buffer_bank == u_reference.buffer_bank);
      assert (u_dut.buffer_address == u_reference.buffer_address);
      assert (u_dut.buffer_word == u_reference.buffer_word);
      assert (u_dut.read_pointer == u_reference.read_pointer);
      assert (u_dut.inflight == u_reference.inflight);
      assert (u_dut.inflight_bank == u_reference.inflight_bank);
      assert (u_dut.out_write == u_reference.out_write);
      assert (u_dut.out_word[0] == u_reference.out_word[0]);
      assert (u_dut.out_word[1] == u_reference.out_word[1]);
      assert (u_dut.out_word[2] == u_reference.out_word[2]);
      assert (u_dut.popped == u_reference.popped);
      assert (u_dut.popped_lane == {8{u_dut.popped}});
      assert (u_dut.current_valid == u_reference.out_valid);
      assert (u_dut.current_read == u_reference.out_read);
      assert (u_dut.current_select == u_reference.out_select);
    end
  end

  // ==========================================================================
  // Reference output registers
  // ==========================================================================

  // The held beats run from the read pointer up to the write pointer, and
  // with the read in flight they never exceed three. A beat in flight
  // therefore never lands on the beat that a transfer is taking.
  logic [2:0] read_next;
  logic [2:0] read_after_next;
  logic [2:0] held_count;

  assign read_next = {u_reference.out_read[1:0], u_reference.out_read[2]};
  assign read_after_next = {read_next[1:0], read_next[2]};
  assign held_count = 3'(u_reference.out_valid[0]) + 3'(u_reference.out_valid[1])
                    + 3'(u_reference.out_valid[2]) + 3'(u_reference.inflight);

  always_comb begin
    if (reset_done) begin
      assert (u_reference.out_read == 3'b001 || u_reference.out_read == 3'b010
              || u_reference.out_read == 3'b100);
      assert (u_reference.out_select == {8{u_reference.out_read}});
      assert (held_count <= 3'd3);
      if (u_reference.out_write == u_reference.out_read) begin
        assert (u_reference.out_valid == 3'b000 || u_reference.out_valid == 3'b111);
      end else if (u_reference.out_write == read_next) begin
        assert (u_reference.out_valid == u_reference.out_read);
      end else begin
        assert (u_reference.out_write == read_after_next);
        assert (u_reference.out_valid == (u_reference.out_read | read_next));
      end
    end
  end

endmodule
