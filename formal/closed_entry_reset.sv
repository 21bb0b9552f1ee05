// ============================================================================
// closed_entry_reset.sv
// Slice control against its unreset closed-entry mutant
// ============================================================================

module closed_entry_reset #(
  parameter bit STATE  = 1'b1,
  parameter bit STATUS = 1'b0
) (
  input logic         clk,
  input logic         rst,
  input logic         cfg_enable,
  input logic         cfg_mode,
  input logic [6:0]   cfg_length,
  input logic [11:0]  cfg_frames,
  input logic [1:0]   cfg_angle_a,
  input logic [1:0]   cfg_angle_b,
  input logic         cfg_apply,
  input logic [15:0]  cfg_apply_window,
  input logic         seq_restart,
  input logic         seq_read_start,
  input logic         link_valid,
  input logic         link_cleared,
  input logic         link_rx_reset,
  input logic         frame_open,
  input logic         frame_start,
  input logic [6:0]   frame_start_length,
  input logic         writer_active,
  input logic         desc_pop,
  input logic [7:0]   freed,
  input logic         reader_held,
  input logic [2:0]   reader_closes,
  input logic         reader_active,
  input logic         buffer_claim,
  input logic [3:0]   buffer_claim_mask,
  input logic         close_push,
  input logic [15:0]  close_window,
  input logic [6:0]   close_length,
  input logic         close_incomplete,
  input logic         close_empty,
  input logic         close_bad_config,
  input logic [3:0]   close_mask,
  input logic         readout_active,
  input logic         readout_in_flight,
  input logic         readout_done,
  input logic [3:0]   readout_done_mask,
  input logic [3:0]   readout_holding_mask,
  input logic         acc_busy
);

  // Real copy
  logic         real_status_busy;
  logic         real_status_restart;
  logic         real_status_rx_reset;
  logic [15:0]  real_status_next_window;
  logic         real_status_closed;
  logic [15:0]  real_status_closed_window;
  logic [6:0]   real_status_closed_length;
  logic         real_status_incomplete;
  logic         real_status_bad_config;
  logic         real_status_overrun;
  logic         real_link_enable;
  logic         real_link_flush;
  logic         real_restart;
  logic [6:0]   real_frame_length;
  logic         real_frame_accept;
  logic [6:0]   real_frame_base;
  logic         real_desc_valid;
  logic         real_desc_close;
  logic [6:0]   real_desc_length;
  logic [1:0]   real_desc_angle_a;
  logic [1:0]   real_desc_angle_b;
  logic [1:0]   real_desc_op;
  logic [3:0]   real_desc_mask;
  logic         real_desc_last;
  logic         real_desc_incomplete;
  logic [3:0]   real_buffer_busy;
  logic         real_close_room;
  logic         real_readout_start;
  logic [6:0]   real_readout_length;
  logic         real_readout_empty;
  logic [3:0]   real_readout_mask;

  slice_control u_real (
    .status_busy          (real_status_busy),
    .status_restart       (real_status_restart),
    .status_rx_reset      (real_status_rx_reset),
    .status_next_window   (real_status_next_window),
    .status_closed        (real_status_closed),
    .status_closed_window (real_status_closed_window),
    .status_closed_length (real_status_closed_length),
    .status_incomplete    (real_status_incomplete),
    .status_bad_config    (real_status_bad_config),
    .status_overrun       (real_status_overrun),
    .link_enable          (real_link_enable),
    .link_flush           (real_link_flush),
    .restart              (real_restart),
    .frame_length         (real_frame_length),
    .frame_accept         (real_frame_accept),
    .frame_base           (real_frame_base),
    .desc_valid           (real_desc_valid),
    .desc_close           (real_desc_close),
    .desc_length          (real_desc_length),
    .desc_angle_a         (real_desc_angle_a),
    .desc_angle_b         (real_desc_angle_b),
    .desc_op              (real_desc_op),
    .desc_mask            (real_desc_mask),
    .desc_last            (real_desc_last),
    .desc_incomplete      (real_desc_incomplete),
    .buffer_busy          (real_buffer_busy),
    .close_room           (real_close_room),
    .readout_start        (real_readout_start),
    .readout_length       (real_readout_length),
    .readout_empty        (real_readout_empty),
    .readout_mask         (real_readout_mask),
    .*
  );

  // Mutated copy
  logic         mutant_status_busy;
  logic         mutant_status_restart;
  logic         mutant_status_rx_reset;
  logic [15:0]  mutant_status_next_window;
  logic         mutant_status_closed;
  logic [15:0]  mutant_status_closed_window;
  logic [6:0]   mutant_status_closed_length;
  logic         mutant_status_incomplete;
  logic         mutant_status_bad_config;
  logic         mutant_status_overrun;
  logic         mutant_link_enable;
  logic         mutant_link_flush;
  logic         mutant_restart;
  logic [6:0]   mutant_frame_length;
  logic         mutant_frame_accept;
  logic [6:0]   mutant_frame_base;
  logic         mutant_desc_valid;
  logic         mutant_desc_close;
  logic [6:0]   mutant_desc_length;
  logic [1:0]   mutant_desc_angle_a;
  logic [1:0]   mutant_desc_angle_b;
  logic [1:0]   mutant_desc_op;
  logic [3:0]   mutant_desc_mask;
  logic         mutant_desc_last;
  logic         mutant_desc_incomplete;
  logic [3:0]   mutant_buffer_busy;
  logic         mutant_close_room;
  logic         mutant_readout_start;
  logic [6:0]   mutant_readout_length;
  logic         mutant_readout_empty;
  logic [3:0]   mutant_readout_mask;

  slice_control_unreset u_mutant (
    .status_busy          (mutant_status_busy),
    .status_restart       (mutant_status_restart),
    .status_rx_reset      (mutant_status_rx_reset),
    .status_next_window   (mutant_status_next_window),
    .status_closed        (mutant_status_closed),
    .status_closed_window (mutant_status_closed_window),
    .status_closed_length (mutant_status_closed_length),
    .status_incomplete    (mutant_status_incomplete),
    .status_bad_config    (mutant_status_bad_config),
    .status_overrun       (mutant_status_overrun),
    .link_enable          (mutant_link_enable),
    .link_flush           (mutant_link_flush),
    .restart              (mutant_restart),
    .frame_length         (mutant_frame_length),
    .frame_accept         (mutant_frame_accept),
    .frame_base           (mutant_frame_base),
    .desc_valid           (mutant_desc_valid),
    .desc_close           (mutant_desc_close),
    .desc_length          (mutant_desc_length),
    .desc_angle_a         (mutant_desc_angle_a),
    .desc_angle_b         (mutant_desc_angle_b),
    .desc_op              (mutant_desc_op),
    .desc_mask            (mutant_desc_mask),
    .desc_last            (mutant_desc_last),
    .desc_incomplete      (mutant_desc_incomplete),
    .buffer_busy          (mutant_buffer_busy),
    .close_room           (mutant_close_room),
    .readout_start        (mutant_readout_start),
    .readout_length       (mutant_readout_length),
    .readout_empty        (mutant_readout_empty),
    .readout_mask         (mutant_readout_mask),
    .*
  );

  // ==========================================================================
  // Ports
  // ==========================================================================

  // The bad_config flag may differ only while no closed window is shown.
  // STATUS compares it in every cycle.
  always_comb begin
    assert (real_status_busy == mutant_status_busy);
    assert (real_status_restart == mutant_status_restart);
    assert (real_status_rx_reset == mutant_status_rx_reset);
    assert (real_status_next_window == mutant_status_next_window);
    assert (real_status_closed == mutant_status_closed);
    assert (real_status_closed_window == mutant_status_closed_window);
    assert (real_status_closed_length == mutant_status_closed_length);
    assert (real_status_incomplete == mutant_status_incomplete);
    assert (!(STATUS || real_status_closed) || real_status_bad_config == mutant_status_bad_config);
    assert (real_status_overrun == mutant_status_overrun);
    assert (real_link_enable == mutant_link_enable);
    assert (real_link_flush == mutant_link_flush);
    assert (real_restart == mutant_restart);
    assert (real_frame_length == mutant_frame_length);
    assert (real_frame_accept == mutant_frame_accept);
    assert (real_frame_base == mutant_frame_base);
    assert (real_desc_valid == mutant_desc_valid);
    assert (real_desc_close == mutant_desc_close);
    assert (real_desc_length == mutant_desc_length);
    assert (real_desc_angle_a == mutant_desc_angle_a);
    assert (real_desc_angle_b == mutant_desc_angle_b);
    assert (real_desc_op == mutant_desc_op);
    assert (real_desc_mask == mutant_desc_mask);
    assert (real_desc_last == mutant_desc_last);
    assert (real_desc_incomplete == mutant_desc_incomplete);
    assert (real_buffer_busy == mutant_buffer_busy);
    assert (real_close_room == mutant_close_room);
    assert (real_readout_start == mutant_readout_start);
    assert (real_readout_length == mutant_readout_length);
    assert (real_readout_empty == mutant_readout_empty);
    assert (real_readout_mask == mutant_readout_mask);
  end

  // ==========================================================================
  // State correspondence
  // ==========================================================================

  // Live entries run from the read pointer for closed_count places, and all
  // four are live from a count of four up. The write pointer leads the read
  // pointer by the count.
  logic [3:0] live;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      live[e] = u_real.closed_count[2] | ({1'b0, 2'(e) - u_real.closed_read} < u_real.closed_count);
    end
  end

  // Every register matches its twin, except the bad_config flag of an entry
  // that is not live, and the status flag while no closed window is shown.
  always_comb begin
    if (STATE) begin
      assert (u_real.closed_write == u_real.closed_read + u_real.closed_count[1:0]);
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
      assert (!u_real.status_closed || u_real.status_bad_config == u_mutant.status_bad_config);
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
      assert (u_real.head == u_mutant.head);
      for (int i = 0; i < 32; i++) begin
        assert (u_real.desc_memory[i] == u_mutant.desc_memory[i]);
      end
      for (int e = 0; e < 4; e++) begin
        assert (u_real.closed_window[e] == u_mutant.closed_window[e]);
        assert (u_real.closed_length[e] == u_mutant.closed_length[e]);
        assert (u_real.closed_incomplete[e] == u_mutant.closed_incomplete[e]);
        assert (u_real.closed_empty[e] == u_mutant.closed_empty[e]);
        assert (!live[e] || u_real.closed_bad_config[e] == u_mutant.closed_bad_config[e]);
        assert (u_real.closed_mask[e] == u_mutant.closed_mask[e]);
      end
    end
  end

endmodule
