// ============================================================================
// readout_port.sv
// Closed window readout with fixed request latency
// ============================================================================

module readout_port #(
  parameter int ACC_READ_LATENCY = 7
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  input  logic [6:0]   start_length,
  input  logic         start_empty,
  input  logic [3:0]   start_mask,
  output logic         done,
  output logic [3:0]   done_mask,
  output logic [3:0]   holding_mask,
  output logic         active,

  output logic         acc_read_valid,
  output logic [7:0]   acc_read_address,
  input  logic [383:0] acc_read_data,
  output logic         acc_in_flight,

  input  logic         readout_ready,
  output logic         readout_valid,
  output logic [383:0] readout_data,
  output logic         readout_last
);

  // Request register to output register, so that the pin-to-pin latency is
  // ten cycles with the two slice-edge registers included.
  localparam int TAG_STAGES = 8;
  localparam int ISSUE_STAGE = TAG_STAGES - 1 - ACC_READ_LATENCY;

  logic       ready;
  logic       window_active;
  logic [8:0] remaining;
  logic       chip;
  logic [6:0] index;
  logic [6:0] length;
  logic [1:0] base_high;
  logic       empty;
  logic [3:0] mask;
  logic       request;

  logic [TAG_STAGES-1:0]      tag_valid;
  logic [TAG_STAGES-1:0]      tag_last;
  logic [TAG_STAGES-1:0]      tag_zero;
  logic [TAG_STAGES-1:0][3:0] tag_mask;
  logic [ISSUE_STAGE:0][7:0]  tag_address;

  // Edge register
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= readout_ready;
    end
  end

  // Word sequence: 2L words, chip A then chip B
  assign request = ready & window_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_active <= 1'b0;
    end else if (start && !window_active) begin
      window_active <= 1'b1;
    end else if (request && remaining == 9'd1) begin
      window_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start && !window_active) begin
      remaining <= {1'b0, start_length, 1'b0} + 9'd2;
      chip <= 1'b0;
      index <= 7'd0;
      length <= start_length;
      base_high[1] <= ~start_length[6] & (start_mask[2] | start_mask[3]);
      base_high[0] <= ~start_length[6] & ~start_length[5] & (start_mask[1] | start_mask[3]);
      empty <= start_empty;
      mask <= start_mask;
    end else if (request) begin
      remaining <= remaining - 9'd1;
      if (index == length) begin
        chip <= 1'b1;
        index <= 7'd0;
      end else begin
        index <= index + 7'd1;
      end
    end
  end

  // Request tags
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], request};
    end
  end

  always_ff @(posedge clk) begin
    tag_last <= {tag_last[TAG_STAGES-2:0], remaining == 9'd1};
    tag_zero <= {tag_zero[TAG_STAGES-2:0], empty};
    tag_mask <= {tag_mask[TAG_STAGES-2:0], mask};
  end

  always_ff @(posedge clk) begin
    tag_address[0] <= {chip, index[6:5] | base_high, index[4:0]};
    for (int s = 1; s <= ISSUE_STAGE; s++) begin
      tag_address[s] <= tag_address[s - 1];
    end
  end

  // Accumulator read
  assign acc_read_valid = tag_valid[ISSUE_STAGE] & ~tag_zero[ISSUE_STAGE];
  assign acc_read_address = tag_address[ISSUE_STAGE];
  assign acc_in_flight = |tag_valid;

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      readout_valid <= 1'b0;
      readout_last <= 1'b0;
    end else begin
      readout_valid <= tag_valid[TAG_STAGES-1];
      readout_last <= tag_valid[TAG_STAGES-1] & tag_last[TAG_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[TAG_STAGES-1]) begin
      if (tag_zero[TAG_STAGES-1]) begin
        readout_data <= '0;
      end else begin
        readout_data <= acc_read_data;
      end
    end
  end

  // Buffer release after its last word has left the banks
  assign done = tag_valid[TAG_STAGES-1] & tag_last[TAG_STAGES-1];
  assign done_mask = tag_mask[TAG_STAGES-1];
  assign active = window_active;

  always_comb begin
    holding_mask = window_active ? mask : 4'b0000;
    for (int s = 0; s < TAG_STAGES; s++) begin
      if (tag_valid[s] && tag_last[s]) begin
        holding_mask = holding_mask | tag_mask[s];
      end
    end
  end

endmodule
