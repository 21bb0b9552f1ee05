// ============================================================================
// slice_control.sv
// Configuration, windows, frame accept, descriptors and status
// ============================================================================

module slice_control (
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_enable,
  input  logic        cfg_mode,
  input  logic [6:0]  cfg_length,
  input  logic [11:0] cfg_frames,
  input  logic [1:0]  cfg_angle_a,
  input  logic [1:0]  cfg_angle_b,
  input  logic        cfg_apply,
  input  logic [15:0] cfg_apply_window,
  input  logic        seq_restart,
  input  logic        seq_read_start,

  output logic        status_busy,
  output logic        status_restart,
  output logic        status_rx_reset,
  output logic [15:0] status_next_window,
  output logic        status_closed,
  output logic [15:0] status_closed_window,
  output logic [6:0]  status_closed_length,
  output logic        status_incomplete,
  output logic        status_bad_config,
  output logic        status_overrun,

  output logic        link_enable,
  output logic        link_flush,
  input  logic        link_valid,
  input  logic        link_cleared,
  input  logic        link_rx_reset,
  output logic        restart,

  output logic [6:0]  frame_length,
  input  logic        frame_open,
  input  logic        frame_start,
  input  logic [6:0]  frame_start_length,
  output logic        frame_accept,
  output logic [6:0]  frame_base,
  input  logic        writer_active,

  output logic        desc_valid,
  output logic        desc_close,
  output logic [6:0]  desc_length,
  output logic [1:0]  desc_angle_a,
  output logic [1:0]  desc_angle_b,
  output logic [1:0]  desc_op,
  output logic [3:0]  desc_mask,
  output logic        desc_last,
  output logic        desc_incomplete,
  input  logic        desc_pop,

  input  logic [7:0]  freed,
  input  logic        reader_held,
  input  logic [2:0]  reader_closes,
  input  logic        reader_active,
  input  logic        buffer_claim,
  input  logic [3:0]  buffer_claim_mask,
  output logic [3:0]  buffer_busy,

  input  logic        close_push,
  input  logic [15:0] close_window,
  input  logic [6:0]  close_length,
  input  logic        close_incomplete,
  input  logic        close_empty,
  input  logic        close_bad_config,
  input  logic [3:0]  close_mask,
  output logic        close_room,

  output logic        readout_start,
  output logic [6:0]  readout_length,
  output logic        readout_empty,
  output logic [3:0]  readout_mask,
  input  logic        readout_active,
  input  logic        readout_in_flight,
  input  logic        readout_done,
  input  logic [3:0]  readout_done_mask,
  input  logic [3:0]  readout_holding_mask,

  input  logic        acc_busy
);

  localparam logic [1:0] OP_LOAD       = 2'd0;
  localparam logic [1:0] OP_ADD        = 2'd1;
  localparam logic [1:0] OP_MERGE_HIGH = 2'd2;
  localparam logic [1:0] OP_LOAD_HIGH  = 2'd3;

  localparam int DESC_DEPTH = 32;
  localparam int DESC_WIDTH = 20;

  // --------------------------------------------------------------------------
  // Slice-edge input registers
  // --------------------------------------------------------------------------

  logic        enable_q;
  logic        mode_q;
  logic [6:0]  length_q;
  logic [11:0] frames_q;
  logic [1:0]  angle_a_q;
  logic [1:0]  angle_b_q;
  logic        apply_q;
  logic [15:0] apply_window_q;
  logic        seq_restart_q;
  logic        seq_read_start_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      apply_q <= 1'b0;
      seq_restart_q <= 1'b0;
      seq_read_start_q <= 1'b0;
    end else begin
      enable_q <= cfg_enable;
      apply_q <= cfg_apply;
      seq_restart_q <= seq_restart;
      seq_read_start_q <= seq_read_start;
    end
  end

  always_ff @(posedge clk) begin
    mode_q <= cfg_mode;
    length_q <= cfg_length;
    frames_q <= cfg_frames;
    angle_a_q <= cfg_angle_a;
    angle_b_q <= cfg_angle_b;
    apply_window_q <= cfg_apply_window;
  end

  assign link_enable = enable_q;

  // --------------------------------------------------------------------------
  // Alignment restart
  // --------------------------------------------------------------------------

  logic cleared_q;
  logic own_restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      cleared_q <= 1'b1;
    end else begin
      cleared_q <= link_cleared;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      own_restart <= 1'b0;
      restart <= 1'b0;
    end else begin
      own_restart <= cleared_q & ~link_cleared;
      restart <= (cleared_q & ~link_cleared) | seq_restart_q;
    end
  end

  assign link_flush = restart;

  // --------------------------------------------------------------------------
  // Configuration commit
  // --------------------------------------------------------------------------

  logic        mode;
  logic [11:0] frames;
  logic [1:0]  angle_a;
  logic [1:0]  angle_b;

  logic        pending;
  logic        pending_mode;
  logic [6:0]  pending_length;
  logic [11:0] pending_frames;
  logic [1:0]  pending_angle_a;
  logic [1:0]  pending_angle_b;
  logic [15:0] pending_target;
  logic        target_reached;
  logic        commit;

  logic [15:0] next_window;
  logic [11:0] frame_in_window;

  assign target_reached = $signed(next_window - pending_target) >= 16'sd0;

  // A commit waits for a window boundary and never lands while a frame start
  // is being counted, so every frame sees one configuration.
  assign commit = pending & ~apply_q & (frame_in_window == 12'd0) & ~frame_open & ~frame_start
                & target_reached;

  logic        prior_mode;
  logic [6:0]  prior_length;
  logic [11:0] prior_frames;
  logic [1:0]  prior_angle_a;
  logic [1:0]  prior_angle_b;
  logic        committed_early;
  logic        withdraw;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (apply_q) begin
      pending <= ~restart;
    end else if (restart || commit) begin
      pending <= 1'b0;
    end
  end

  // A commit lands one window boundary ahead of its target window. A new
  // apply in that gap withdraws it, so the target window keeps the values
  // that were in force before, as for an apply that is still pending.
  assign withdraw = apply_q & ~restart & committed_early & ~frame_open & ~frame_start;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      committed_early <= 1'b0;
    end else if (commit) begin
      committed_early <= 1'b1;
    end else if (apply_q || frame_start) begin
      committed_early <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      prior_mode <= mode;
      prior_length <= frame_length;
      prior_frames <= frames;
      prior_angle_a <= angle_a;
      prior_angle_b <= angle_b;
    end
  end

  always_ff @(posedge clk) begin
    if (apply_q) begin
      pending_mode <= mode_q;
      pending_length <= length_q;
      pending_frames <= frames_q;
      pending_angle_a <= angle_a_q;
      pending_angle_b <= angle_b_q;
      pending_target <= apply_window_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mode <= 1'b0;
      frame_length <= 7'd127;
      frames <= 12'd0;
      angle_a <= 2'd0;
      angle_b <= 2'd0;
    end else if (restart && apply_q) begin
      mode <= mode_q;
      frame_length <= length_q;
      frames <= frames_q;
      angle_a <= angle_a_q;
      angle_b <= angle_b_q;
    end else if ((restart && pending) || commit) begin
      mode <= pending_mode;
      frame_length <= pending_length;
      frames <= pending_frames;
      angle_a <= pending_angle_a;
      angle_b <= pending_angle_b;
    end else if (withdraw) begin
      mode <= prior_mode;
      frame_length <= prior_length;
      frames <= prior_frames;
      angle_a <= prior_angle_a;
      angle_b <= prior_angle_b;
    end
  end

  // --------------------------------------------------------------------------
  // Frame accept decision
  // --------------------------------------------------------------------------

  logic [7:0]  allocated;
  logic [7:0]  unread;
  logic [8:0]  room;
  logic        held_q;
  logic [5:0]  desc_count;
  logic        push;
  logic [DESC_WIDTH-1:0] push_data;
  logic [15:0] run_count;
  logic [6:0]  run_length;
  logic [1:0]  run_angle_a;
  logic [1:0]  run_angle_b;

  logic        window_accepted;
  logic        window_dropped;
  logic [3:0]  window_mask;
  logic [1:0]  next_quarter;

  logic        opens;
  logic        last;
  logic        accepted_any;
  logic        dropped_any;
  logic        fits;
  logic        reader_clear;
  logic        entries_free;
  logic        accept;
  logic        first;
  logic [3:0]  new_mask;
  logic [1:0]  frame_op;
  logic [11:0] window_size;

  // Unread positions and the room they leave, one cycle late
  always_ff @(posedge clk) begin
    unread <= allocated - freed;
    held_q <= reader_held;
    if (allocated - freed > 8'd128) begin
      room <= 9'd0;
    end else begin
      room <= 9'd128 - {1'b0, allocated - freed};
    end
  end

  assign window_size = mode ? 12'd1 : frames;
  assign opens = frame_in_window == 12'd0;
  assign last = frame_in_window == window_size;
  assign accepted_any = ~opens & window_accepted;
  assign dropped_any = ~opens & window_dropped;

  // A non-last frame keeps one entry free for its window's close-only
  // descriptor, in case the window's last frame is dropped.
  assign entries_free = {1'b0, desc_count} + 7'(push) + (last ? 7'd1 : 7'd2) <= 7'd32;
  // A full tile may also start over unread positions, at most 96 of them, if
  // they all belong to the frame being read and no close ahead of the reader
  // can wait for a closed-window entry. The reader can then not stop before
  // it has read them, and the writer reaches the first of them at least 32
  // groups (384 cycles) after the frame start, while the reader frees a band
  // in at most about 160 cycles.
  assign reader_clear = (desc_count == 6'd0) & ~held_q
                      & ((reader_closes == 3'd0) | ((reader_closes == 3'd1) & close_room));
  assign fits = ({2'b00, frame_start_length} < room)
              | ((frame_start_length == 7'd127) & reader_clear & (unread <= 8'd96));
  assign accept = fits & entries_free & (run_count == 16'd0);
  assign first = ~accepted_any;

  // Accumulator buffers by window length: L above 64 takes all four quarters,
  // L of 33 to 64 one half, shorter windows one quarter, taken in turn
  always_comb begin
    if (frame_start_length[6]) begin
      new_mask = 4'b1111;
    end else if (frame_start_length[5]) begin
      new_mask = next_quarter[1] ? 4'b1100 : 4'b0011;
    end else begin
      new_mask = 4'b0001 << next_quarter;
    end
  end

  always_comb begin
    if (first) begin
      frame_op = (mode & ~opens) ? OP_LOAD_HIGH : OP_LOAD;
    end else begin
      frame_op = mode ? OP_MERGE_HIGH : OP_ADD;
    end
  end

  // Window numbering
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      next_window <= 16'd0;
      frame_in_window <= 12'd0;
    end else if (frame_start) begin
      if (opens) begin
        next_window <= next_window + 16'd1;
      end
      if (last) begin
        frame_in_window <= 12'd0;
      end else begin
        frame_in_window <= frame_in_window + 12'd1;
      end
    end
  end

  // Window and ring state
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      window_accepted <= 1'b0;
      window_dropped <= 1'b0;
      window_mask <= 4'b0000;
      next_quarter <= 2'd0;
      allocated <= 8'd0;
      frame_accept <= 1'b0;
      frame_base <= 7'd0;
    end else if (frame_start) begin
      frame_accept <= accept;
      frame_base <= allocated[6:0];
      if (accept) begin
        window_accepted <= 1'b1;
        window_dropped <= dropped_any;
        allocated <= allocated + {1'b0, frame_start_length} + 8'd1;
        if (first) begin
          window_mask <= new_mask;
          if (frame_start_length[6]) begin
            next_quarter <= 2'd0;
          end else if (frame_start_length[5]) begin
            next_quarter <= {~next_quarter[1], 1'b0};
          end else begin
            next_quarter <= next_quarter + 2'd1;
          end
        end
      end else begin
        window_accepted <= accepted_any;
        window_dropped <= 1'b1;
      end
    end
  end

  // Descriptor of the frame, or the close of a window that lost its last frame
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      push <= 1'b0;
    end else begin
      push <= frame_start & (accept | (last & accepted_any));
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      if (accept) begin
        push_data <= {1'b0, frame_start_length, angle_a, angle_b, frame_op,
                      first ? new_mask : window_mask, last, dropped_any};
      end else begin
        push_data <= {1'b1, frame_start_length, angle_a, angle_b, OP_LOAD, window_mask, 1'b1, 1'b1};
      end
    end
  end

  // Windows with no accepted frame wait here for descriptor room
  logic run_push;
  logic run_add;

  assign run_add = frame_start & ~accept & last & ~accepted_any;
  assign run_push = (run_count != 16'd0) & ~push & (desc_count != 6'd32);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      run_count <= 16'd0;
    end else begin
      run_count <= run_count + 16'(run_add) - 16'(run_push);
    end
  end

  always_ff @(posedge clk) begin
    if (run_add) begin
      run_length <= frame_start_length;
      run_angle_a <= angle_a;
      run_angle_b <= angle_b;
    end
  end

  // Overrun
  logic overrun;

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      overrun <= 1'b0;
    end else begin
      overrun <= frame_start & ~accept;
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor FIFO
  // --------------------------------------------------------------------------

  logic [DESC_WIDTH-1:0] desc_memory [DESC_DEPTH];
  logic [DESC_WIDTH-1:0] run_data;
  logic [DESC_WIDTH-1:0] head;
  logic                  head_valid;
  logic                  head_load;
  logic [4:0]            desc_write;
  logic [4:0]            desc_read;
  logic [5:0]            memory_count;
  logic                  desc_push;

  assign run_data = {1'b1, run_length, run_angle_a, run_angle_b, OP_LOAD, 4'b0000, 1'b1, 1'b1};
  assign desc_push = push | run_push;

  always_ff @(posedge clk) begin
    if (desc_push) begin
      desc_memory[desc_write] <= push ? push_data : run_data;
    end
  end

  // The head sits in its own register, so the reader's pop decision starts
  // from flops rather than from the 32-way read multiplexer.
  assign head_load = (memory_count != 6'd0) & (~head_valid | desc_pop);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      desc_write <= 5'd0;
      desc_read <= 5'd0;
      memory_count <= 6'd0;
      desc_count <= 6'd0;
      head_valid <= 1'b0;
    end else begin
      if (desc_push) begin
        desc_write <= desc_write + 5'd1;
      end
      if (head_load) begin
        desc_read <= desc_read + 5'd1;
        head_valid <= 1'b1;
      end else if (desc_pop) begin
        head_valid <= 1'b0;
      end
      memory_count <= memory_count + 6'(desc_push) - 6'(head_load);
      desc_count <= desc_count + 6'(desc_push) - 6'(desc_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= desc_memory[desc_read];
    end
  end

  assign desc_valid = head_valid;
  assign {desc_close, desc_length, desc_angle_a, desc_angle_b, desc_op, desc_mask, desc_last,
          desc_incomplete} = head;

  // --------------------------------------------------------------------------
  // Buffers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_busy <= 4'b0000;
    end else if (restart) begin
      buffer_busy <= readout_holding_mask & ~(readout_done ? readout_done_mask : 4'b0000);
    end else begin
      buffer_busy <= (buffer_busy | (buffer_claim ? buffer_claim_mask : 4'b0000))
                   & ~(readout_done ? readout_done_mask : 4'b0000);
    end
  end

  // --------------------------------------------------------------------------
  // Closed windows
  // --------------------------------------------------------------------------

  logic [15:0] closed_window [4];
  logic [6:0]  closed_length [4];
  logic        closed_incomplete [4];
  logic        closed_empty [4];
  logic        closed_bad_config [4];
  logic [3:0]  closed_mask [4];
  logic [1:0]  closed_write;
  logic [1:0]  closed_read;
  logic [2:0]  closed_count;
  logic [2:0]  closed_count_next;
  logic [1:0]  closed_read_next;
  logic        closed_push;

  assign closed_push = close_push & ~restart;
  assign close_room = closed_count != 3'd4;
  assign readout_start = seq_read_start_q & (closed_count != 3'd0) & ~readout_active & ~restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < 4; e++) begin
        closed_window[e] <= 16'd0;
        closed_length[e] <= 7'd0;
        closed_incomplete[e] <= 1'b0;
        closed_empty[e] <= 1'b0;
        closed_bad_config[e] <= 1'b0;
        closed_mask[e] <= 4'b0000;
      end
    end else if (closed_push) begin
      closed_window[closed_write] <= close_window;
      closed_length[closed_write] <= close_length;
      closed_incomplete[closed_write] <= close_incomplete;
      closed_empty[closed_write] <= close_empty;
      closed_bad_config[closed_write] <= close_bad_config;
      closed_mask[closed_write] <= close_mask;
    end
  end

  assign closed_count_next = closed_count + 3'(closed_push) - 3'(readout_start);
  assign closed_read_next = closed_read + 2'(readout_start);

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      closed_write <= 2'd0;
      closed_read <= 2'd0;
      closed_count <= 3'd0;
    end else begin
      if (closed_push) begin
        closed_write <= closed_write + 2'd1;
      end
      closed_read <= closed_read_next;
      closed_count <= closed_count_next;
    end
  end

  assign readout_length = closed_length[closed_read];
  assign readout_empty = closed_empty[closed_read];
  assign readout_mask = closed_mask[closed_read];

  // --------------------------------------------------------------------------
  // Status registers
  // --------------------------------------------------------------------------

  logic busy;
  logic head_bypass;

  // Status shows the head as it stands after this cycle's push and pop, so
  // the sequencer sees the next closed window one cycle after a readout start.
  assign head_bypass = closed_push & (closed_write == closed_read_next);

  assign busy = link_valid | frame_start | push | (desc_count != 6'd0) | (run_count != 16'd0)
              | writer_active | reader_active | acc_busy | (closed_count != 3'd0)
              | readout_active | readout_in_flight | restart | (link_cleared & enable_q)
              | apply_q | seq_restart_q | seq_read_start_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_busy <= 1'b1;
      status_restart <= 1'b0;
      status_overrun <= 1'b0;
      status_closed <= 1'b0;
    end else begin
      status_busy <= busy;
      status_restart <= own_restart;
      status_overrun <= overrun;
      status_closed <= ~restart & (closed_count_next != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_rx_reset <= 1'b0;
      status_next_window <= 16'd0;
      status_closed_window <= 16'd0;
      status_closed_length <= 7'd0;
      status_incomplete <= 1'b0;
      status_bad_config <= 1'b0;
    end else begin
      status_rx_reset <= link_rx_reset;
      status_next_window <= next_window;
      status_closed_window <= head_bypass ? close_window : closed_window[closed_read_next];
      status_closed_length <= head_bypass ? close_length : closed_length[closed_read_next];
      status_incomplete <= head_bypass ? close_incomplete : closed_incomplete[closed_read_next];
      status_bad_config <= head_bypass ? close_bad_config : closed_bad_config[closed_read_next];
    end
  end

endmodule
