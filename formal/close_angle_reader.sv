// ============================================================================
// close_angle_reader.sv
// Rotation reader with a free close-descriptor angle bit
// ============================================================================

// With ALTER set, the reader sees other_angle in place of bit FREE_BIT of the
// chip A angle whenever the descriptor is a close.
module close_angle_reader #(
  parameter bit ALTER    = 1'b0,
  parameter int FREE_BIT = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         desc_valid,
  input  logic         desc_close,
  input  logic [6:0]   desc_length,
  input  logic [1:0]   desc_angle_a,
  input  logic         other_angle,
  input  logic [1:0]   desc_angle_b,
  input  logic [1:0]   desc_op,
  input  logic [3:0]   desc_mask,
  input  logic         desc_last,
  input  logic         desc_incomplete,
  output logic         desc_pop,
  input  logic [7:0]   written,
  output logic [7:0]   freed,
  input  logic [3:0]   buffer_busy,
  output logic         buffer_claim,
  output logic [3:0]   buffer_claim_mask,
  output logic         read_valid,
  output logic [63:0]  read_address,
  input  logic         read_granted,
  input  logic [191:0] read_data,
  output logic         op_valid,
  input  logic         op_ready,
  output logic [1:0]   op_code,
  output logic [7:0]   op_address,
  output logic [191:0] op_counters,
  input  logic         acc_busy,
  input  logic         close_room,
  output logic         close_push,
  output logic [15:0]  close_window,
  output logic [6:0]   close_length,
  output logic         close_incomplete,
  output logic         close_empty,
  output logic         close_bad_config,
  output logic [3:0]   close_mask,
  output logic         held,
  output logic [2:0]   closes_queued,
  output logic         active
);

  logic [1:0] angle_a;

  always_comb begin
    angle_a = desc_angle_a;
    if (ALTER && desc_close) begin
      angle_a[FREE_BIT] = other_angle;
    end
  end

  rotation_reader u_reader (
    .desc_angle_a (angle_a),
    .*
  );

endmodule
