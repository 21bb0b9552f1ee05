// ============================================================================
// stream_fifo_reference.sv
// Stream FIFO before the registered pop
// ============================================================================

// rtl/stream_fifo.sv as of commit d037b52, with the module renamed. Every
// register of the output that the transfer moves takes tready through its
// enable.

module stream_fifo_reference (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic         in_last,
  input  logic         in_user,
  output logic [9:0]   level,
  output logic         tvalid,
  output logic [255:0] tdata,
  output logic         tlast,
  output logic         tuser,
  input  logic         tready
);

  logic         fifo_clk;
  logic         busy;
  logic [255:0] in_word;
  logic [9:0]   accepted;
  logic [9:0]   read_pointer;
  logic [9:0]   read_pointer_flip;
  logic         available;
  logic         issue;
  logic         clash;
  logic         buffer_clk;
  logic [1:0]   buffer_bank;
  logic [7:0]   buffer_address;
  logic [255:0] buffer_word;
  logic [1:0]   bank_read;
  logic [1:0]   bank_new;
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [7:0]   bank_addr [2];
  logic [255:0] bank_wdata [2];
  logic [255:0] bank_rdata [2];
  logic         inflight;
  logic         inflight_bank;
  logic [255:0] arrival;
  logic [1:0]   occupancy;
  logic [2:0]   out_valid;
  logic [255:0] out_word [3];
  logic [2:0]   out_read;
  (* keep *) logic [23:0] out_select;
  logic [2:0]   out_write;
  logic         pop;
  logic         head_valid;
  logic [255:0] head_data;
  logic         popped;
  logic [9:0]   level_up;
  logic [9:0]   level_down;
  logic [9:0]   level_next;

  // Clock gate, open while any beat is inside
  clock_gate u_gate (
    .clk         (clk),
    .enable      (rst | in_valid | busy),
    .test_enable (test_enable),
    .gclk        (fifo_clk)
  );

  // Bank word with the side bits in the spare lane bits
  assign in_word = {in_data[255:64], in_user, in_data[62:32], in_last, in_data[30:0]};

  // Read issue
  // The output holds three beats, counting a read in flight, and a read is
  // issued while fewer than three are held. The rule reads registers only:
  // the late tready port reaches no bank input and no register of the issue.
  // Two held beats and one in flight still sustain a beat every cycle,
  // since the read issued beside a transfer lands in the register that the
  // transfer frees.
  assign occupancy = {1'b0, out_valid[0]} + {1'b0, out_valid[1]} + {1'b0, out_valid[2]}
                   + {1'b0, inflight};
  assign available = accepted != read_pointer;
  assign issue = available & (occupancy != 2'd3);

  // Bank access, the read wins a clash
  assign clash = in_valid & issue & (read_pointer[0] == accepted[0]);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_read[b] = issue & (read_pointer[0] == b);
    assign bank_new[b] = in_valid & (accepted[0] == b) & ~bank_read[b];
    assign bank_ce[b] = bank_read[b] | buffer_bank[b] | bank_new[b];
    assign bank_we[b] = ~bank_read[b] & (buffer_bank[b] | bank_new[b]);
    assign bank_addr[b] = bank_read[b] ? read_pointer[8:1] : buffer_bank[b] ? buffer_address : accepted[8:1];
    assign bank_wdata[b] = buffer_bank[b] ? buffer_word : in_word;

    sram_256x256 u_bank (
      .clk   (fifo_clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  // Write side
  // A buffered beat has the parity of the read that displaced it, so the next
  // read is of an earlier beat. Reads can therefore count it as written.
  always_ff @(posedge fifo_clk) begin
    if (rst) begin
      accepted <= 10'd0;
      buffer_bank <= 2'b00;
    end else begin
      if (in_valid) begin
        accepted <= accepted + 10'd1;
      end
      buffer_bank[0] <= clash & ~accepted[0];
      buffer_bank[1] <= clash & accepted[0];
    end
  end

  // The write buffer's gate takes the free-running clock, so that no gate
  // stands behind another. in_valid also opens u_gate, so this equals
  // gating fifo_clk.
  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gclk        (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_address <= accepted[8:1];
    buffer_word <= in_word;
  end

  // Read side
  // The bits that an increment flips are found from the register alone, so
  // that the late issue term only gates them.
  assign read_pointer_flip = read_pointer ^ (read_pointer + 10'd1);

  always_ff @(posedge fifo_clk) begin
    if (rst) begin
      read_pointer <= 10'd0;
      inflight <= 1'b0;
    end else begin
      read_pointer <= read_pointer ^ (read_pointer_flip & {10{issue}});
      inflight <= issue;
    end
  end

  always_ff @(posedge fifo_clk) begin
    inflight_bank <= read_pointer[0];
  end

  assign arrival = inflight_bank ? bank_rdata[1] : bank_rdata[0];

  // Output registers
  // Beats take the three output registers in turn, each pointer one-hot. A
  // register loads only on registered state, so the late tready drives no
  // 256-bit enable. The issue rule leaves the next register free when its
  // beat arrives.
  assign head_valid = |(out_valid & out_read);
  assign pop = head_valid & tready;

  // Copies of out_read steer the data lanes. They are kept apart, one for
  // every 32 bits, to keep the select's fan-out short on the way to the
  // stream pins.
  for (genvar lane = 0; lane < 8; lane++) begin : g_select
    always_ff @(posedge fifo_clk) begin
      if (rst) begin
        out_select[3*lane +: 3] <= 3'b001;
      end else if (pop) begin
        out_select[3*lane +: 3] <= {out_select[3*lane +: 2], out_select[3*lane + 2]};
      end
    end
  end

  always_ff @(posedge fifo_clk) begin
    if (rst) begin
      out_valid <= 3'b000;
      out_read <= 3'b001;
      out_write <= 3'b001;
    end else begin
      out_valid <= (out_valid & ~(out_read & {3{pop}})) | (out_write & {3{inflight}});
      if (pop) begin
        out_read <= {out_read[1:0], out_read[2]};
      end
      if (inflight) begin
        out_write <= {out_write[1:0], out_write[2]};
      end
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_out
    always_ff @(posedge fifo_clk) begin
      if (inflight && out_write[b]) begin
        out_word[b] <= arrival;
      end
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign head_data[32*lane +: 32] = ({32{out_select[3*lane]}} & out_word[0][32*lane +: 32])
                                    | ({32{out_select[3*lane + 1]}} & out_word[1][32*lane +: 32])
                                    | ({32{out_select[3*lane + 2]}} & out_word[2][32*lane +: 32]);
  end
  assign tvalid = head_valid & ~rst;
  assign tdata = {head_data[255:64], 1'b0, head_data[62:32], 1'b0, head_data[30:0]};
  assign tlast = head_valid & head_data[31];
  assign tuser = head_valid & head_data[63];

  // Level
  // A beat leaves the count one cycle after its transfer, which keeps tready
  // out of the counter. The credit seen by the writer is one beat short for
  // that cycle only.
  always_ff @(posedge fifo_clk) begin
    if (rst) begin
      popped <= 1'b0;
    end else begin
      popped <= pop;
    end
  end

  assign level_up = level + {9'd0, in_valid};
  assign level_down = level_up - 10'd1;
  assign level_next = popped ? level_down : level_up;

  always_ff @(posedge fifo_clk) begin
    if (rst) begin
      level <= 10'd0;
      busy <= 1'b0;
    end else begin
      level <= level_next;
      busy <= level_next != 10'd0;
    end
  end

endmodule
