// ============================================================================
// closed_entry_sequencer.sv
// Sequencer reads bad_config only with closed set
// ============================================================================

module closed_entry_sequencer #(
  parameter bit STATE  = 1'b1,
  parameter bit CLOSED = 1'b1
) (
  input logic             clk,
  input logic             rst,
  input logic [3:0]       enable,
  input logic             config_mode,
  input logic [6:0]       config_length,
  input logic [11:0]      config_frames,
  input logic [15:0]      config_angle,
  input logic             apply_request,
  input logic [3:0]       status_busy,
  input logic [3:0]       status_restart,
  input logic [3:0]       status_rx_reset,
  input logic [3:0][15:0] status_next_window,
  input logic [3:0]       status_closed,
  input logic [3:0][15:0] status_closed_window,
  input logic [3:0][6:0]  status_closed_length,
  input logic [3:0]       status_incomplete,
  input logic [3:0]       status_bad_config,
  input logic [3:0]       other_bad_config,
  input logic [3:0]       status_overrun,
  input logic             image_accept,
  input logic             collector_busy,
  input logic [3:0]       rx_active
);

  // Flags of a slice that shows a closed window
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (CLOSED && status_closed[s]) begin
        assume (other_bad_config[s] == status_bad_config[s]);
      end
    end
  end

  // First copy
  logic             first_apply_pending;
  logic [15:0]      first_applied_window;
  logic [3:0]       first_overrun_event;
  logic [3:0]       first_restart_event;
  logic [3:0]       first_cfg_enable;
  logic [3:0]       first_cfg_mode;
  logic [3:0][6:0]  first_cfg_length;
  logic [3:0][11:0] first_cfg_frames;
  logic [3:0][1:0]  first_cfg_angle_a;
  logic [3:0][1:0]  first_cfg_angle_b;
  logic [3:0]       first_cfg_apply;
  logic [3:0][15:0] first_cfg_apply_window;
  logic [3:0]       first_seq_restart;
  logic             first_image_request;
  logic [15:0]      first_image_window;
  logic [3:0]       first_image_incomplete;
  logic             first_image_bad_config;
  logic [6:0]       first_image_length;
  logic [3:0]       first_present;
  logic             first_restart;
  logic [3:0]       first_slot_clock_enable;
  logic             first_readout_clock_enable;

  frame_sequencer u_first (
    .apply_pending        (first_apply_pending),
    .applied_window       (first_applied_window),
    .overrun_event        (first_overrun_event),
    .restart_event        (first_restart_event),
    .status_bad_config    (status_bad_config),
    .cfg_enable           (first_cfg_enable),
    .cfg_mode             (first_cfg_mode),
    .cfg_length           (first_cfg_length),
    .cfg_frames           (first_cfg_frames),
    .cfg_angle_a          (first_cfg_angle_a),
    .cfg_angle_b          (first_cfg_angle_b),
    .cfg_apply            (first_cfg_apply),
    .cfg_apply_window     (first_cfg_apply_window),
    .seq_restart          (first_seq_restart),
    .image_request        (first_image_request),
    .image_window         (first_image_window),
    .image_incomplete     (first_image_incomplete),
    .image_bad_config     (first_image_bad_config),
    .image_length         (first_image_length),
    .present              (first_present),
    .restart              (first_restart),
    .slot_clock_enable    (first_slot_clock_enable),
    .readout_clock_enable (first_readout_clock_enable),
    .*
  );

  // Second copy
  logic             second_apply_pending;
  logic [15:0]      second_applied_window;
  logic [3:0]       second_overrun_event;
  logic [3:0]       second_restart_event;
  logic [3:0]       second_cfg_enable;
  logic [3:0]       second_cfg_mode;
  logic [3:0][6:0]  second_cfg_length;
  logic [3:0][11:0] second_cfg_frames;
  logic [3:0][1:0]  second_cfg_angle_a;
  logic [3:0][1:0]  second_cfg_angle_b;
  logic [3:0]       second_cfg_apply;
  logic [3:0][15:0] second_cfg_apply_window;
  logic [3:0]       second_seq_restart;
  logic             second_image_request;
  logic [15:0]      second_image_window;
  logic [3:0]       second_image_incomplete;
  logic             second_image_bad_config;
  logic [6:0]       second_image_length;
  logic [3:0]       second_present;
  logic             second_restart;
  logic [3:0]       second_slot_clock_enable;
  logic             second_readout_clock_enable;

  frame_sequencer u_second (
    .apply_pending        (second_apply_pending),
    .applied_window       (second_applied_window),
    .overrun_event        (second_overrun_event),
    .restart_event        (second_restart_event),
    .status_bad_config    (other_bad_config),
    .cfg_enable           (second_cfg_enable),
    .cfg_mode             (second_cfg_mode),
    .cfg_length           (second_cfg_length),
    .cfg_frames           (second_cfg_frames),
    .cfg_angle_a          (second_cfg_angle_a),
    .cfg_angle_b          (second_cfg_angle_b),
    .cfg_apply            (second_cfg_apply),
    .cfg_apply_window     (second_cfg_apply_window),
    .seq_restart          (second_seq_restart),
    .image_request        (second_image_request),
    .image_window         (second_image_window),
    .image_incomplete     (second_image_incomplete),
    .image_bad_config     (second_image_bad_config),
    .image_length         (second_image_length),
    .present              (second_present),
    .restart              (second_restart),
    .slot_clock_enable    (second_slot_clock_enable),
    .readout_clock_enable (second_readout_clock_enable),
    .*
  );

  // ==========================================================================
  // Ports
  // ==========================================================================

  always_comb begin
    assert (first_apply_pending == second_apply_pending);
    assert (first_applied_window == second_applied_window);
    assert (first_overrun_event == second_overrun_event);
    assert (first_restart_event == second_restart_event);
    assert (first_cfg_enable == second_cfg_enable);
    assert (first_cfg_mode == second_cfg_mode);
    assert (first_cfg_length == second_cfg_length);
    assert (first_cfg_frames == second_cfg_frames);
    assert (first_cfg_angle_a == second_cfg_angle_a);
    assert (first_cfg_angle_b == second_cfg_angle_b);
    assert (first_cfg_apply == second_cfg_apply);
    assert (first_cfg_apply_window == second_cfg_apply_window);
    assert (first_seq_restart == second_seq_restart);
    assert (first_image_request == second_image_request);
    assert (first_image_window == second_image_window);
    assert (first_image_incomplete == second_image_incomplete);
    assert (first_image_bad_config == second_image_bad_config);
    assert (first_image_length == second_image_length);
    assert (first_present == second_present);
    assert (first_restart == second_restart);
    assert (first_slot_clock_enable == second_slot_clock_enable);
    assert (first_readout_clock_enable == second_readout_clock_enable);
  end

  // ==========================================================================
  // State correspondence
  // ==========================================================================

  // Every register matches its twin, except the registered bad_config flag
  // of a slice whose registered closed flag is low. Both are loaded in the
  // same cycle and cleared by the same reset.
  always_comb begin
    if (STATE) begin
      assert (u_first.busy_q == u_second.busy_q);
      assert (u_first.restart_q == u_second.restart_q);
      assert (u_first.restart_last_q == u_second.restart_last_q);
      assert (u_first.rx_reset_q == u_second.rx_reset_q);
      assert (u_first.next_window_q == u_second.next_window_q);
      assert (u_first.closed_q == u_second.closed_q);
      assert (u_first.closed_window_q == u_second.closed_window_q);
      assert (u_first.closed_length_q == u_second.closed_length_q);
      assert (u_first.incomplete_q == u_second.incomplete_q);
      assert (u_first.overrun_q == u_second.overrun_q);
      assert (u_first.overrun_last_q == u_second.overrun_last_q);
      assert (u_first.overrun_event == u_second.overrun_event);
      assert (u_first.restart_event == u_second.restart_event);
      assert (u_first.restart_event_q == u_second.restart_event_q);
      assert (u_first.present == u_second.present);
      assert (u_first.guard_q == u_second.guard_q);
      assert (u_first.pair_valid_q == u_second.pair_valid_q);
      assert (u_first.pair_window_q == u_second.pair_window_q);
      assert (u_first.leader_valid_q == u_second.leader_valid_q);
      assert (u_first.leader_q == u_second.leader_q);
      assert (u_first.snapshot_mode == u_second.snapshot_mode);
      assert (u_first.snapshot_length == u_second.snapshot_length);
      assert (u_first.snapshot_frames == u_second.snapshot_frames);
      assert (u_first.snapshot_angle == u_second.snapshot_angle);
      assert (u_first.apply_wait_q == u_second.apply_wait_q);
      assert (u_first.apply_event_q == u_second.apply_event_q);
      assert (u_first.apply_pending == u_second.apply_pending);
      assert (u_first.applied_window == u_second.applied_window);
      assert (u_first.image_request == u_second.image_request);
      assert (u_first.last_valid_q == u_second.last_valid_q);
      assert (u_first.last_window_q == u_second.last_window_q);
      assert (u_first.image_window == u_second.image_window);
      assert (u_first.image_incomplete == u_second.image_incomplete);
      assert (u_first.image_bad_config == u_second.image_bad_config);
      assert (u_first.image_length == u_second.image_length);
      assert (u_first.rx_reset_last_q == u_second.rx_reset_last_q);
      assert (u_first.restart_due == u_second.restart_due);
      assert (u_first.enable_last_q == u_second.enable_last_q);
      assert (u_first.slot_hold_q == u_second.slot_hold_q);
      assert (u_first.slot_request_q == u_second.slot_request_q);
      assert (u_first.slot_clock_enable == u_second.slot_clock_enable);
      assert (u_first.readout_hold_q == u_second.readout_hold_q);
      assert (u_first.readout_clock_enable == u_second.readout_clock_enable);
      assert (u_first.stage_enable == u_second.stage_enable);
      assert (u_first.stage_mode == u_second.stage_mode);
      assert (u_first.stage_length == u_second.stage_length);
      assert (u_first.stage_frames == u_second.stage_frames);
      assert (u_first.stage_angle == u_second.stage_angle);
      assert (u_first.stage_apply == u_second.stage_apply);
      assert (u_first.stage_window == u_second.stage_window);
      assert (u_first.stage_restart == u_second.stage_restart);
      assert (u_first.slot_enable == u_second.slot_enable);
      assert (u_first.slot_mode == u_second.slot_mode);
      assert (u_first.slot_length == u_second.slot_length);
      assert (u_first.slot_frames == u_second.slot_frames);
      assert (u_first.slot_angle_a == u_second.slot_angle_a);
      assert (u_first.slot_angle_b == u_second.slot_angle_b);
      assert (u_first.slot_apply == u_second.slot_apply);
      assert (u_first.slot_window == u_second.slot_window);
      assert (u_first.slot_restart == u_second.slot_restart);
      assert (u_first.cfg_enable == u_second.cfg_enable);
      assert (u_first.cfg_mode == u_second.cfg_mode);
      assert (u_first.cfg_length == u_second.cfg_length);
      assert (u_first.cfg_frames == u_second.cfg_frames);
      assert (u_first.cfg_angle_a == u_second.cfg_angle_a);
      assert (u_first.cfg_angle_b == u_second.cfg_angle_b);
      assert (u_first.cfg_apply == u_second.cfg_apply);
      assert (u_first.cfg_apply_window == u_second.cfg_apply_window);
      assert (u_first.seq_restart == u_second.seq_restart);
      for (int s = 0; s < 4; s++) begin
        assert (!u_first.closed_q[s] || u_first.bad_config_q[s] == u_second.bad_config_q[s]);
      end
    end
  end

endmodule
