// ============================================================================
// frame_sequencer.sv
// Apply targets, restarts, image start and slot clocks
// ============================================================================

module frame_sequencer (
  input  logic             clk,
  input  logic             rst,

  input  logic [3:0]       enable,
  input  logic             config_mode,
  input  logic [6:0]       config_length,
  input  logic [11:0]      config_frames,
  input  logic [15:0]      config_angle,
  input  logic             apply_request,
  output logic             apply_pending,
  output logic [15:0]      applied_window,
  output logic [3:0]       overrun_event,
  output logic [3:0]       restart_event,

  input  logic [3:0]       status_busy,
  input  logic [3:0]       status_restart,
  input  logic [3:0]       status_rx_reset,
  input  logic [3:0][15:0] status_next_window,
  input  logic [3:0]       status_closed,
  input  logic [3:0][15:0] status_closed_window,
  input  logic [3:0][6:0]  status_closed_length,
  input  logic [3:0]       status_incomplete,
  input  logic [3:0]       status_bad_config,
  input  logic [3:0]       status_overrun,

  output logic [3:0]       cfg_enable,
  output logic [3:0]       cfg_mode,
  output logic [3:0][6:0]  cfg_length,
  output logic [3:0][11:0] cfg_frames,
  output logic [3:0][1:0]  cfg_angle_a,
  output logic [3:0][1:0]  cfg_angle_b,
  output logic [3:0]       cfg_apply,
  output logic [3:0][15:0] cfg_apply_window,
  output logic [3:0]       seq_restart,

  output logic             image_request,
  output logic [15:0]      image_window,
  output logic [3:0]       image_incomplete,
  output logic             image_bad_config,
  output logic [6:0]       image_length,
  input  logic             image_accept,
  input  logic             collector_busy,
  output logic [3:0]       present,
  output logic             restart,

  input  logic [3:0]       rx_active,
  output logic [3:0]       slot_clock_enable,
  output logic             readout_clock_enable
);

  localparam logic [4:0] RESTART_GUARD = 5'd24;
  localparam logic [4:0] SLOT_HOLD     = 5'd31;
  localparam logic [2:0] READOUT_HOLD  = 3'd7;

  // Status stage
  logic [3:0]       busy_q;
  logic [3:0]       restart_q;
  logic [3:0]       restart_last_q;
  logic [3:0]       rx_reset_q;
  logic [3:0][15:0] next_window_q;
  logic [3:0]       closed_q;
  logic [3:0][15:0] closed_window_q;
  logic [3:0][6:0]  closed_length_q;
  logic [3:0]       incomplete_q;
  logic [3:0]       bad_config_q;
  logic [3:0]       overrun_q;
  logic [3:0]       overrun_last_q;

  // Restart and apply
  logic [3:0]       restart_rise;
  logic [3:0]       overrun_rise;
  logic             restart_event_q;
  logic [4:0]       guard_q;
  logic             guard;
  logic [1:0]       pair_valid_q;
  logic [1:0][15:0] pair_window_q;
  logic             leader_valid_q;
  logic [15:0]      leader_q;
  logic             snapshot_mode;
  logic [6:0]       snapshot_length;
  logic [11:0]      snapshot_frames;
  logic [15:0]      snapshot_angle;
  logic             apply_wait_q;
  logic             apply_issue;
  logic             apply_event_q;
  logic [15:0]      apply_target;
  logic [3:0]       started;
  logic [3:0]       target_near;
  logic             all_started;

  // Image start
  logic [3:0]       ready;
  logic             decide;
  logic [1:0]       first;
  logic             last_valid_q;
  logic [15:0]      last_window_q;
  logic [3:0]       rx_reset_last_q;
  logic [3:0]       restart_due;

  // Clocks
  logic [3:0]       enable_last_q;
  logic [3:0]       slot_wake;
  logic [3:0][4:0]  slot_hold_q;
  logic [3:0]       slot_request_q;
  logic             readout_wake;
  logic [2:0]       readout_hold_q;

  // Slice control pipeline
  logic [3:0]       stage_enable;
  logic             stage_mode;
  logic [6:0]       stage_length;
  logic [11:0]      stage_frames;
  logic [15:0]      stage_angle;
  logic             stage_apply;
  logic [15:0]      stage_window;
  logic             stage_restart;
  logic [3:0]       slot_enable;
  logic [3:0]       slot_mode;
  logic [3:0][6:0]  slot_length;
  logic [3:0][11:0] slot_frames;
  logic [3:0][1:0]  slot_angle_a;
  logic [3:0][1:0]  slot_angle_b;
  logic [3:0]       slot_apply;
  logic [3:0][15:0] slot_window;
  logic [3:0]       slot_restart;

  // Modular order of window numbers, which wrap at 16 bits
  function automatic logic not_before(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return ~difference[15];
  endfunction

  function automatic logic after(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return ~difference[15] & (difference != 16'd0);
  endfunction

  // ==========================================================================
  // Status stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 4'd0;
      restart_q <= 4'd0;
      restart_last_q <= 4'd0;
      rx_reset_q <= 4'd0;
      next_window_q <= '0;
      closed_q <= 4'd0;
      closed_window_q <= '0;
      closed_length_q <= '0;
      incomplete_q <= 4'd0;
      bad_config_q <= 4'd0;
      overrun_q <= 4'd0;
      overrun_last_q <= 4'd0;
    end else begin
      busy_q <= status_busy;
      restart_q <= status_restart;
      restart_last_q <= restart_q;
      rx_reset_q <= status_rx_reset;
      next_window_q <= status_next_window;
      closed_q <= status_closed;
      closed_window_q <= status_closed_window;
      closed_length_q <= status_closed_length;
      incomplete_q <= status_incomplete;
      bad_config_q <= status_bad_config;
      overrun_q <= status_overrun;
      overrun_last_q <= overrun_q;
    end
  end

  // Pulses are taken on their rising edge. A slot gate that closes right after
  // a pulse leaves the slice output high, and this counts it once.
  assign restart_rise = restart_q & ~restart_last_q;
  assign overrun_rise = overrun_q & ~overrun_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_event <= 4'd0;
      restart_event <= 4'd0;
      restart_event_q <= 1'b0;
      present <= 4'd0;
    end else begin
      overrun_event <= overrun_rise;
      restart_event <= restart_rise;
      restart_event_q <= |restart_rise;
      present <= enable & ~rx_reset_q;
    end
  end

  assign restart = restart_event_q;

  // Status is stale until the restart has gone round the slices
  always_ff @(posedge clk) begin
    if (rst || restart_event_q) begin
      guard_q <= RESTART_GUARD;
    end else if (guard_q != 5'd0) begin
      guard_q <= guard_q - 5'd1;
    end
  end

  assign guard = guard_q != 5'd0;

  // ==========================================================================
  // Configuration apply
  // ==========================================================================

  // Leading enabled slice
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid_q <= 2'd0;
      pair_window_q <= '0;
      leader_valid_q <= 1'b0;
      leader_q <= 16'd0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        pair_valid_q[p] <= enable[2*p] | enable[2*p+1];
        if (enable[2*p] && (!enable[2*p+1] || not_before(next_window_q[2*p], next_window_q[2*p+1]))) begin
          pair_window_q[p] <= next_window_q[2*p];
        end else begin
          pair_window_q[p] <= next_window_q[2*p+1];
        end
      end
      leader_valid_q <= |pair_valid_q;
      if (pair_valid_q[0] && (!pair_valid_q[1] || not_before(pair_window_q[0], pair_window_q[1]))) begin
        leader_q <= pair_window_q[0];
      end else begin
        leader_q <= pair_window_q[1];
      end
    end
  end

  // Snapshot of the staged values, taken in the cycle of the APPLY write
  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_mode <= 1'b0;
      snapshot_length <= 7'd127;
      snapshot_frames <= 12'd0;
      snapshot_angle <= 16'd0;
    end else if (apply_request) begin
      snapshot_mode <= config_mode;
      snapshot_length <= config_length;
      snapshot_frames <= config_frames;
      snapshot_angle <= config_angle;
    end
  end

  // Target window
  // Right after a restart every slice is before window 0, so the target is 1.
  // With no slice enabled the slices commit at the next restart, from window 0.
  // Once a present slice has started the window before the pending target, a
  // second apply waits until every present slice has started the target
  // window. Before that, it replaces the first in every slice. The hold starts
  // a whole window early because status and pulse take about 9 cycles and
  // window starts are at least 12 cycles apart, so a replacing pulse reaches
  // every slice before any of them starts the target window.
  assign apply_issue = apply_wait_q & ~restart_event_q & ~(apply_pending & |target_near & ~all_started);

  always_comb begin
    if (guard) begin
      apply_target = 16'd1;
    end else if (leader_valid_q) begin
      apply_target = leader_q + 16'd1;
    end else begin
      apply_target = 16'd0;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_started
    assign started[i] = ~present[i] | after(next_window_q[i], applied_window);
    assign target_near[i] = present[i] & not_before(next_window_q[i], applied_window);
  end

  assign all_started = (|present) & (&started);

  // A restart commits any pending configuration in every slice. The apply
  // pulse is never issued with a restart, so the slices see them in this order.
  always_ff @(posedge clk) begin
    if (rst) begin
      apply_wait_q <= 1'b0;
      apply_event_q <= 1'b0;
      apply_pending <= 1'b0;
      applied_window <= 16'd0;
    end else begin
      apply_event_q <= apply_issue;
      if (apply_request) begin
        apply_wait_q <= 1'b1;
      end else if (apply_issue) begin
        apply_wait_q <= 1'b0;
      end
      if (apply_issue) begin
        apply_pending <= 1'b1;
        applied_window <= apply_target;
      end else if (restart_event_q) begin
        apply_pending <= 1'b0;
        applied_window <= 16'd0;
      end else if (apply_pending && !apply_event_q && all_started) begin
        apply_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Image start
  // ==========================================================================

  // A present slice is ready when it shows a closed window other than the one
  // last started, since its status still shows that window for a few cycles.
  for (genvar i = 0; i < 4; i++) begin : g_ready
    assign ready[i] = ~present[i] | (closed_q[i] & ~(last_valid_q & (closed_window_q[i] == last_window_q)));
  end

  // A newly enabled slice, or an enabled one whose rx reset ends, causes a
  // restart that reaches here some cycles later. Until then the closed
  // windows that the slices show are about to be dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_reset_last_q <= 4'd0;
      restart_due <= 4'd0;
    end else begin
      rx_reset_last_q <= rx_reset_q;
      restart_due <= (restart_due & ~{4{restart_event_q}})
                   | (enable & ~enable_last_q)
                   | (enable & rx_reset_last_q & ~rx_reset_q);
    end
  end

  assign decide = ~image_request & ~guard & ~restart_event_q & ~|(restart_due & present)
                & (|present) & (&ready);

  assign first[0] = ~present[0] & (present[1] | ~present[2]);
  assign first[1] = ~present[0] & ~present[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      image_request <= 1'b0;
      last_valid_q <= 1'b0;
      last_window_q <= 16'd0;
      image_window <= 16'd0;
      image_incomplete <= 4'd0;
      image_bad_config <= 1'b0;
      image_length <= 7'd0;
    end else begin
      if (restart_event_q || image_accept) begin
        image_request <= 1'b0;
      end else if (decide) begin
        image_request <= 1'b1;
      end
      if (restart_event_q) begin
        last_valid_q <= 1'b0;
      end else if (decide) begin
        last_valid_q <= 1'b1;
      end
      if (decide) begin
        last_window_q <= closed_window_q[first];
        image_window <= closed_window_q[first];
        image_incomplete <= incomplete_q & present;
        image_bad_config <= |(bad_config_q & present);
        image_length <= closed_length_q[first];
      end
    end
  end

  // ==========================================================================
  // Clock enables
  // ==========================================================================

  // Slot gates
  // A pulse to a slice leaves here with its wake-up, so the gate passes its
  // first edge one cycle before the slice samples the pulse. The gate then
  // stays open for 32 cycles, which covers the slice's status latency.
  assign readout_wake = image_request | collector_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_last_q <= 4'd0;
    end else begin
      enable_last_q <= enable;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_slot_clock
    assign slot_wake[i] = (enable[i] ^ enable_last_q[i])
                        | restart_event_q
                        | apply_event_q
                        | (readout_wake & present[i]);

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_hold_q[i] <= SLOT_HOLD;
        slot_request_q[i] <= 1'b1;
        slot_clock_enable[i] <= 1'b1;
      end else begin
        if (slot_wake[i]) begin
          slot_hold_q[i] <= SLOT_HOLD;
        end else if (slot_hold_q[i] != 5'd0) begin
          slot_hold_q[i] <= slot_hold_q[i] - 5'd1;
        end
        slot_request_q[i] <= slot_wake[i] | (slot_hold_q[i] != 5'd0) | rx_active[i] | busy_q[i];
        slot_clock_enable[i] <= slot_request_q[i];
      end
    end
  end

  // Readout path gate
  always_ff @(posedge clk) begin
    if (rst) begin
      readout_hold_q <= READOUT_HOLD;
      readout_clock_enable <= 1'b1;
    end else begin
      if (readout_wake) begin
        readout_hold_q <= READOUT_HOLD;
      end else if (readout_hold_q != 3'd0) begin
        readout_hold_q <= readout_hold_q - 3'd1;
      end
      readout_clock_enable <= readout_wake | (readout_hold_q != 3'd0);
    end
  end

  // ==========================================================================
  // Slice control pipeline
  // ==========================================================================

  // Shared stage
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_enable <= 4'd0;
      stage_mode <= 1'b0;
      stage_length <= 7'd127;
      stage_frames <= 12'd0;
      stage_angle <= 16'd0;
      stage_apply <= 1'b0;
      stage_window <= 16'd0;
      stage_restart <= 1'b0;
    end else begin
      stage_enable <= enable;
      stage_mode <= snapshot_mode;
      stage_length <= snapshot_length;
      stage_frames <= snapshot_frames;
      stage_angle <= snapshot_angle;
      stage_apply <= apply_event_q;
      stage_window <= applied_window;
      stage_restart <= restart_event_q;
    end
  end

  // Slot stages, the second one at the slice pins
  for (genvar i = 0; i < 4; i++) begin : g_slot_control
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_enable[i] <= 1'b0;
        slot_mode[i] <= 1'b0;
        slot_length[i] <= 7'd127;
        slot_frames[i] <= 12'd0;
        slot_angle_a[i] <= 2'd0;
        slot_angle_b[i] <= 2'd0;
        slot_apply[i] <= 1'b0;
        slot_window[i] <= 16'd0;
        slot_restart[i] <= 1'b0;
        cfg_enable[i] <= 1'b0;
        cfg_mode[i] <= 1'b0;
        cfg_length[i] <= 7'd127;
        cfg_frames[i] <= 12'd0;
        cfg_angle_a[i] <= 2'd0;
        cfg_angle_b[i] <= 2'd0;
        cfg_apply[i] <= 1'b0;
        cfg_apply_window[i] <= 16'd0;
        seq_restart[i] <= 1'b0;
      end else begin
        slot_enable[i] <= stage_enable[i];
        slot_mode[i] <= stage_mode;
        slot_length[i] <= stage_length;
        slot_frames[i] <= stage_frames;
        slot_angle_a[i] <= stage_angle[4*i +: 2];
        slot_angle_b[i] <= stage_angle[4*i+2 +: 2];
        slot_apply[i] <= stage_apply;
        slot_window[i] <= stage_window;
        slot_restart[i] <= stage_restart;
        cfg_enable[i] <= slot_enable[i];
        cfg_mode[i] <= slot_mode[i];
        cfg_length[i] <= slot_length[i];
        cfg_frames[i] <= slot_frames[i];
        cfg_angle_a[i] <= slot_angle_a[i];
        cfg_angle_b[i] <= slot_angle_b[i];
        cfg_apply[i] <= slot_apply[i];
        cfg_apply_window[i] <= slot_window[i];
        seq_restart[i] <= slot_restart[i];
      end
    end
  end

endmodule
