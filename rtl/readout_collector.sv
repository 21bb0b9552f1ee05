// ============================================================================
// readout_collector.sv
// Slot readout requests, credits, merge and zero fill
// ============================================================================

module readout_collector #(
  parameter int READOUT_LATENCY = 10
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              image_request,
  input  logic [15:0]       image_window,
  input  logic [3:0]        image_incomplete,
  input  logic              image_bad_config,
  input  logic [6:0]        image_length,
  output logic              image_accept,
  input  logic [3:0]        present,
  input  logic              restart,
  output logic              busy,

  input  logic [9:0]        level_low,
  input  logic [9:0]        level_high,

  output logic [3:0]        seq_read_start,
  output logic [3:0]        readout_ready,
  input  logic [3:0]        readout_valid,
  input  logic [3:0][383:0] readout_data,

  output logic              word_valid,
  output logic [383:0]      word_data,
  output logic              word_first,
  output logic              word_last,

  output logic              image_done,
  output logic [15:0]       done_window,
  output logic [3:0]        done_incomplete,
  output logic [3:0]        done_absent,
  output logic              done_bad_config
);

  // Request to slice pin: central, pair and slot registers. Return from slice
  // pin: two bus stages and the pair merge, then the tag check here.
  localparam int REQUEST_STAGES = 2;
  localparam int RETURN_STAGES  = 3;
  localparam int TAG_DEPTH      = REQUEST_STAGES + READOUT_LATENCY + RETURN_STAGES + 1;

  // Up to five beats are invisible to the credit check: two requests issued on
  // a stale credit, and three beats between the tag line and the FIFO level
  // register. The limit keeps every FIFO at 509 beats or fewer.
  localparam logic [9:0] CREDIT_LIMIT = 10'd504;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_GAP,
    PHASE_ISSUE
  } phase_t;

  typedef struct packed {
    logic       valid;
    logic       zero;
    logic [1:0] slot;
    logic       first;
    logic       last;
  } tag_t;

  typedef struct packed {
    logic [15:0] window;
    logic [3:0]  incomplete;
    logic        bad_config;
  } record_t;

  // Image sequence
  logic             pending_valid;
  logic [6:0]       pending_length;
  record_t          pending_record;
  phase_t           phase;
  logic [1:0]       gap_count;
  logic [1:0]       slot;
  logic [7:0]       word;
  logic [7:0]       word_final;
  logic             emit;
  logic             issue;
  logic             issue_first;
  logic             issue_last;
  logic             slot_last;
  logic [3:0]       started;

  // Credits
  logic [9:0]       level_max_q;
  logic [4:0]       in_flight_q;
  logic             credit_q;

  // Request and start pipelines
  logic [3:0]       request_q;
  logic [3:0]       request_pair_q;
  logic [3:0]       start_q;
  logic [3:0]       start_pair_q;

  // Return path
  logic [3:0]        bus_valid_q;
  logic [3:0][383:0] bus_data_q;
  logic [3:0]        slot_valid_q;
  logic [3:0][383:0] slot_data_q;
  logic [1:0]        pair_valid_q;
  logic [1:0]        pair_odd_q;
  logic [1:0][383:0] pair_data_q;
  logic [1:0][7:0]   pair_select_q;

  // Tag line and output
  tag_t             tag_new;
  tag_t [TAG_DEPTH-1:0] tag_line;
  tag_t             tag;
  logic             hit;
  logic             missing;
  logic             stale;
  logic [3:0]       absent_word;
  logic [3:0]       absent_q;

  // Image records, from start pulse to last word. Start pulses are at least
  // 8L + 4 cycles apart, so no more than three images are open at a time.
  record_t [3:0]    record_queue;
  record_t          record_head;
  logic [1:0]       record_write;
  logic [1:0]       record_read;

  // ==========================================================================
  // Image sequence
  // ==========================================================================

  // Hand-over from the sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      image_accept <= 1'b0;
    end else begin
      image_accept <= image_request & ~pending_valid & ~image_accept & ~restart;
    end
  end

  always_ff @(posedge clk) begin
    if (image_request && !pending_valid && !image_accept && !restart) begin
      pending_length <= image_length;
      pending_record.window <= image_window;
      pending_record.incomplete <= image_incomplete;
      pending_record.bad_config <= image_bad_config;
    end
  end

  // Every slice that received the start pulse gets its whole share of
  // requests, also after it has become absent, so that its readout completes
  // and frees the buffer. Words of an absent slice are replaced by zeros.
  //
  // The start pulse goes out in the cycle after the last request of the
  // previous image, and the first request four cycles after the pulse. The
  // slice pins see both at the same pipeline depth.
  assign emit = pending_valid & ~restart & (phase == PHASE_IDLE);
  assign issue = (phase == PHASE_ISSUE) & credit_q;
  assign slot_last = word == word_final;
  assign issue_first = (slot == 2'd0) & (word == 8'd0);
  assign issue_last = (slot == 2'd3) & slot_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      phase <= PHASE_IDLE;
      gap_count <= 2'd0;
      slot <= 2'd0;
      word <= 8'd0;
      word_final <= 8'd0;
      started <= 4'd0;
    end else begin
      if (image_accept) begin
        pending_valid <= 1'b1;
      end else if (emit || restart) begin
        pending_valid <= 1'b0;
      end

      case (phase)
        PHASE_IDLE: begin
          if (emit) begin
            phase <= PHASE_GAP;
            gap_count <= 2'd2;
            slot <= 2'd0;
            word <= 8'd0;
            word_final <= {pending_length, 1'b1};
            started <= present;
          end
        end
        PHASE_GAP: begin
          if (gap_count == 2'd0) begin
            phase <= PHASE_ISSUE;
          end else begin
            gap_count <= gap_count - 2'd1;
          end
        end
        default: begin
          if (issue) begin
            if (issue_last) begin
              phase <= PHASE_IDLE;
            end
            if (slot_last) begin
              slot <= slot + 2'd1;
              word <= 8'd0;
            end else begin
              word <= word + 8'd1;
            end
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      level_max_q <= 10'd0;
      in_flight_q <= 5'd0;
      credit_q <= 1'b0;
    end else begin
      level_max_q <= (level_low > level_high) ? level_low : level_high;
      in_flight_q <= in_flight_q + {4'd0, issue} - {4'd0, tag.valid};
      credit_q <= (level_max_q + {5'd0, in_flight_q}) <= CREDIT_LIMIT;
    end
  end

  // ==========================================================================
  // Requests and start pulses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      request_q <= 4'd0;
      request_pair_q <= 4'd0;
      readout_ready <= 4'd0;
      start_q <= 4'd0;
      start_pair_q <= 4'd0;
      seq_read_start <= 4'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        request_q[i] <= issue & (slot == 2'(i)) & started[i];
        start_q[i] <= emit & present[i];
      end
      request_pair_q <= request_q;
      readout_ready <= request_pair_q;
      start_pair_q <= start_q;
      seq_read_start <= start_pair_q;
    end
  end

  // ==========================================================================
  // Return path
  // ==========================================================================

  // Two bus stages per slot
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid_q <= 4'd0;
      slot_valid_q <= 4'd0;
    end else begin
      bus_valid_q <= readout_valid;
      slot_valid_q <= bus_valid_q;
    end
  end

  // Data registers load every cycle. The whole path is clock gated between
  // images, and during an image nearly every cycle carries a word.
  always_ff @(posedge clk) begin
    bus_data_q <= readout_data;
    slot_data_q <= bus_data_q;
  end

  // Pair merge, S0 with S1 and S2 with S3
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid_q <= 2'd0;
      pair_odd_q <= 2'd0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        pair_valid_q[p] <= slot_valid_q[2*p] | slot_valid_q[2*p+1];
        pair_odd_q[p] <= ~slot_valid_q[2*p];
      end
    end
  end

  // Copies of slot_valid_q of each pair's even slot steer the merge, one for
  // every 48 bits, so that each stands beside its lanes: the single register
  // reached all 384 through a buffer chain across the die and missed setup
  // by 37 ps at SS on the final top of the first full pass. Each copy is a
  // register module of its own, which synthesis keeps as a level of
  // hierarchy: copies in this module, even marked keep, were merged with
  // slot_valid_q (second pass, -12 ps on the same path).
  for (genvar p = 0; p < 2; p++) begin : g_copy
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      collector_select_copy u_copy (
        .clk (clk),
        .rst (rst),
        .d   (bus_valid_q[2*p]),
        .q   (pair_select_q[p][lane])
      );
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_pair
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      always_ff @(posedge clk) begin
        pair_data_q[p][48*lane +: 48] <= pair_select_q[p][lane] ? slot_data_q[2*p][48*lane +: 48]
                                                                : slot_data_q[2*p+1][48*lane +: 48];
      end
    end
  end

  // ==========================================================================
  // Tag line and output word
  // ==========================================================================

  assign tag_new.valid = issue;
  assign tag_new.zero = ~present[slot] | ~started[slot];
  assign tag_new.slot = slot;
  assign tag_new.first = issue_first;
  assign tag_new.last = issue_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_line <= '0;
    end else begin
      tag_line <= {tag_line[TAG_DEPTH-2:0], tag_new};
    end
  end

  // A requested word that does not arrive, or a word never requested because
  // its slice was absent, goes out as zeros. Once a slice has missed a word,
  // the rest of its share is zeros too, so an image never mixes a slice's
  // words from before and after a restart.
  assign tag = tag_line[TAG_DEPTH-1];
  assign stale = ~tag.first & absent_q[tag.slot];
  assign hit = tag.valid & ~tag.zero & ~stale & pair_valid_q[tag.slot[1]] & (pair_odd_q[tag.slot[1]] == tag.slot[0]);
  assign missing = tag.valid & ~hit;

  always_comb begin
    absent_word = 4'd0;
    absent_word[tag.slot] = missing;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_valid <= tag.valid;
      word_first <= tag.valid & tag.first;
      word_last <= tag.valid & tag.last;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= hit ? pair_data_q[tag.slot[1]] : 384'd0;
  end

  // Absent slices of the image
  always_ff @(posedge clk) begin
    if (rst) begin
      absent_q <= 4'd0;
    end else if (tag.valid) begin
      absent_q <= (tag.first ? 4'd0 : absent_q) | absent_word;
    end
  end

  // ==========================================================================
  // Image records and status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      record_write <= 2'd0;
      record_read <= 2'd0;
    end else begin
      if (emit) begin
        record_write <= record_write + 2'd1;
      end
      if (tag.valid && tag.last) begin
        record_read <= record_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      record_queue[record_write] <= pending_record;
    end
  end

  assign record_head = record_queue[record_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      image_done <= 1'b0;
      done_window <= 16'd0;
      done_incomplete <= 4'd0;
      done_absent <= 4'd0;
      done_bad_config <= 1'b0;
    end else begin
      image_done <= tag.valid & tag.last;
      if (tag.valid && tag.last) begin
        done_window <= record_head.window;
        done_incomplete <= record_head.incomplete;
        done_bad_config <= record_head.bad_config;
        done_absent <= (tag.first ? 4'd0 : absent_q) | absent_word;
      end
    end
  end

  // Activity, including beats still held in the stream FIFOs
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b1;
    end else begin
      busy <= pending_valid
            | image_accept
            | (phase != PHASE_IDLE)
            | (in_flight_q != 5'd0)
            | word_valid
            | image_done
            | (level_low != 10'd0)
            | (level_high != 10'd0);
    end
  end

endmodule

// ============================================================================
// collector_select_copy
// One copy of a pair's select register. A module of its own, so that
// synthesis keeps each copy and does not merge it with its equals.
// ============================================================================

module collector_select_copy (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk) begin
    if (rst) begin
      q <= 1'b0;
    end else begin
      q <= d;
    end
  end

endmodule
