// ============================================================================
// rotation_reader.sv
// Rotated group reads, accumulator operations and window close
// ============================================================================

module rotation_reader (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,

  input  logic         desc_valid,
  input  logic         desc_close,
  input  logic [6:0]   desc_length,
  input  logic [1:0]   desc_angle_a,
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

  localparam int QUEUE_DEPTH = 3;

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------

  logic       frame_active;
  logic [7:0] frame_start;
  logic [6:0] frame_length;
  logic [1:0] frame_op;
  logic [1:0] frame_base_high;
  logic       frame_last;
  logic       frame_incomplete;
  logic       frame_bad_config;
  logic [3:0] frame_mask;
  logic [7:0] ahead;

  logic       frame_pop;
  logic       marker_pop;
  logic       buffer_free;
  logic [7:0] start_next;

  // --------------------------------------------------------------------------
  // Request stage and queue
  // --------------------------------------------------------------------------

  logic              r1_valid;
  logic              r1_read;
  logic [63:0]       r1_address;
  logic [23:0]       r1_select;
  logic              r1_has_op;
  logic [1:0]        r1_op;
  logic [7:0]        r1_op_address;
  logic              r1_close;
  logic [6:0]        r1_length;
  logic              r1_incomplete;
  logic              r1_empty;
  logic              r1_bad_config;
  logic [3:0]        r1_mask;
  logic              r1_release;
  logic              r1_release_chip;
  logic [7:0]        r1_release_seq;
  logic              r1_advance;

  logic              r2_valid;
  logic [23:0]       r2_select;
  logic              r2_has_op;
  logic [1:0]        r2_op;
  logic [7:0]        r2_op_address;
  logic              r2_close;
  logic [6:0]        r2_length;
  logic              r2_incomplete;
  logic              r2_empty;
  logic              r2_bad_config;
  logic [3:0]        r2_mask;
  logic [7:0][23:0]  r2_lane;

  logic [191:0]      queue_counters [QUEUE_DEPTH];
  logic              queue_has_op [QUEUE_DEPTH];
  logic [1:0]        queue_op [QUEUE_DEPTH];
  logic [7:0]        queue_op_address [QUEUE_DEPTH];
  logic              queue_close [QUEUE_DEPTH];
  logic [6:0]        queue_length [QUEUE_DEPTH];
  logic              queue_incomplete [QUEUE_DEPTH];
  logic              queue_empty [QUEUE_DEPTH];
  logic              queue_bad_config [QUEUE_DEPTH];
  logic [3:0]        queue_mask [QUEUE_DEPTH];
  logic [1:0]        queue_write;
  logic [1:0]        queue_read;
  logic [2:0]        queue_count;
  logic              space;
  logic [2:0]        queue_count_next;
  logic              queue_pop;
  logic              can_load;
  logic [7:0]        next_start;
  logic              desc_opens;
  logic              desc_empty;
  logic              desc_bad_config;
  logic              load;

  logic              closing;
  logic              accepted;
  logic [15:0]       window;

  logic [1:0][7:0]   release_seq;
  logic              release_behind;

  // --------------------------------------------------------------------------
  // Descriptor intake
  // --------------------------------------------------------------------------

  assign desc_opens = desc_op == 2'd0 || desc_op == 2'd3;
  assign desc_empty = desc_mask == 4'b0000;
  assign desc_bad_config = (desc_length != 7'd127) & (desc_angle_a[0] | desc_angle_b[0]);

  assign buffer_free = (buffer_busy & desc_mask) == 4'b0000;

  assign frame_pop = ~frame_active & desc_valid & ~desc_close & (~desc_opens | buffer_free);
  assign marker_pop = ~frame_active & desc_valid & desc_close & can_load;
  assign desc_pop = frame_pop | marker_pop;
  assign buffer_claim = frame_pop & desc_opens;
  assign buffer_claim_mask = desc_mask;
  assign start_next = frame_pop ? next_start : frame_start;

  // Frames sit back to back in the ring, so each starts where the last ended
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      next_start <= 8'd0;
    end else if (frame_pop) begin
      next_start <= next_start + {1'b0, desc_length} + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      frame_start <= 8'd0;
    end else if (frame_pop) begin
      frame_start <= next_start;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_pop) begin
      frame_length <= desc_length;
      frame_op <= desc_op;
      frame_base_high[1] <= ~desc_length[6] & (desc_mask[2] | desc_mask[3]);
      frame_base_high[0] <= ~desc_length[6] & ~desc_length[5] & (desc_mask[1] | desc_mask[3]);
      frame_last <= desc_last;
      frame_incomplete <= desc_incomplete;
      frame_bad_config <= desc_bad_config;
      frame_mask <= desc_mask;
    end
  end

  // Written positions ahead of the frame start, one cycle late
  always_ff @(posedge clk) begin
    ahead <= written - start_next;
  end

  // --------------------------------------------------------------------------
  // Cursors
  // --------------------------------------------------------------------------

  logic [1:0]           ready;
  logic [1:0]           last_step;
  logic [1:0]           done;
  logic                 issue;
  logic                 chosen;
  logic                 priority_b;
  logic                 frame_done;

  logic [1:0][63:0]     request_address;
  logic [1:0][23:0]     request_select;
  logic [1:0][7:0]      request_op_address;
  logic [1:0]           request_release;
  logic [1:0][7:0]      request_release_seq;

  assign issue = (ready[0] | ready[1]) & can_load;
  assign chosen = ready[1] & (~ready[0] | priority_b);
  assign frame_done = issue & last_step[chosen] & done[~chosen];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      frame_active <= 1'b0;
      done <= 2'b00;
      priority_b <= 1'b0;
    end else if (frame_pop) begin
      frame_active <= 1'b1;
      done <= 2'b00;
    end else if (issue) begin
      done[chosen] <= last_step[chosen];
      priority_b <= ~chosen;
      if (frame_done) begin
        frame_active <= 1'b0;
      end
    end
  end

  // One cursor per chip. Step counts the chip's reads in the frame. Cursor is
  // the ring position (row mode) or the band base u = q + 32b + col/8 (band
  // mode). Group is the output group index in row mode.
  for (genvar x = 0; x < 2; x++) begin : g_chip
    logic [1:0]      angle;
    logic            band_mode;
    logic            reverse;
    logic            counterclockwise;
    logic [6:0]      step;
    logic [7:0]      cursor;
    logic [6:0]      group;
    logic [2:0]      column;
    logic [2:0]      rotation;
    logic [6:0]      step_next;
    logic [1:0]      column_group_next;
    logic [6:0]      band_base_next;
    logic [7:0][2:0] bank_row;
    logic            selected;

    assign angle = (x == 0) ? desc_angle_a : desc_angle_b;
    assign selected = issue & (chosen == 1'(x));

    always_ff @(posedge clk) begin
      if (frame_pop) begin
        band_mode <= angle[0] & (desc_length == 7'd127);
        reverse <= angle == 2'd2;
        counterclockwise <= angle == 2'd3;
      end
    end

    // Readiness against the written positions
    always_comb begin
      if (band_mode) begin
        ready[x] = frame_active & ~done[x] & (ahead[7:5] > {1'b0, step[6:5]});
        last_step[x] = step == 7'd127;
      end else begin
        ready[x] = frame_active & ~done[x] & (ahead > {1'b0, step});
        last_step[x] = step == frame_length;
      end
    end

    // Bank addresses and lane selects of the next read
    assign column = step[2:0] ^ {3{counterclockwise}};
    assign rotation = band_mode ? cursor[4:2] + column : cursor[4:2];

    always_comb begin
      for (int j = 0; j < 8; j++) begin
        bank_row[j] = 3'(j) - rotation;
      end
    end

    always_comb begin
      if (band_mode) begin
        // Column segment: row i of the band sits in bank (r0 + i) mod 8
        for (int j = 0; j < 8; j++) begin
          request_address[x][8 * j +: 8] = {1'(x), cursor[6:2] + {2'b00, bank_row[j]}, cursor[1:0]};
        end
        for (int c = 0; c < 8; c++) begin
          request_select[x][3 * c +: 3] = rotation + (counterclockwise ? 3'(c) : 3'(7 - c));
        end
        request_op_address[x] = {1'(x), step[4:0], step[6:5] ^ {2{~counterclockwise}}};
        request_release[x] = step[4:0] == 5'd31;
        request_release_seq[x] = frame_start + {3'({1'b0, step[6:5]} + 3'd1), 5'd0};
      end else begin
        // Row segment: pixel column c sits in bank (p/4 + c) mod 8
        for (int j = 0; j < 8; j++) begin
          request_address[x][8 * j +: 8] = {1'(x), cursor[6:0]};
        end
        for (int c = 0; c < 8; c++) begin
          request_select[x][3 * c +: 3] = rotation + (reverse ? 3'(7 - c) : 3'(c));
        end
        request_op_address[x] = {1'(x), group[6:5] | frame_base_high, group[4:0]};
        request_release[x] = 1'b1;
        request_release_seq[x] = cursor + 8'd1;
      end
    end

    // Cursor update
    assign step_next = step + 7'd1;
    assign column_group_next = step_next[4:3] ^ {2{counterclockwise}};
    assign band_base_next = frame_start[6:0] + {step_next[6:5], 5'd0} + {5'd0, column_group_next};

    always_ff @(posedge clk) begin
      if (frame_pop) begin
        step <= 7'd0;
        if (angle == 2'd3 && desc_length == 7'd127) begin
          cursor <= next_start + 8'd3;
        end else begin
          cursor <= next_start;
        end
        if (angle == 2'd2) begin
          group <= desc_length;
        end else begin
          group <= 7'd0;
        end
      end else if (selected) begin
        step <= step_next;
        if (band_mode) begin
          cursor <= {1'b0, band_base_next};
        end else begin
          cursor <= cursor + 8'd1;
        end
        if (reverse) begin
          group <= group - 7'd1;
        end else begin
          group <= group + 7'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request stage
  // --------------------------------------------------------------------------

  assign load = issue | marker_pop;
  assign can_load = ~r1_valid | r1_advance;
  assign r1_advance = r1_valid & space & (~r1_read | read_granted);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      r1_valid <= 1'b0;
    end else if (load) begin
      r1_valid <= 1'b1;
    end else if (r1_advance) begin
      r1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      r1_read <= 1'b1;
      r1_address <= request_address[chosen];
      r1_select <= request_select[chosen];
      r1_has_op <= 1'b1;
      r1_op <= frame_op;
      r1_op_address <= request_op_address[chosen];
      r1_close <= frame_done & frame_last;
      r1_length <= frame_length;
      r1_incomplete <= frame_incomplete;
      r1_empty <= 1'b0;
      r1_bad_config <= frame_bad_config;
      r1_mask <= frame_mask;
      r1_release <= request_release[chosen];
      r1_release_chip <= chosen;
      r1_release_seq <= request_release_seq[chosen];
    end else if (marker_pop) begin
      r1_read <= 1'b0;
      r1_has_op <= 1'b0;
      r1_close <= 1'b1;
      r1_length <= desc_length;
      r1_incomplete <= desc_incomplete;
      r1_empty <= desc_empty;
      r1_bad_config <= desc_bad_config;
      r1_mask <= desc_mask;
      r1_release <= 1'b0;
    end
  end

  assign read_valid = r1_valid & r1_read & space;
  assign read_address = r1_address;

  // Positions free once read
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      release_seq[0] <= 8'd0;
      release_seq[1] <= 8'd0;
    end else if (r1_advance && r1_release) begin
      release_seq[r1_release_chip] <= r1_release_seq;
    end
  end

  assign release_behind = $signed(release_seq[1] - release_seq[0]) < 8'sd0;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      freed <= 8'd0;
    end else if (release_behind) begin
      freed <= release_seq[1];
    end else begin
      freed <= release_seq[0];
    end
  end

  // --------------------------------------------------------------------------
  // Read crossbar
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_advance) begin
      r2_select <= r1_select;
      r2_has_op <= r1_has_op;
      r2_op <= r1_op;
      r2_op_address <= r1_op_address;
      r2_close <= r1_close;
      r2_length <= r1_length;
      r2_incomplete <= r1_incomplete;
      r2_empty <= r1_empty;
      r2_bad_config <= r1_bad_config;
      r2_mask <= r1_mask;
    end
  end

  // Bank data crosses the lane multiplexers into the queue entry
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      r2_lane[c] = read_data[24 * r2_select[3 * c +: 3] +: 24];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (r2_valid && queue_write == 2'(e)) begin
        queue_counters[e] <= r2_lane;
        queue_has_op[e] <= r2_has_op;
        queue_op[e] <= r2_op;
        queue_op_address[e] <= r2_op_address;
        queue_close[e] <= r2_close;
        queue_length[e] <= r2_length;
        queue_incomplete[e] <= r2_incomplete;
        queue_empty[e] <= r2_empty;
        queue_bad_config[e] <= r2_bad_config;
        queue_mask[e] <= r2_mask;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operation issue
  // --------------------------------------------------------------------------

  assign op_valid = (queue_count != 3'd0) & queue_has_op[queue_read] & ~closing;
  assign op_code = queue_op[queue_read];
  assign op_address = queue_op_address[queue_read];
  assign op_counters = queue_counters[queue_read];

  always_comb begin
    if (queue_count == 3'd0) begin
      queue_pop = 1'b0;
    end else if (queue_has_op[queue_read]) begin
      queue_pop = op_valid & op_ready;
    end else begin
      queue_pop = ~closing;
    end
  end

  // A read leaves the request stage only if the queue can take it even when
  // no operation issues meanwhile, because the bank data cannot wait.
  assign queue_count_next = queue_count + 3'(r2_valid) - 3'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      space <= 1'b1;
    end else begin
      if (r2_valid) begin
        queue_write <= (queue_write == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : queue_read + 2'd1;
      end
      queue_count <= queue_count_next;
      space <= queue_count_next + 3'(r1_advance) < 3'(QUEUE_DEPTH);
    end
  end

  // --------------------------------------------------------------------------
  // Window close
  // --------------------------------------------------------------------------

  // Later operations stay in the queue until the closing window's last
  // write-back is done, so an idle accumulator means the window is complete.
  assign close_push = closing & ~acc_busy & ~accepted & close_room;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      accepted <= 1'b0;
    end else begin
      accepted <= op_valid & op_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      closing <= 1'b0;
    end else if (queue_pop && queue_close[queue_read]) begin
      closing <= 1'b1;
    end else if (close_push) begin
      closing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop && queue_close[queue_read]) begin
      close_length <= queue_length[queue_read];
      close_incomplete <= queue_incomplete[queue_read];
      close_empty <= queue_empty[queue_read];
      close_bad_config <= queue_bad_config[queue_read];
      close_mask <= queue_mask[queue_read];
    end
  end

  // Closes issued and not yet pushed: markers and the last reads of last frames
  logic close_load;

  assign close_load = issue ? frame_done & frame_last : marker_pop;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      closes_queued <= 3'd0;
    end else begin
      closes_queued <= closes_queued + 3'(close_load) - 3'(close_push);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      window <= 16'd0;
    end else if (close_push) begin
      window <= window + 16'd1;
    end
  end

  assign close_window = window;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  assign held = (~frame_active & desc_valid & ~desc_close & desc_opens & ~buffer_free)
              | (closing & ~close_room);
  assign active = frame_active | r1_valid | r2_valid | (queue_count != 3'd0) | closing;

endmodule
