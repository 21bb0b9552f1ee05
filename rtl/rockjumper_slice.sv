// ============================================================================
// rockjumper_slice.sv
// One link, two chips: rotation and accumulation slice
// ============================================================================

module rockjumper_slice #(
  parameter int ACC_ADDERS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         rx_valid,
  input  logic [63:0]  rx_word,
  output logic         rx_active,
  input  logic         cfg_enable,
  input  logic         cfg_mode,
  input  logic [6:0]   cfg_length,
  input  logic [11:0]  cfg_frames,
  input  logic [1:0]   cfg_angle_a,
  input  logic [1:0]   cfg_angle_b,
  input  logic         cfg_apply,
  input  logic [15:0]  cfg_apply_window,
  input  logic         seq_restart,
  input  logic         seq_read_start,
  output logic         status_busy,
  output logic         status_restart,
  output logic         status_rx_reset,
  output logic [15:0]  status_next_window,
  output logic         status_closed,
  output logic [15:0]  status_closed_window,
  output logic [6:0]   status_closed_length,
  output logic         status_incomplete,
  output logic         status_bad_config,
  output logic         status_overrun,
  input  logic         readout_ready,
  output logic         readout_valid,
  output logic [383:0] readout_data,
  output logic         readout_last,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  // Must equal the accumulator's read latency (request to data)
  localparam int ACC_READ_LATENCY = 6;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic         core_rst_n_synced;
  logic         core_rst;
  logic         rx_rst_n_synced;
  logic         rx_rst;

  logic         link_write_valid;
  logic [63:0]  link_write_data;
  logic         link_enable;
  logic         link_flush;
  logic         link_pop;
  logic         link_valid;
  logic [63:0]  link_data;
  logic         link_cleared;
  logic         link_rx_reset;

  logic         restart;
  logic [6:0]   frame_length;
  logic         frame_open;
  logic         frame_start;
  logic [6:0]   frame_start_length;
  logic         frame_accept;
  logic [6:0]   frame_base;
  logic         group_valid;
  logic         group_chip;
  logic [6:0]   group_index;
  logic [191:0] group_data;

  logic         write_valid;
  logic [7:0]   write_address;
  logic [191:0] write_data;
  logic [7:0]   written;
  logic         read_valid;
  logic [63:0]  read_address;
  logic         read_granted;
  logic [191:0] read_data;

  logic         desc_valid;
  logic         desc_close;
  logic [6:0]   desc_length;
  logic [1:0]   desc_angle_a;
  logic [1:0]   desc_angle_b;
  logic [1:0]   desc_op;
  logic [3:0]   desc_mask;
  logic         desc_last;
  logic         desc_incomplete;
  logic         desc_pop;
  logic [7:0]   freed;
  logic         reader_held;
  logic [2:0]   reader_closes;
  logic         reader_active;
  logic [3:0]   buffer_busy;
  logic         buffer_claim;
  logic [3:0]   buffer_claim_mask;

  logic         close_room;
  logic         close_push;
  logic [15:0]  close_window;
  logic [6:0]   close_length;
  logic         close_incomplete;
  logic         close_empty;
  logic         close_bad_config;
  logic [3:0]   close_mask;

  logic         op_valid;
  logic         op_ready;
  logic [1:0]   op_code;
  logic [7:0]   op_address;
  logic [191:0] op_counters;
  logic         acc_busy;
  logic         acc_clk;
  logic         acc_enable;
  logic         acc_read_valid;
  logic [7:0]   acc_read_address;
  logic [383:0] acc_read_data;
  logic         acc_in_flight;

  logic         readout_start;
  logic [6:0]   readout_length;
  logic         readout_empty;
  logic [3:0]   readout_mask;
  logic         readout_active;
  logic         readout_done;
  logic [3:0]   readout_done_mask;
  logic [3:0]   readout_holding_mask;

  // ==========================================================================
  // Resets
  // ==========================================================================

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (scan_en),
    .rst_n_out (core_rst_n_synced)
  );

  reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (scan_en),
    .rst_n_out (rx_rst_n_synced)
  );

  assign core_rst = ~core_rst_n_synced;
  assign rx_rst = ~rx_rst_n_synced;

  // ==========================================================================
  // Link
  // ==========================================================================

  link_input u_link_input (
    .clk       (rx_clk),
    .rst       (rx_rst),
    .rx_valid  (rx_valid),
    .rx_word   (rx_word),
    .wr_valid  (link_write_valid),
    .wr_data   (link_write_data),
    .rx_active (rx_active)
  );

  link_fifo u_link_fifo (
    .wr_clk      (rx_clk),
    .wr_rst      (rx_rst),
    .wr_valid    (link_write_valid),
    .wr_data     (link_write_data),
    .rd_clk      (core_clk),
    .rd_rst      (core_rst),
    .rd_enable   (link_enable),
    .rd_flush    (link_flush),
    .rd_pop      (link_pop),
    .rd_valid    (link_valid),
    .rd_data     (link_data),
    .rd_cleared  (link_cleared),
    .rd_rx_reset (link_rx_reset),
    .test_enable (scan_en)
  );

  deinterleave u_deinterleave (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .clear                (restart),
    .word_valid           (link_valid),
    .word_data            (link_data),
    .word_pop             (link_pop),
    .frame_length         (frame_length),
    .frame_open           (frame_open),
    .frame_start          (frame_start),
    .frame_length_latched (frame_start_length),
    .group_valid          (group_valid),
    .group_chip           (group_chip),
    .group_index          (group_index),
    .group_data           (group_data)
  );

  // ==========================================================================
  // Rotation
  // ==========================================================================

  rotation_writer u_writer (
    .clk           (core_clk),
    .rst           (core_rst),
    .clear         (restart),
    .group_valid   (group_valid),
    .group_chip    (group_chip),
    .group_index   (group_index),
    .group_data    (group_data),
    .frame_accept  (frame_accept),
    .frame_base    (frame_base),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .written       (written)
  );

  rotation_banks u_banks (
    .clk           (core_clk),
    .test_enable   (scan_en),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .read_granted  (read_granted),
    .read_data     (read_data)
  );

  rotation_reader u_reader (
    .clk               (core_clk),
    .rst               (core_rst),
    .clear             (restart),
    .desc_valid        (desc_valid),
    .desc_close        (desc_close),
    .desc_length       (desc_length),
    .desc_angle_a      (desc_angle_a),
    .desc_angle_b      (desc_angle_b),
    .desc_op           (desc_op),
    .desc_mask         (desc_mask),
    .desc_last         (desc_last),
    .desc_incomplete   (desc_incomplete),
    .desc_pop          (desc_pop),
    .written           (written),
    .freed             (freed),
    .buffer_busy       (buffer_busy),
    .buffer_claim      (buffer_claim),
    .buffer_claim_mask (buffer_claim_mask),
    .read_valid        (read_valid),
    .read_address      (read_address),
    .read_granted      (read_granted),
    .read_data         (read_data),
    .op_valid          (op_valid),
    .op_ready          (op_ready),
    .op_code           (op_code),
    .op_address        (op_address),
    .op_counters       (op_counters),
    .acc_busy          (acc_busy),
    .close_room        (close_room),
    .close_push        (close_push),
    .close_window      (close_window),
    .close_length      (close_length),
    .close_incomplete  (close_incomplete),
    .close_empty       (close_empty),
    .close_bad_config  (close_bad_config),
    .close_mask        (close_mask),
    .held              (reader_held),
    .closes_queued     (reader_closes),
    .active            (reader_active)
  );

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  // Every term is a register output or a function of register outputs, so
  // the enable settles early in the cycle ahead of the edge it opens.
  assign acc_enable = core_rst | op_valid | acc_busy | acc_in_flight;

  clock_gate u_acc_gate (
    .clk         (core_clk),
    .enable      (acc_enable),
    .test_enable (scan_en),
    .gclk        (acc_clk)
  );

  accumulator #(
    .ACC_ADDERS (ACC_ADDERS)
  ) u_accumulator (
    .clk           (acc_clk),
    .rst           (core_rst),
    .op_valid      (op_valid),
    .op_ready      (op_ready),
    .op_code       (op_code),
    .op_addr       (op_address),
    .op_counters   (op_counters),
    .rd_valid      (acc_read_valid),
    .rd_addr       (acc_read_address),
    .rd_data_valid (),
    .rd_data       (acc_read_data),
    .busy          (acc_busy)
  );

  // ==========================================================================
  // Readout
  // ==========================================================================

  readout_port #(
    .ACC_READ_LATENCY (ACC_READ_LATENCY)
  ) u_readout (
    .clk              (core_clk),
    .rst              (core_rst),
    .start            (readout_start),
    .start_length     (readout_length),
    .start_empty      (readout_empty),
    .start_mask       (readout_mask),
    .done             (readout_done),
    .done_mask        (readout_done_mask),
    .holding_mask     (readout_holding_mask),
    .active           (readout_active),
    .acc_read_valid   (acc_read_valid),
    .acc_read_address (acc_read_address),
    .acc_read_data    (acc_read_data),
    .acc_in_flight    (acc_in_flight),
    .readout_ready    (readout_ready),
    .readout_valid    (readout_valid),
    .readout_data     (readout_data),
    .readout_last     (readout_last)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  slice_control u_control (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .cfg_enable           (cfg_enable),
    .cfg_mode             (cfg_mode),
    .cfg_length           (cfg_length),
    .cfg_frames           (cfg_frames),
    .cfg_angle_a          (cfg_angle_a),
    .cfg_angle_b          (cfg_angle_b),
    .cfg_apply            (cfg_apply),
    .cfg_apply_window     (cfg_apply_window),
    .seq_restart          (seq_restart),
    .seq_read_start       (seq_read_start),
    .status_busy          (status_busy),
    .status_restart       (status_restart),
    .status_rx_reset      (status_rx_reset),
    .status_next_window   (status_next_window),
    .status_closed        (status_closed),
    .status_closed_window (status_closed_window),
    .status_closed_length (status_closed_length),
    .status_incomplete    (status_incomplete),
    .status_bad_config    (status_bad_config),
    .status_overrun       (status_overrun),
    .link_enable          (link_enable),
    .link_flush           (link_flush),
    .link_valid           (link_valid),
    .link_cleared         (link_cleared),
    .link_rx_reset        (link_rx_reset),
    .restart              (restart),
    .frame_length         (frame_length),
    .frame_open           (frame_open),
    .frame_start          (frame_start),
    .frame_start_length   (frame_start_length),
    .frame_accept         (frame_accept),
    .frame_base           (frame_base),
    .writer_active        (write_valid),
    .desc_valid           (desc_valid),
    .desc_close           (desc_close),
    .desc_length          (desc_length),
    .desc_angle_a         (desc_angle_a),
    .desc_angle_b         (desc_angle_b),
    .desc_op              (desc_op),
    .desc_mask            (desc_mask),
    .desc_last            (desc_last),
    .desc_incomplete      (desc_incomplete),
    .desc_pop             (desc_pop),
    .freed                (freed),
    .reader_held          (reader_held),
    .reader_closes        (reader_closes),
    .reader_active        (reader_active),
    .buffer_claim         (buffer_claim),
    .buffer_claim_mask    (buffer_claim_mask),
    .buffer_busy          (buffer_busy),
    .close_push           (close_push),
    .close_window         (close_window),
    .close_length         (close_length),
    .close_incomplete     (close_incomplete),
    .close_empty          (close_empty),
    .close_bad_config     (close_bad_config),
    .close_mask           (close_mask),
    .close_room           (close_room),
    .readout_start        (readout_start),
    .readout_length       (readout_length),
    .readout_empty        (readout_empty),
    .readout_mask         (readout_mask),
    .readout_active       (readout_active),
    .readout_in_flight    (acc_in_flight),
    .readout_done         (readout_done),
    .readout_done_mask    (readout_done_mask),
    .readout_holding_mask (readout_holding_mask),
    .acc_busy             (acc_busy)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The chains are stitched in the layout flow
  assign scan_out = 5'b00000;

endmodule
