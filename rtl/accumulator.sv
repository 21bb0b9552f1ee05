// ============================================================================
// accumulator.sv
// Read-modify-write accumulator with forwarding
// ============================================================================

module accumulator #(
  parameter int ACC_ADDERS = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [1:0]   op_code,
  input  logic [7:0]   op_addr,
  input  logic [191:0] op_counters,
  input  logic         rd_valid,
  input  logic [7:0]   rd_addr,
  output logic         rd_data_valid,
  output logic [383:0] rd_data,
  output logic         busy
);

  // ==========================================================================
  // Parameters
  // ==========================================================================

  // Lanes 0 to ACC_ADDERS-1 are added in stage 2, the rest in stage 3 on the
  // same adders.
  localparam int LANES       = 16;
  localparam int EARLY_LANES = ACC_ADDERS;
  localparam int LATE_LANES  = LANES - ACC_ADDERS;
  localparam int READ_DELAY  = 4;
  localparam int RD_LATENCY  = READ_DELAY + 2;

  localparam logic [1:0] OP_ADD        = 2'd1;
  localparam logic [1:0] OP_MERGE_HIGH = 2'd2;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic                  op_rmw;
  logic                  rmw_ready;
  logic                  write_ready;
  logic                  op_accept;
  logic                  forward_hit;
  logic                  cancel_hit;

  logic [RD_LATENCY-1:0] readout_pending;
  logic [7:0]            readout_address [READ_DELAY];
  logic                  readout_read;
  logic                  readout_capture;

  logic                  s1_valid;
  logic                  s1_rmw;
  logic                  s1_high;
  logic                  s1_forward;
  logic [7:0]            s1_addr;
  logic [191:0]          s1_counters;

  logic                  s2_valid;
  logic                  s2_merge;
  logic                  s2_cancel;
  logic [7:0]            s2_addr;
  logic [191:0]          s2_counters;

  logic                  s3_valid;
  logic                  s3_cancel;
  logic [7:0]            s3_addr;
  logic [24*EARLY_LANES-1:0] early_sum;

  logic [383:0]          bank_word;
  logic [383:0]          bank_read;
  logic [383:0]          rmw_word;
  logic [383:0]          load_word;
  logic [383:0]          write_word;
  logic                  capture_forward;
  logic                  capture_enable;

  logic                  rmw_read;
  logic                  rmw_write;
  logic                  load_write;
  logic                  bank_enable;
  logic                  bank_write;
  logic [7:0]            bank_address;

  logic                  unit_merge    [ACC_ADDERS];
  logic [24*ACC_ADDERS-1:0] unit_result;

  // ==========================================================================
  // Issue
  // ==========================================================================

  // Bank slots relative to the issue cycle t: a read-modify-write operation
  // reads at t and writes at t+3, a write-only operation writes at t+1, and a
  // readout read is made 4 cycles after its request. An operation issues only
  // when its slots are free. Read-modify-write operations also issue at least
  // two cycles apart, because stages 2 and 3 share the adders, and keep t+1
  // free of readout reads, because the late lanes use the captured word until
  // t+3. Both rules apply at every ACC_ADDERS, so the issue timing does not
  // depend on it.
  assign op_rmw = (op_code == OP_ADD) || (op_code == OP_MERGE_HIGH);

  assign rmw_ready = !rst
                   && !s1_valid
                   && !s3_valid
                   && !readout_pending[0]
                   && !readout_pending[2]
                   && !readout_pending[3];

  assign write_ready = !rst
                     && !s2_valid
                     && !readout_pending[2];

  assign op_ready  = op_rmw ? rmw_ready : write_ready;
  assign op_accept = op_valid && op_ready;

  // Forwarding and cancel compares. A write-only operation issued right after
  // a read-modify-write operation on the same word lands first, so the older
  // write-back is cancelled.
  assign forward_hit = s2_valid && (s2_addr == op_addr);
  assign cancel_hit  = op_accept && !op_rmw && s1_valid && s1_rmw && (s1_addr == op_addr);

  // ==========================================================================
  // Readout schedule
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      readout_pending <= '0;
    end else begin
      readout_pending <= {readout_pending[RD_LATENCY-2:0], rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    readout_address[0] <= rd_addr;
    for (int i = 1; i < READ_DELAY; i++) begin
      readout_address[i] <= readout_address[i-1];
    end
  end

  assign readout_read    = readout_pending[READ_DELAY-1];
  assign readout_capture = readout_pending[READ_DELAY];
  assign rd_data_valid   = readout_pending[RD_LATENCY-1];
  assign rd_data         = bank_word;

  // ==========================================================================
  // Stage 1: operation register, write-only write-back
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= op_accept;
    end
  end

  // Code bit 1 selects merge high over add, and load high over load
  always_ff @(posedge clk) begin
    if (op_accept) begin
      s1_rmw      <= op_rmw;
      s1_high     <= op_code[1];
      s1_forward  <= forward_hit;
      s1_addr     <= op_addr;
      s1_counters <= op_counters;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_load
    logic [11:0] counter;
    assign counter = s1_counters[12*lane +: 12];
    assign load_word[24*lane +: 24] = s1_high ? {counter, 12'b0} : {12'b0, counter};
  end

  // ==========================================================================
  // Capture
  // ==========================================================================

  // A read-modify-write operation issued two cycles after another one on the
  // same word reads the bank one cycle before that write lands, so it takes
  // the result of stage 3 instead of the bank word.
  assign capture_forward = s1_valid && s1_rmw && s1_forward;
  assign capture_enable  = (s1_valid && s1_rmw) || readout_capture;

  // After stage 2 the late lanes of the word and the counters move down to
  // the positions of the first adders, which then serve them in stage 3.
  // Both registers are free in that cycle because read-modify-write
  // operations issue at least two cycles apart.
  if (LATE_LANES > 0) begin : g_shift
    always_ff @(posedge clk) begin
      if (capture_enable) begin
        bank_word <= capture_forward ? rmw_word : bank_read;
      end else if (s2_valid) begin
        bank_word[24*LATE_LANES-1:0] <= bank_word[383 -: 24*LATE_LANES];
      end
    end

    always_ff @(posedge clk) begin
      if (s1_valid && s1_rmw) begin
        s2_counters <= s1_counters;
      end else if (s2_valid) begin
        s2_counters[12*LATE_LANES-1:0] <= s2_counters[191 -: 12*LATE_LANES];
      end
    end
  end else begin : g_no_shift
    always_ff @(posedge clk) begin
      if (capture_enable) begin
        bank_word <= capture_forward ? rmw_word : bank_read;
      end
    end

    always_ff @(posedge clk) begin
      if (s1_valid && s1_rmw) begin
        s2_counters <= s1_counters;
      end
    end
  end

  // ==========================================================================
  // Stage 2: early lanes
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && s1_rmw;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid && s1_rmw) begin
      s2_merge  <= s1_high;
      s2_cancel <= cancel_hit;
      s2_addr   <= s1_addr;
    end
  end

  // ==========================================================================
  // Stage 3: late lanes, read-modify-write write-back
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_cancel <= s2_cancel;
      s3_addr   <= s2_addr;
      early_sum <= unit_result;
    end
  end

  if (LATE_LANES > 0) begin : g_late
    logic late_merge;

    always_ff @(posedge clk) begin
      if (s2_valid) begin
        late_merge <= s2_merge;
      end
    end

    assign rmw_word = {unit_result[24*LATE_LANES-1:0], early_sum};
  end else begin : g_no_late
    assign rmw_word = early_sum;
  end

  // ==========================================================================
  // Lane units
  // ==========================================================================

  // Stage 2 and stage 3 never hold operations in the same cycle, so the
  // first units serve the late lanes while stage 3 is occupied.
  for (genvar k = 0; k < ACC_ADDERS; k++) begin : g_unit
    logic [23:0] operand;
    logic [11:0] counter;

    assign operand = bank_word[24*k +: 24];
    assign counter = s2_counters[12*k +: 12];

    if (k < LATE_LANES) begin : g_shared
      assign unit_merge[k] = s3_valid ? g_late.late_merge : s2_merge;
    end else begin : g_single
      assign unit_merge[k] = s2_merge;
    end

    assign unit_result[24*k +: 24] = unit_merge[k] ? {counter, operand[11:0]} : operand + {12'b0, counter};
  end

  // ==========================================================================
  // Bank port
  // ==========================================================================

  assign rmw_read   = op_accept && op_rmw;
  assign rmw_write  = s3_valid && !s3_cancel;
  assign load_write = s1_valid && !s1_rmw;
  assign bank_write = rmw_write || load_write;
  assign bank_enable = bank_write || rmw_read || readout_read;
  assign write_word = load_write ? load_word : rmw_word;

  always_comb begin
    if (readout_read) begin
      bank_address = readout_address[READ_DELAY-1];
    end else if (rmw_write) begin
      bank_address = s3_addr;
    end else if (load_write) begin
      bank_address = s1_addr;
    end else begin
      bank_address = op_addr;
    end
  end

  for (genvar j = 0; j < 3; j++) begin : g_bank
    sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_enable),
      .we    (bank_write),
      .addr  (bank_address),
      .wdata (write_word[128*j +: 128]),
      .rdata (bank_read[128*j +: 128])
    );
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  assign busy = s1_valid || s2_valid || s3_valid;

endmodule
