// ============================================================================
// slice_control_pair.svh
// Real and mutated slice control with equality checks
// ============================================================================

// Included in the body of a miter after SLICE_CONTROL_MUTANT is defined as
// the mutated module. The miter drives every check signal, and a clear bit
// drops the matching comparison.

  // Compared bits
  logic         check_status_bad_config;
  logic [1:0]   check_desc_angle_a;
  logic         check_state_bad_config;
  logic [19:0]  check_head;
  logic [19:0]  check_memory [32];
  logic [3:0]   check_closed_bad_config;

  // Real copy
  slice_control u_real (
    .status_busy          (),
    .status_restart       (),
    .status_rx_reset      (),
    .status_next_window   (),
    .status_closed        (),
    .status_closed_window (),
    .status_closed_length (),
    .status_incomplete    (),
    .status_bad_config    (),
    .status_overrun       (),
    .link_enable          (),
    .link_flush           (),
    .restart              (),
    .frame_length         (),
    .frame_accept         (),
    .frame_base           (),
    .desc_valid           (),
    .desc_close           (),
    .desc_length          (),
    .desc_angle_a         (),
    .desc_angle_b         (),
    .desc_op              (),
    .desc_mask            (),
    .desc_last            (),
    .desc_incomplete      (),
    .buffer_busy          (),
    .close_room           (),
    .readout_start        (),
    .readout_length       (),
    .readout_empty        (),
    .readout_mask         (),
    .*
  );

  // Mutated copy
  `SLICE_CONTROL_MUTANT u_mutant (
    .status_busy          (),
    .status_restart       (),
    .status_rx_reset      (),
    .status_next_window   (),
    .status_closed        (),
    .status_closed_window (),
    .status_closed_length (),
    .status_incomplete    (),
    .status_bad_config    (),
    .status_overrun       (),
    .link_enable          (),
    .link_flush           (),
    .restart              (),
    .frame_length         (),
    .frame_accept         (),
    .frame_base           (),
    .desc_valid           (),
    .desc_close           (),
    .desc_length          (),
    .desc_angle_a         (),
    .desc_angle_b         (),
    .desc_op              (),
    .desc_mask            (),
    .desc_last            (),
    .desc_incomplete      (),
    .buffer_busy          (),
    .close_room           (),
    .readout_start        (),
    .readout_length       (),
    .readout_empty        (),
    .readout_mask         (),
    .*
  );

  // ==========================================================================
  // Ports
  // ==========================================================================

  always_comb begin
    assert (u_real.status_busy == u_mutant.status_busy);
    assert (u_real.status_restart == u_mutant.status_restart);
    assert (u_real.status_rx_reset == u_mutant.status_rx_reset);
    assert (u_real.status_next_window == u_mutant.status_next_window);
    assert (u_real.status_closed == u_mutant.status_closed);
    assert (u_real.status_closed_window == u_mutant.status_closed_window);
    assert (u_real.status_closed_length == u_mutant.status_closed_length);
    assert (u_real.status_incomplete == u_mutant.status_incomplete);
    assert (!check_status_bad_config || u_real.status_bad_config == u_mutant.status_bad_config);
    assert (u_real.status_overrun == u_mutant.status_overrun);
    assert (u_real.link_enable == u_mutant.link_enable);
    assert (u_real.link_flush == u_mutant.link_flush);
    assert (u_real.restart == u_mutant.restart);
    assert (u_real.frame_length == u_mutant.frame_length);
    assert (u_real.frame_accept == u_mutant.frame_accept);
    assert (u_real.frame_base == u_mutant.frame_base);
    assert (u_real.desc_valid == u_mutant.desc_valid);
    assert (u_real.desc_close == u_mutant.desc_close);
    assert (u_real.desc_length == u_mutant.desc_length);
    assert ((u_real.desc_angle_a & check_desc_angle_a) == (u_mutant.desc_angle_a & check_desc_angle_a));
    assert (u_real.desc_angle_b == u_mutant.desc_angle_b);
    assert (u_real.desc_op == u_mutant.desc_op);
    assert (u_real.desc_mask == u_mutant.desc_mask);
    assert (u_real.desc_last == u_mutant.desc_last);
    assert (u_real.desc_incomplete == u_mutant.desc_incomplete);
    assert (u_real.buffer_busy == u_mutant.buffer_busy);
    assert (u_real.close_room == u_mutant.close_room);
    assert (u_real.readout_start == u_mutant.readout_start);
    assert (u_real.readout_length == u_mutant.readout_length);
    assert (u_real.readout_empty == u_mutant.readout_empty);
    assert (u_real.readout_mask == u_mutant.readout_mask);
  end

  // ==========================================================================
  // State correspondence
  // ==========================================================================

  always_comb begin
    if (STATE) begin
      assert (u_real.allocated == u_mutant.allocated);
      assert (u_real.angle_a == u_mutant.angle_a);
      assert (u_real.angle_a_q == u_mutant.angle_a_q);
      assert (u_real.angle_b == u_mutant.angle_b);
      assert (u_real.angle_b_q == u_mutant.angle_b_q);
      assert (u_real.apply_q == u_mutant.apply_q);
      assert (u_real.apply_window_q == u_mutant.apply_window_q);
      assert (u_real.buffer_busy == u_mutant.buffer_busy);
      assert (u_real.cleared_q == u_mutant.cleared_q);
      assert (u_real.committed_early == u_mutant.committed_early);
      assert (u_real.closed_count == u_mutant.closed_count);
      assert (u_real.closed_read == u_mutant.closed_read);
      assert (u_real.closed_write == u_mutant.closed_write);
      assert (u_real.desc_count == u_mutant.desc_count);
      assert (u_real.desc_read == u_mutant.desc_read);
      assert (u_real.desc_write == u_mutant.desc_write);
      assert (u_real.enable_q == u_mutant.enable_q);
      assert (u_real.frame_accept == u_mutant.frame_accept);
      assert (u_real.frame_base == u_mutant.frame_base);
      assert (u_real.frame_in_window == u_mutant.frame_in_window);
      assert (u_real.frame_length == u_mutant.frame_length);
      assert (u_real.frames == u_mutant.frames);
      assert (u_real.frames_q == u_mutant.frames_q);
      assert (u_real.head_valid == u_mutant.head_valid);
      assert (u_real.held_q == u_mutant.held_q);
      assert (u_real.length_q == u_mutant.length_q);
      assert (u_real.memory_count == u_mutant.memory_count);
      assert (u_real.mode == u_mutant.mode);
      assert (u_real.mode_q == u_mutant.mode_q);
      assert (u_real.next_quarter == u_mutant.next_quarter);
      assert (u_real.next_window == u_mutant.next_window);
      assert (u_real.overrun == u_mutant.overrun);
      assert (u_real.own_restart == u_mutant.own_restart);
      assert (u_real.pending == u_mutant.pending);
      assert (u_real.pending_angle_a == u_mutant.pending_angle_a);
      assert (u_real.pending_angle_b == u_mutant.pending_angle_b);
      assert (u_real.pending_frames == u_mutant.pending_frames);
      assert (u_real.pending_length == u_mutant.pending_length);
      assert (u_real.prior_angle_a == u_mutant.prior_angle_a);
      assert (u_real.prior_angle_b == u_mutant.prior_angle_b);
      assert (u_real.prior_frames == u_mutant.prior_frames);
      assert (u_real.prior_length == u_mutant.prior_length);
      assert (u_real.prior_mode == u_mutant.prior_mode);
      assert (u_real.pending_mode == u_mutant.pending_mode);
      assert (u_real.pending_target == u_mutant.pending_target);
      assert (u_real.push == u_mutant.push);
      assert (u_real.push_data == u_mutant.push_data);
      assert (u_real.restart == u_mutant.restart);
      assert (u_real.room == u_mutant.room);
      assert (u_real.run_angle_a == u_mutant.run_angle_a);
      assert (u_real.run_angle_b == u_mutant.run_angle_b);
      assert (u_real.run_count == u_mutant.run_count);
      assert (u_real.run_length == u_mutant.run_length);
      assert (u_real.seq_read_start_q == u_mutant.seq_read_start_q);
      assert (u_real.seq_restart_q == u_mutant.seq_restart_q);
      assert (!check_state_bad_config || u_real.status_bad_config == u_mutant.status_bad_config);
      assert (u_real.status_busy == u_mutant.status_busy);
      assert (u_real.status_closed == u_mutant.status_closed);
      assert (u_real.status_closed_length == u_mutant.status_closed_length);
      assert (u_real.status_closed_window == u_mutant.status_closed_window);
      assert (u_real.status_incomplete == u_mutant.status_incomplete);
      assert (u_real.status_next_window == u_mutant.status_next_window);
      assert (u_real.status_overrun == u_mutant.status_overrun);
      assert (u_real.status_restart == u_mutant.status_restart);
      assert (u_real.status_rx_reset == u_mutant.status_rx_reset);
      assert (u_real.unread == u_mutant.unread);
      assert (u_real.window_accepted == u_mutant.window_accepted);
      assert (u_real.window_dropped == u_mutant.window_dropped);
      assert (u_real.window_mask == u_mutant.window_mask);
      assert ((u_real.head & check_head) == (u_mutant.head & check_head));
      for (int i = 0; i < 32; i++) begin
        assert ((u_real.desc_memory[i] & check_memory[i]) == (u_mutant.desc_memory[i] & check_memory[i]));
      end
      for (int e = 0; e < 4; e++) begin
        assert (u_real.closed_window[e] == u_mutant.closed_window[e]);
        assert (u_real.closed_length[e] == u_mutant.closed_length[e]);
        assert (u_real.closed_incomplete[e] == u_mutant.closed_incomplete[e]);
        assert (u_real.closed_empty[e] == u_mutant.closed_empty[e]);
        assert (!check_closed_bad_config[e] || u_real.closed_bad_config[e] == u_mutant.closed_bad_config[e]);
        assert (u_real.closed_mask[e] == u_mutant.closed_mask[e]);
      end
    end
  end

`undef SLICE_CONTROL_MUTANT
