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
  frame_sequencer u_first (
    .apply_pending        (),
    .applied_window       (),
    .overrun_event        (),
    .restart_event        (),
    .status_bad_config    (status_bad_config),
    .cfg_enable           (),
    .cfg_mode             (),
    .cfg_length           (),
    .cfg_frames           (),
    .cfg_angle_a          (),
    .cfg_angle_b          (),
    .cfg_apply            (),
    .cfg_apply_window     (),
    .seq_restart          (),
    .image_request        (),
    .image_window         (),
    .image_incomplete     (),
    .image_bad_config     (),
    .image_length         (),
    .present              (),
    .restart              (),
    .slot_clock_enable    (),
    .readout_clock_enable (),
    .*
  );

  // Second copy
  frame_sequencer u_second (
    .apply_pending        (),
    .applied_window       (),
    .overrun_event        (),
    .restart_event        (),
    .status_bad_config    (other_bad_config),
    .cfg_enable           (),
    .cfg_mode             (),
    .cfg_length           (),
    .cfg_frames           (),
    .cfg_angle_a          (),
    .cfg_angle_b          (),
    .cfg_apply            (),
    .cfg_apply_window     (),
    .seq_restart          (),
    .image_request        (),
    .image_window         (),
    .image_incomplete     (),
    .image_bad_config     (),
    .image_length         (),
    .present              (),
    .restart              (),
    .slot_clock_enable    (),
    .readout_clock_enable (),
    .*
  );

  // ==========================================================================
  // Ports
  // ==========================================================================

  always_comb begin
    assert (u_first.apply_pending == u_second.apply_pending);
    assert (u_first.applied_window == u_second.applied_window);
    assert (u_first.overrun_event == u_second.overrun_event);
    assert (u_first.restart_event == u_second.restart_event);
    assert (u_first.cfg_enable == u_second.cfg_enable);
    assert (u_first.cfg_mode == u_second.cfg_mode);
    assert (u_first.cfg_length == u_second.cfg_length);
    assert (u_first.cfg_frames == u_second.cfg_frames);
    assert (u_first.cfg_angle_a == u_second.cfg_angle_a);
    assert (u_first.cfg_angle_b == u_second.cfg_angle_b);
    assert (u_first.cfg_apply == u_second.cfg_apply);
    assert (u_first.cfg_apply_window == u_second.cfg_apply_window);
    assert (u_first.seq_restart == u_second.seq_restart);
    assert (u_first.image_request == u_second.image_request);
    assert (u_first.image_window == u_second.image_window);
    assert (u_first.image_incomplete == u_second.image_incomplete);
    assert (u_first.image_bad_config == u_second.image_bad_config);
    assert (u_first.image_length == u_second.image_length);
    assert (u_first.present == u_second.present);
    assert (u_first.restart == u_second.restart);
    assert (u_first.slot_clock_enable == u_second.slot_clock_enable);
    assert (u_first.readout_clock_enable == u_second.readout_clock_enable);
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
