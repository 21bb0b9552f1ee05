// ============================================================================
// rockjumper.sv
// Rockjumper-FPP top level
// ============================================================================

module rockjumper (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [3:0]   rx_clk,
  input  logic [3:0]   rx_rst_n,
  input  logic [3:0]   rx_valid,
  input  logic [255:0] rx_word,

  output logic [255:0] axis_low_tdata,
  output logic         axis_low_tvalid,
  input  logic         axis_low_tready,
  output logic         axis_low_tlast,
  output logic         axis_low_tuser,
  output logic [255:0] axis_high_tdata,
  output logic         axis_high_tvalid,
  input  logic         axis_high_tready,
  output logic         axis_high_tlast,
  output logic         axis_high_tuser,

  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [21:0]  scan_in,
  output logic [21:0]  scan_out
);

  // Resets and clocks
  logic              core_reset_n;
  logic              apb_reset_n;
  logic              rst;
  logic              apb_rst;
  logic [3:0]        slot_clk;
  logic [3:0]        slot_clock_enable;
  logic              readout_clk;
  logic              readout_clock_enable;
  logic [3:0]        rx_active;
  logic [3:0]        rx_active_seen;

  // Register bus
  logic              bus_valid;
  logic              bus_write;
  logic [11:0]       bus_addr;
  logic [31:0]       bus_wdata;
  logic              bus_response;
  logic [31:0]       bus_rdata;
  logic              bus_error;

  // Configuration and status
  logic [3:0]        enable;
  logic              config_mode;
  logic [6:0]        config_length;
  logic [11:0]       config_frames;
  logic [15:0]       config_angle;
  logic              apply_request;
  logic              apply_pending;
  logic [15:0]       applied_window;
  logic [3:0]        overrun_event;
  logic [3:0]        restart_event;

  // Slice control and status
  logic [3:0]        cfg_enable;
  logic [3:0]        cfg_mode;
  logic [3:0][6:0]   cfg_length;
  logic [3:0][11:0]  cfg_frames;
  logic [3:0][1:0]   cfg_angle_a;
  logic [3:0][1:0]   cfg_angle_b;
  logic [3:0]        cfg_apply;
  logic [3:0][15:0]  cfg_apply_window;
  logic [3:0]        seq_restart;
  logic [3:0]        seq_read_start;
  logic [3:0]        status_busy;
  logic [3:0]        status_restart;
  logic [3:0]        status_rx_reset;
  logic [3:0][15:0]  status_next_window;
  logic [3:0]        status_closed;
  logic [3:0][15:0]  status_closed_window;
  logic [3:0][6:0]   status_closed_length;
  logic [3:0]        status_incomplete;
  logic [3:0]        status_bad_config;
  logic [3:0]        status_overrun;
  logic [3:0]        readout_ready;
  logic [3:0]        readout_valid;
  logic [3:0][383:0] readout_data;

  // Image hand-over
  logic              image_request;
  logic [15:0]       image_window;
  logic [3:0]        image_incomplete;
  logic              image_bad_config;
  logic [6:0]        image_length;
  logic              image_accept;
  logic [3:0]        present;
  logic              restart;
  logic              collector_busy;
  logic              image_done;
  logic [15:0]       done_window;
  logic [3:0]        done_incomplete;
  logic [3:0]        done_absent;
  logic              done_bad_config;

  // Readout path
  logic              word_valid;
  logic [383:0]      word_data;
  logic              word_first;
  logic              word_last;
  logic              beat_valid;
  logic [255:0]      low_data;
  logic [255:0]      high_data;
  logic              beat_last;
  logic              beat_user;
  logic [9:0]        level_low;
  logic [9:0]        level_high;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (scan_en),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_clk),
    .rst_n_in  (apb_rst_n),
    .test_mode (scan_en),
    .rst_n_out (apb_reset_n)
  );

  assign rst = ~core_reset_n;
  assign apb_rst = ~apb_reset_n;

  // ==========================================================================
  // Slot clock gates and link activity
  // ==========================================================================

  clock_gate u_slot_gate0 (
    .clk         (core_clk),
    .enable      (slot_clock_enable[0]),
    .test_enable (scan_en),
    .gclk        (slot_clk[0])
  );

  clock_gate u_slot_gate1 (
    .clk         (core_clk),
    .enable      (slot_clock_enable[1]),
    .test_enable (scan_en),
    .gclk        (slot_clk[1])
  );

  clock_gate u_slot_gate2 (
    .clk         (core_clk),
    .enable      (slot_clock_enable[2]),
    .test_enable (scan_en),
    .gclk        (slot_clk[2])
  );

  clock_gate u_slot_gate3 (
    .clk         (core_clk),
    .enable      (slot_clock_enable[3]),
    .test_enable (scan_en),
    .gclk        (slot_clk[3])
  );

  sync_cell #(.RESET_VALUE(1'b1)) u_rx_active_sync0 (
    .clk (core_clk),
    .rst (rst),
    .d   (rx_active[0]),
    .q   (rx_active_seen[0])
  );

  sync_cell #(.RESET_VALUE(1'b1)) u_rx_active_sync1 (
    .clk (core_clk),
    .rst (rst),
    .d   (rx_active[1]),
    .q   (rx_active_seen[1])
  );

  sync_cell #(.RESET_VALUE(1'b1)) u_rx_active_sync2 (
    .clk (core_clk),
    .rst (rst),
    .d   (rx_active[2]),
    .q   (rx_active_seen[2])
  );

  sync_cell #(.RESET_VALUE(1'b1)) u_rx_active_sync3 (
    .clk (core_clk),
    .rst (rst),
    .d   (rx_active[3]),
    .q   (rx_active_seen[3])
  );

  // Readout path gate
  clock_gate u_readout_gate (
    .clk         (core_clk),
    .enable      (readout_clock_enable),
    .test_enable (scan_en),
    .gclk        (readout_clk)
  );

  // ==========================================================================
  // Register port
  // ==========================================================================

  apb_bridge u_apb_bridge (
    .apb_clk      (apb_clk),
    .apb_rst      (apb_rst),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk          (core_clk),
    .rst          (rst),
    .bus_valid    (bus_valid),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_response (bus_response),
    .bus_rdata    (bus_rdata),
    .bus_error    (bus_error)
  );

  register_file u_register_file (
    .clk              (core_clk),
    .rst              (rst),
    .bus_valid        (bus_valid),
    .bus_write        (bus_write),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_response     (bus_response),
    .bus_rdata        (bus_rdata),
    .bus_error        (bus_error),
    .enable           (enable),
    .config_mode      (config_mode),
    .config_length    (config_length),
    .config_frames    (config_frames),
    .config_angle     (config_angle),
    .apply_request    (apply_request),
    .apply_pending    (apply_pending),
    .applied_window   (applied_window),
    .overrun_event    (overrun_event),
    .restart_event    (restart_event),
    .image_done       (image_done),
    .image_window     (done_window),
    .image_incomplete (done_incomplete),
    .image_absent     (done_absent),
    .image_bad_config (done_bad_config)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  frame_sequencer u_frame_sequencer (
    .clk                  (core_clk),
    .rst                  (rst),
    .enable               (enable),
    .config_mode          (config_mode),
    .config_length        (config_length),
    .config_frames        (config_frames),
    .config_angle         (config_angle),
    .apply_request        (apply_request),
    .apply_pending        (apply_pending),
    .applied_window       (applied_window),
    .overrun_event        (overrun_event),
    .restart_event        (restart_event),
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
    .cfg_enable           (cfg_enable),
    .cfg_mode             (cfg_mode),
    .cfg_length           (cfg_length),
    .cfg_frames           (cfg_frames),
    .cfg_angle_a          (cfg_angle_a),
    .cfg_angle_b          (cfg_angle_b),
    .cfg_apply            (cfg_apply),
    .cfg_apply_window     (cfg_apply_window),
    .seq_restart          (seq_restart),
    .image_request        (image_request),
    .image_window         (image_window),
    .image_incomplete     (image_incomplete),
    .image_bad_config     (image_bad_config),
    .image_length         (image_length),
    .image_accept         (image_accept),
    .collector_busy       (collector_busy),
    .present              (present),
    .restart              (restart),
    .rx_active            (rx_active_seen),
    .slot_clock_enable    (slot_clock_enable),
    .readout_clock_enable (readout_clock_enable)
  );

  // ==========================================================================
  // Readout path
  // ==========================================================================

  readout_collector u_readout_collector (
    .clk              (readout_clk),
    .rst              (rst),
    .image_request    (image_request),
    .image_window     (image_window),
    .image_incomplete (image_incomplete),
    .image_bad_config (image_bad_config),
    .image_length     (image_length),
    .image_accept     (image_accept),
    .present          (present),
    .restart          (restart),
    .busy             (collector_busy),
    .level_low        (level_low),
    .level_high       (level_high),
    .seq_read_start   (seq_read_start),
    .readout_ready    (readout_ready),
    .readout_valid    (readout_valid),
    .readout_data     (readout_data),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_first       (word_first),
    .word_last        (word_last),
    .image_done       (image_done),
    .done_window      (done_window),
    .done_incomplete  (done_incomplete),
    .done_absent      (done_absent),
    .done_bad_config  (done_bad_config)
  );

  threshold_splitter u_threshold_splitter (
    .clk        (readout_clk),
    .rst        (rst),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_first (word_first),
    .word_last  (word_last),
    .beat_valid (beat_valid),
    .low_data   (low_data),
    .high_data  (high_data),
    .beat_last  (beat_last),
    .beat_user  (beat_user)
  );

  // The FIFOs gate the free-running clock themselves, so that no gate stands
  // behind the readout gate. The collector stays busy while a FIFO holds
  // beats, which keeps the readout gate open meanwhile.
  stream_fifo u_low_fifo (
    .clk         (core_clk),
    .rst         (rst),
    .test_enable (scan_en),
    .in_valid    (beat_valid),
    .in_data     (low_data),
    .in_last     (beat_last),
    .in_user     (beat_user),
    .level       (level_low),
    .tvalid      (axis_low_tvalid),
    .tdata       (axis_low_tdata),
    .tlast       (axis_low_tlast),
    .tuser       (axis_low_tuser),
    .tready      (axis_low_tready)
  );

  stream_fifo u_high_fifo (
    .clk         (core_clk),
    .rst         (rst),
    .test_enable (scan_en),
    .in_valid    (beat_valid),
    .in_data     (high_data),
    .in_last     (beat_last),
    .in_user     (beat_user),
    .level       (level_high),
    .tvalid      (axis_high_tvalid),
    .tdata       (axis_high_tdata),
    .tlast       (axis_high_tlast),
    .tuser       (axis_high_tuser),
    .tready      (axis_high_tready)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  rockjumper_slice u_slice0 (
    .core_clk             (slot_clk[0]),
    .core_rst_n           (core_rst_n),
    .rx_clk               (rx_clk[0]),
    .rx_rst_n             (rx_rst_n[0]),
    .rx_valid             (rx_valid[0]),
    .rx_word              (rx_word[63:0]),
    .rx_active            (rx_active[0]),
    .cfg_enable           (cfg_enable[0]),
    .cfg_mode             (cfg_mode[0]),
    .cfg_length           (cfg_length[0]),
    .cfg_frames           (cfg_frames[0]),
    .cfg_angle_a          (cfg_angle_a[0]),
    .cfg_angle_b          (cfg_angle_b[0]),
    .cfg_apply            (cfg_apply[0]),
    .cfg_apply_window     (cfg_apply_window[0]),
    .seq_restart          (seq_restart[0]),
    .seq_read_start       (seq_read_start[0]),
    .status_busy          (status_busy[0]),
    .status_restart       (status_restart[0]),
    .status_rx_reset      (status_rx_reset[0]),
    .status_next_window   (status_next_window[0]),
    .status_closed        (status_closed[0]),
    .status_closed_window (status_closed_window[0]),
    .status_closed_length (status_closed_length[0]),
    .status_incomplete    (status_incomplete[0]),
    .status_bad_config    (status_bad_config[0]),
    .status_overrun       (status_overrun[0]),
    .readout_ready        (readout_ready[0]),
    .readout_valid        (readout_valid[0]),
    .readout_data         (readout_data[0]),
    .readout_last         (),
    .scan_en              (scan_en),
    .scan_in              (scan_in[4:0]),
    .scan_out             (scan_out[4:0])
  );

  rockjumper_slice u_slice1 (
    .core_clk             (slot_clk[1]),
    .core_rst_n           (core_rst_n),
    .rx_clk               (rx_clk[1]),
    .rx_rst_n             (rx_rst_n[1]),
    .rx_valid             (rx_valid[1]),
    .rx_word              (rx_word[127:64]),
    .rx_active            (rx_active[1]),
    .cfg_enable           (cfg_enable[1]),
    .cfg_mode             (cfg_mode[1]),
    .cfg_length           (cfg_length[1]),
    .cfg_frames           (cfg_frames[1]),
    .cfg_angle_a          (cfg_angle_a[1]),
    .cfg_angle_b          (cfg_angle_b[1]),
    .cfg_apply            (cfg_apply[1]),
    .cfg_apply_window     (cfg_apply_window[1]),
    .seq_restart          (seq_restart[1]),
    .seq_read_start       (seq_read_start[1]),
    .status_busy          (status_busy[1]),
    .status_restart       (status_restart[1]),
    .status_rx_reset      (status_rx_reset[1]),
    .status_next_window   (status_next_window[1]),
    .status_closed        (status_closed[1]),
    .status_closed_window (status_closed_window[1]),
    .status_closed_length (status_closed_length[1]),
    .status_incomplete    (status_incomplete[1]),
    .status_bad_config    (status_bad_config[1]),
    .status_overrun       (status_overrun[1]),
    .readout_ready        (readout_ready[1]),
    .readout_valid        (readout_valid[1]),
    .readout_data         (readout_data[1]),
    .readout_last         (),
    .scan_en              (scan_en),
    .scan_in              (scan_in[9:5]),
    .scan_out             (scan_out[9:5])
  );

  rockjumper_slice u_slice2 (
    .core_clk             (slot_clk[2]),
    .core_rst_n           (core_rst_n),
    .rx_clk               (rx_clk[2]),
    .rx_rst_n             (rx_rst_n[2]),
    .rx_valid             (rx_valid[2]),
    .rx_word              (rx_word[191:128]),
    .rx_active            (rx_active[2]),
    .cfg_enable           (cfg_enable[2]),
    .cfg_mode             (cfg_mode[2]),
    .cfg_length           (cfg_length[2]),
    .cfg_frames           (cfg_frames[2]),
    .cfg_angle_a          (cfg_angle_a[2]),
    .cfg_angle_b          (cfg_angle_b[2]),
    .cfg_apply            (cfg_apply[2]),
    .cfg_apply_window     (cfg_apply_window[2]),
    .seq_restart          (seq_restart[2]),
    .seq_read_start       (seq_read_start[2]),
    .status_busy          (status_busy[2]),
    .status_restart       (status_restart[2]),
    .status_rx_reset      (status_rx_reset[2]),
    .status_next_window   (status_next_window[2]),
    .status_closed        (status_closed[2]),
    .status_closed_window (status_closed_window[2]),
    .status_closed_length (status_closed_length[2]),
    .status_incomplete    (status_incomplete[2]),
    .status_bad_config    (status_bad_config[2]),
    .status_overrun       (status_overrun[2]),
    .readout_ready        (readout_ready[2]),
    .readout_valid        (readout_valid[2]),
    .readout_data         (readout_data[2]),
    .readout_last         (),
    .scan_en              (scan_en),
    .scan_in              (scan_in[14:10]),
    .scan_out             (scan_out[14:10])
  );

  rockjumper_slice u_slice3 (
    .core_clk             (slot_clk[3]),
    .core_rst_n           (core_rst_n),
    .rx_clk               (rx_clk[3]),
    .rx_rst_n             (rx_rst_n[3]),
    .rx_valid             (rx_valid[3]),
    .rx_word              (rx_word[255:192]),
    .rx_active            (rx_active[3]),
    .cfg_enable           (cfg_enable[3]),
    .cfg_mode             (cfg_mode[3]),
    .cfg_length           (cfg_length[3]),
    .cfg_frames           (cfg_frames[3]),
    .cfg_angle_a          (cfg_angle_a[3]),
    .cfg_angle_b          (cfg_angle_b[3]),
    .cfg_apply            (cfg_apply[3]),
    .cfg_apply_window     (cfg_apply_window[3]),
    .seq_restart          (seq_restart[3]),
    .seq_read_start       (seq_read_start[3]),
    .status_busy          (status_busy[3]),
    .status_restart       (status_restart[3]),
    .status_rx_reset      (status_rx_reset[3]),
    .status_next_window   (status_next_window[3]),
    .status_closed        (status_closed[3]),
    .status_closed_window (status_closed_window[3]),
    .status_closed_length (status_closed_length[3]),
    .status_incomplete    (status_incomplete[3]),
    .status_bad_config    (status_bad_config[3]),
    .status_overrun       (status_overrun[3]),
    .readout_ready        (readout_ready[3]),
    .readout_valid        (readout_valid[3]),
    .readout_data         (readout_data[3]),
    .readout_last         (),
    .scan_en              (scan_en),
    .scan_in              (scan_in[19:15]),
    .scan_out             (scan_out[19:15])
  );

  // The top's own chains are stitched in the layout flow
  assign scan_out[21:20] = 2'b00;

endmodule
