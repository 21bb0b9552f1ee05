// ============================================================================
// accumulator_props.sv
// Refinement harness for the accumulator pipeline
// ============================================================================

module accumulator_props #(
  parameter int ACC_ADDERS = 16
) (
  input logic         clk,
  input logic         rst,
  input logic         op_valid,
  input logic [1:0]   op_code,
  input logic [7:0]   op_addr,
  input logic [191:0] op_counters,
  input logic         rd_valid,
  input logic [7:0]   rd_addr
);

  localparam int EARLY_LANES = ACC_ADDERS;
  localparam int LATE_LANES  = 16 - ACC_ADDERS;
  localparam int READ_DELAY  = 4;
  localparam int RD_LATENCY  = 6;

  localparam logic [1:0] OP_ADD        = 2'd1;
  localparam logic [1:0] OP_MERGE_HIGH = 2'd2;

  // ==========================================================================
  // Design under proof
  // ==========================================================================

  logic         op_ready;
  logic         rd_data_valid;
  logic [383:0] rd_data;
  logic         busy;

  accumulator #(
    .ACC_ADDERS (ACC_ADDERS)
  ) u_dut (
    .clk           (clk),
    .rst           (rst),
    .op_valid      (op_valid),
    .op_ready      (op_ready),
    .op_code       (op_code),
    .op_addr       (op_addr),
    .op_counters   (op_counters),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .busy          (busy)
  );

  // ==========================================================================
  // Tracked word
  // ==========================================================================

  // The tracked address is a register without reset that keeps its value, so
  // the solver picks it freely and a proof for it holds for every address.
  // All three bank models track the same one.
  logic [7:0] tracked_address;

  always_ff @(posedge clk) begin
    tracked_address <= tracked_address;
  end

  logic [383:0] bank_word;
  logic [383:0] bank_next;

  assign bank_word = {u_dut.g_bank[2].u_bank.tracked_word,
                      u_dut.g_bank[1].u_bank.tracked_word,
                      u_dut.g_bank[0].u_bank.tracked_word};
  assign bank_next = {u_dut.g_bank[2].u_bank.tracked_next,
                      u_dut.g_bank[1].u_bank.tracked_next,
                      u_dut.g_bank[0].u_bank.tracked_next};

  always_comb begin
    assume (u_dut.g_bank[0].u_bank.tracked_address == tracked_address);
    assume (u_dut.g_bank[1].u_bank.tracked_address == tracked_address);
    assume (u_dut.g_bank[2].u_bank.tracked_address == tracked_address);
  end

  // Checks start after the first reset
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_done <= 1'b1;
    end
  end

  always_comb begin
    assume (reset_done || rst);
  end

  // ==========================================================================
  // Witness: one operation at a time
  // ==========================================================================

  logic         accept;
  logic         hit;
  logic         op_rmw;
  logic [383:0] witness;

  assign accept = op_valid && op_ready;
  assign hit    = accept && (op_addr == tracked_address);
  assign op_rmw = (op_code == OP_ADD) || (op_code == OP_MERGE_HIGH);

  accumulator_reference u_reference (
    .clk             (clk),
    .rst             (rst),
    .reset_word      (bank_next),
    .tracked_address (tracked_address),
    .op_accept       (accept),
    .op_code         (op_code),
    .op_addr         (op_addr),
    .op_counters     (op_counters),
    .word            (witness)
  );

  // ==========================================================================
  // Stage abstraction
  // ==========================================================================

  // Each stage keeps the tracked operation's code, counters and the witness
  // word before it. Write-only operations write back in stage 1, and
  // read-modify-write operations in stage 3 unless a younger write-only
  // operation on the word overtook them.
  logic         m1_valid;
  logic         m1_rmw;
  logic [1:0]   m1_code;
  logic [191:0] m1_counters;
  logic [383:0] m1_before;
  logic [383:0] m1_after;

  logic         m2_valid;
  logic         m2_cancel;
  logic [1:0]   m2_code;
  logic [191:0] m2_counters;
  logic [383:0] m2_before;
  logic [383:0] m2_after;

  logic         m3_valid;
  logic         m3_cancel;
  logic [1:0]   m3_code;
  logic [191:0] m3_counters;
  logic [383:0] m3_before;
  logic [383:0] m3_after;

  logic         cancel;

  assign cancel = m1_valid && m1_rmw && hit && !op_rmw;

  always_ff @(posedge clk) begin
    m1_valid    <= !rst && hit;
    m1_rmw      <= op_rmw;
    m1_code     <= op_code;
    m1_counters <= op_counters;
    m1_before   <= witness;

    m2_valid    <= !rst && m1_valid && m1_rmw;
    m2_cancel   <= cancel;
    m2_code     <= m1_code;
    m2_counters <= m1_counters;
    m2_before   <= m1_before;

    m3_valid    <= !rst && m2_valid;
    m3_cancel   <= m2_cancel;
    m3_code     <= m2_code;
    m3_counters <= m2_counters;
    m3_before   <= m2_before;
  end

  accumulator_operation u_after1 (
    .code     (m1_code),
    .word     (m1_before),
    .counters (m1_counters),
    .result   (m1_after)
  );

  accumulator_operation u_after2 (
    .code     (m2_code),
    .word     (m2_before),
    .counters (m2_counters),
    .result   (m2_after)
  );

  accumulator_operation u_after3 (
    .code     (m3_code),
    .word     (m3_before),
    .counters (m3_counters),
    .result   (m3_after)
  );

  // ==========================================================================
  // Bank abstraction: witness delayed to the write-back
  // ==========================================================================

  logic         land_load;
  logic         land_rmw;
  logic         land;
  logic [383:0] land_word;
  logic [383:0] bank_reference;

  assign land_load = m1_valid && !m1_rmw;
  assign land_rmw  = m3_valid && !m3_cancel;
  assign land      = land_load || land_rmw;
  assign land_word = land_load ? m1_after : m3_after;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_reference <= bank_next;
    end else if (land) begin
      bank_reference <= land_word;
    end
  end

  // ==========================================================================
  // Readout abstraction
  // ==========================================================================

  logic [RD_LATENCY-1:0] rd_pending;
  logic [RD_LATENCY-1:0] rd_tracked;
  logic [383:0]          rd_expect [RD_LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_pending <= '0;
      rd_tracked <= '0;
    end else begin
      rd_pending <= {rd_pending[RD_LATENCY-2:0], rd_valid};
      rd_tracked <= {rd_tracked[RD_LATENCY-2:0], rd_valid && (rd_addr == tracked_address)};
    end
  end

  always_ff @(posedge clk) begin
    rd_expect[0] <= witness;
    for (int i = 1; i < RD_LATENCY; i++) begin
      rd_expect[i] <= rd_expect[i-1];
    end
  end

  // ==========================================================================
  // Environment
  // ==========================================================================

  // The readout never reads a word with an operation in flight, and no
  // operation is issued on a word between its readout request and the bank
  // read.
  always_comb begin
    if (!rst && rd_valid && (rd_addr == tracked_address)) begin
      assume (!m1_valid && !m2_valid && !m3_valid && !hit);
    end
    if (!rst && hit) begin
      assume (rd_tracked[READ_DELAY-2:0] == '0);
    end
  end

  // ==========================================================================
  // Guarantees
  // ==========================================================================

  logic bank_tracked_write;

  assign bank_tracked_write = u_dut.bank_enable
                           && u_dut.bank_write
                           && (u_dut.bank_address == tracked_address);

  always_comb begin
    if (reset_done) begin
      // one bank access per cycle
      assert (3'(u_dut.readout_read) + 3'(u_dut.rmw_write) + 3'(u_dut.load_write) + 3'(u_dut.rmw_read) <= 3'd1);

      // write-back equals the witness
      assert (bank_tracked_write == land);
      if (land) begin
        assert (u_dut.write_word == land_word);
      end

      // readout timing and data
      assert (rd_data_valid == rd_pending[RD_LATENCY-1]);
      if (rd_tracked[RD_LATENCY-1]) begin
        assert (rd_data == rd_expect[RD_LATENCY-1]);
      end
    end
  end

  // ==========================================================================
  // Abstraction checks
  // ==========================================================================

  // Bank contents against the delayed witness
  always_comb begin
    if (reset_done) begin
      assert (bank_word == bank_reference);
    end
  end

  // Witness against the youngest operation in flight
  always_comb begin
    if (reset_done) begin
      if (m1_valid) begin
        assert (witness == m1_after);
      end else if (m2_valid) begin
        assert (witness == m2_after);
      end else if (m3_valid && !m3_cancel) begin
        assert (witness == m3_after);
      end else begin
        assert (witness == bank_reference);
      end
    end
  end

  // Operand paths: bank read and forwarded sum
  always_comb begin
    if (reset_done && m1_valid && m1_rmw) begin
      assert (!m2_valid);
      assert (u_dut.s1_forward == m3_valid);
      if (m3_valid && !m3_cancel) begin
        assert (m1_before == m3_after);
      end else begin
        assert (m1_before == bank_reference);
      end
      if (u_dut.capture_forward) begin
        assert (u_dut.rmw_word == m1_before);
      end else begin
        assert (u_dut.bank_read == m1_before);
      end
    end
    if (reset_done && m2_valid) begin
      assert (m2_before == bank_reference);
      assert (u_dut.bank_word == m2_before);
    end
    if (reset_done && m3_valid) begin
      assert (u_dut.early_sum == m3_after[24*EARLY_LANES-1:0]);
      if (!m3_cancel) begin
        assert (m3_before == bank_reference);
      end
    end
  end

  // Late lanes moved down for stage 3
  if (LATE_LANES > 0) begin : g_late_check
    always_comb begin
      if (reset_done && m3_valid) begin
        assert (u_dut.bank_word[24*LATE_LANES-1:0] == m3_before[383 -: 24*LATE_LANES]);
        assert (u_dut.s2_counters[12*LATE_LANES-1:0] == m3_counters[191 -: 12*LATE_LANES]);
        assert (u_dut.g_late.late_merge == (m3_code == OP_MERGE_HIGH));
      end
    end
  end

  // Pipeline registers against the stage abstraction
  always_comb begin
    if (reset_done) begin
      assert (m1_valid == (u_dut.s1_valid && (u_dut.s1_addr == tracked_address)));
      assert (m2_valid == (u_dut.s2_valid && (u_dut.s2_addr == tracked_address)));
      assert (m3_valid == (u_dut.s3_valid && (u_dut.s3_addr == tracked_address)));
      if (m1_valid) begin
        assert (u_dut.s1_rmw == m1_rmw);
        assert (u_dut.s1_high == m1_code[1]);
        assert (u_dut.s1_counters == m1_counters);
      end
      if (m2_valid) begin
        assert (m2_code == OP_ADD || m2_code == OP_MERGE_HIGH);
        assert (u_dut.s2_merge == (m2_code == OP_MERGE_HIGH));
        assert (u_dut.s2_cancel == m2_cancel);
        assert (u_dut.s2_counters == m2_counters);
      end
      if (m3_valid) begin
        assert (m3_code == OP_ADD || m3_code == OP_MERGE_HIGH);
        assert (u_dut.s3_cancel == m3_cancel);
      end
    end
  end

  // Slot invariants of the issue rules
  always_comb begin
    if (reset_done) begin
      assert (!(u_dut.s1_valid && u_dut.s1_rmw && u_dut.s2_valid));
      assert (!(u_dut.s2_valid && u_dut.s3_valid));
      assert (!(u_dut.s1_valid && !u_dut.s1_rmw && u_dut.s3_valid));
      assert (!(u_dut.readout_pending[2] && u_dut.s2_valid));
      assert (!(u_dut.readout_pending[1] && u_dut.s1_valid && u_dut.s1_rmw));
      assert (!(u_dut.readout_pending[4] && u_dut.s1_valid && u_dut.s1_rmw));
      assert (!(u_dut.readout_pending[4] && u_dut.s2_valid));
    end
  end

  // Readout pipeline
  always_comb begin
    if (reset_done) begin
      assert (u_dut.readout_pending == rd_pending);
      assert ((rd_tracked & ~rd_pending) == '0);
      for (int i = 0; i < READ_DELAY; i++) begin
        if (rd_tracked[i]) begin
          assert (u_dut.readout_address[i] == tracked_address);
          assert (rd_expect[i] == bank_reference);
          assert (!m1_valid && !m2_valid && !m3_valid);
        end
      end
      if (rd_tracked[READ_DELAY]) begin
        assert (u_dut.bank_read == rd_expect[READ_DELAY]);
      end
    end
  end

endmodule
