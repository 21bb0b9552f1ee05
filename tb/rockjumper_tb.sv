// ============================================================================
// rockjumper_tb.sv
// Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module rockjumper_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int MAX_RECORDS   = 65536;
  localparam int MAX_CONFIGS   = 16;
  localparam int MAX_EPOCHS    = 256;
  localparam int MAX_SEGMENTS  = 8;
  localparam int MAX_FRAMES    = 512;
  localparam int IMAGE_SLOTS   = 128;
  localparam int MAX_BEATS     = 1024;
  localparam int SERIAL_STRIDE = 4096;

  localparam logic [11:0] REG_ID       = 12'h000;
  localparam logic [11:0] REG_ENABLE   = 12'h004;
  localparam logic [11:0] REG_CONFIG   = 12'h008;
  localparam logic [11:0] REG_ANGLE    = 12'h00C;
  localparam logic [11:0] REG_APPLY    = 12'h010;
  localparam logic [11:0] REG_APPLIED  = 12'h014;
  localparam logic [11:0] REG_IMAGE    = 12'h018;
  localparam logic [11:0] REG_IMAGES   = 12'h01C;
  localparam logic [11:0] REG_OVERRUN0 = 12'h020;
  localparam logic [11:0] REG_EVENTS   = 12'h030;

  localparam int unsigned ID_VALUE        = 32'h524A4650;
  localparam int unsigned CONFIG_RESET    = 32'h00007F00;
  localparam int unsigned HASH_INIT       = 32'h811C9DC5;
  localparam int unsigned HASH_MULTIPLIER = 32'h9E3779B1;

  localparam int RULE_FULL   = 0;
  localparam int RULE_SUBSET = 1;
  localparam int RULE_ABSENT = 2;
  localparam int RULE_ANY    = 3;
  localparam int RULE_LISTED = 4;
  localparam int RULE_ZERO   = 5;

  localparam int MATCH_FULL   = 0;
  localparam int MATCH_SUBSET = 1;
  localparam int MATCH_ZERO   = 2;
  localparam int MATCH_PREFIX = 3;

  localparam real NEVER = 1.0e15;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [3:0]   rx_clk;
  logic [3:0]   rx_rst_n = 4'h0;
  logic [3:0]   rx_valid;
  logic [255:0] rx_word;
  logic [255:0] axis_low_tdata;
  logic         axis_low_tvalid;
  logic         axis_low_tready = 1'b1;
  logic         axis_low_tlast;
  logic         axis_low_tuser;
  logic [255:0] axis_high_tdata;
  logic         axis_high_tvalid;
  logic         axis_high_tready = 1'b1;
  logic         axis_high_tlast;
  logic         axis_high_tuser;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [21:0]  scan_in = '0;
  logic [21:0]  scan_out;

  rockjumper dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .rx_valid         (rx_valid),
    .rx_word          (rx_word),
    .axis_low_tdata   (axis_low_tdata),
    .axis_low_tvalid  (axis_low_tvalid),
    .axis_low_tready  (axis_low_tready),
    .axis_low_tlast   (axis_low_tlast),
    .axis_low_tuser   (axis_low_tuser),
    .axis_high_tdata  (axis_high_tdata),
    .axis_high_tvalid (axis_high_tvalid),
    .axis_high_tready (axis_high_tready),
    .axis_high_tlast  (axis_high_tlast),
    .axis_high_tuser  (axis_high_tuser),
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_n),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name = "";
  real         core_period_ns = 1.0;
  int unsigned pattern_seed = 0;
  int unsigned random_state = 32'h2545F491;
  int          errors = 0;
  int          max_errors = 40;
  longint      cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= max_errors)
      $display("ERROR %0.3f ns (core cycle %0d): %s", $realtime, cycle, message);
  endtask

  task automatic note(input string message);
    $display("NOTE  %0.3f ns: %s", $realtime, message);
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  always @(posedge core_clk) cycle <= cycle + 1;

  // ==========================================================================
  // Pattern and hashes
  // ==========================================================================

  function automatic logic [31:0] mix32(logic [31:0] x);
    x = x ^ (x >> 7);
    x = x * 32'h2C1B3C6D;
    return x ^ (x >> 13);
  endfunction

  function automatic logic [11:0] pattern_counter(int unsigned link, int unsigned chip, int unsigned serial,
                                                  int unsigned group, int unsigned pixel, int unsigned threshold);
    logic [31:0] frame;
    logic [31:0] x;
    frame = mix32(1103 * pattern_seed + 977 * link + 541 * chip + 263 * serial);
    x = mix32(frame + 37 * group + 11 * pixel + 1999 * threshold);
    return x[11:0];
  endfunction

  function automatic logic [63:0] link_word(int unsigned link, int unsigned serial, int unsigned w);
    logic [191:0] bits;
    int unsigned  chip;
    int unsigned  part;
    int unsigned  group;
    chip = w % 2;
    part = (w / 2) % 3;
    group = w / 6;
    for (int p = 0; p < 8; p++) begin
      bits[24*p +: 12] = pattern_counter(link, chip, serial, group, p, 0);
      bits[24*p+12 +: 12] = pattern_counter(link, chip, serial, group, p, 1);
    end
    return bits[64*part +: 64];
  endfunction

  function automatic int unsigned hash_step(int unsigned h, int unsigned lane);
    h = {h[26:0], h[31:27]} ^ lane;
    return h * HASH_MULTIPLIER;
  endfunction

  function automatic int unsigned beat_hash(logic [255:0] data);
    int unsigned h;
    h = HASH_INIT;
    for (int c = 0; c < 8; c++)
      h = hash_step(h, data[32*c +: 32]);
    return h;
  endfunction

  // ==========================================================================
  // Expectation file
  // ==========================================================================

  logic [127:0] cases [0:MAX_RECORDS-1];
  int           record_count = 0;
  int           epoch_total = 0;
  int unsigned  config_word [MAX_CONFIGS];
  int unsigned  angle_word [MAX_CONFIGS];
  int           share_first [longint];
  int           beat_first [longint];

  function automatic longint share_key(int e, int c, int first, int s);
    return {24'h0, 8'(e), 8'(c), 16'(first), 8'(s)};
  endfunction

  task automatic load_cases();
    string path;
    longint key;
    for (int n = 0; n < MAX_RECORDS; n++)
      cases[n] = '1;
    // The idle run configures as the workload does, so it shares its expectation file.
    path = $sformatf("tests/cases/%s.hex", test_name == "idle" ? "workload" : test_name);
    $readmemh(path, cases);
    for (int n = 0; n < MAX_RECORDS; n++) begin
      if (cases[n][127:120] == 8'hFF)
        break;
      record_count = n + 1;
      key = {24'h0, cases[n][119:80]};
      case (cases[n][127:120])
        8'd5: begin
          pattern_seed = cases[n][31:0];
          epoch_total = cases[n][63:32];
        end
        8'd4: begin
          config_word[cases[n][119:112]] = cases[n][63:32];
          angle_word[cases[n][119:112]] = cases[n][31:0];
        end
        8'd1: if (!share_first.exists(key)) share_first[key] = n;
        8'd2: beat_first[key] = n;
        default: ;
      endcase
    end
    if (epoch_total == 0)
      fail($sformatf("expectation file %s missing or without a run record", path));
    else
      note($sformatf("%s: %0d records, %0d epochs, seed %0d", path, record_count, epoch_total, pattern_seed));
  endtask

  // ==========================================================================
  // Window schedule
  // ==========================================================================

  int     epoch = -1;
  int     seg_count [MAX_EPOCHS] = '{default: 0};
  int     seg_window [MAX_EPOCHS][MAX_SEGMENTS];
  int     seg_config [MAX_EPOCHS][MAX_SEGMENTS];
  real    loss_ns [MAX_EPOCHS];
  real    absent_from [MAX_EPOCHS][4];
  real    disabled_from [MAX_EPOCHS][4];
  int     frame_links_done [MAX_EPOCHS][MAX_FRAMES];
  real    frame_done_ns [MAX_EPOCHS][MAX_FRAMES];
  real    frame_start_min [MAX_EPOCHS][MAX_FRAMES];
  real    frame_start_max [MAX_EPOCHS][MAX_FRAMES];
  int     epoch_frames_any [MAX_EPOCHS] = '{default: 0};

  function automatic int config_mode(int c);
    return int'(config_word[c][0]);
  endfunction

  function automatic int config_length(int c);
    return int'(config_word[c][14:8]) + 1;
  endfunction

  function automatic int frames_per_window(int c);
    return config_word[c][0] ? 2 : int'(config_word[c][27:16]) + 1;
  endfunction

  function automatic bit config_bad(int c, int s);
    logic [1:0] a;
    logic [1:0] b;
    a = angle_word[c][4*s +: 2];
    b = angle_word[c][4*s+2 +: 2];
    return config_length(c) < 128 && (a[0] || b[0]);
  endfunction

  function automatic int window_config(int e, int w);
    int c;
    c = seg_config[e][0];
    for (int n = 1; n < seg_count[e]; n++)
      if (seg_window[e][n] <= w)
        c = seg_config[e][n];
    return c;
  endfunction

  function automatic int window_first(int e, int w);
    int f;
    f = 0;
    for (int n = 0; n < w; n++)
      f += frames_per_window(window_config(e, n));
    return f;
  endfunction

  function automatic int frame_window(int e, int k);
    int f;
    int w;
    f = 0;
    w = 0;
    while (f + frames_per_window(window_config(e, w)) <= k) begin
      f += frames_per_window(window_config(e, w));
      w++;
    end
    return w;
  endfunction

  function automatic int frame_length(int e, int k);
    return config_length(window_config(e, frame_window(e, k)));
  endfunction

  // The common frame trigger runs slightly slower than the slowest link (2.003 ns per word), so each
  // link sends a frame at one word per cycle and then idles briefly until the next trigger.
  function automatic real frame_period_ns(int length);
    return link_period_scale * 12.024 * length + 1.0;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real rx_high_ns [4] = '{1.000, 1.000, 1.001, 1.001};
  real rx_low_ns [4] = '{1.000, 1.001, 1.001, 1.002};
  real rx_phase_ns [4] = '{0.13, 0.37, 0.61, 0.89};

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.0;
    #0.25;
    forever begin
      core_clk = 1'b1;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  real apb_edge_ns = -1.0;
  real apb_stretch_ns = 0.0;
  real core_edge_ns = -1.0;

  // A stretch lengthens one low phase, which moves apb_clk against core_clk.
  initial begin
    #2.0;
    forever begin
      apb_edge_ns = $realtime;
      apb_clk = 1'b1;
      #5.0;
      apb_clk = 1'b0;
      #(5.0 + apb_stretch_ns);
      apb_stretch_ns = 0.0;
    end
  end

  always @(posedge core_clk)
    core_edge_ns = $realtime;

  // ==========================================================================
  // Link drivers
  // ==========================================================================

  logic [3:0] link_run = 4'h0;
  int         link_generation = 0;
  int         link_epoch = 0;
  int         link_frames = 0;
  int         link_gap_permille = 0;
  bit         link_back_to_back = 1'b0;
  real        link_period_scale = 1.0;
  real        link_base_ns = 0.0;
  real        link_offset_ns [4] = '{0.0, 0.0, 0.0, 0.0};
  int         link_frame [4] = '{default: 0};
  int         link_started [4] = '{default: 0};
  int         link_word_in_frame [4] = '{default: 0};
  int         link_words [4] = '{default: 0};
  int         link_done [4] = '{default: 0};

  for (genvar i = 0; i < 4; i++) begin : link
    logic        clk = 1'b0;
    logic        valid_q = 1'b0;
    logic [63:0] word_q = '0;
    int          generation = 0;
    bit          in_frame = 1'b0;
    int          length = 1;
    real         next_ns = 0.0;
    int unsigned gap_state = 32'h9E3779B9 + i;

    assign rx_clk[i] = clk;
    assign rx_valid[i] = valid_q;
    assign rx_word[64*i +: 64] = word_q;

    initial begin
      #(rx_phase_ns[i]);
      forever begin
        clk = 1'b1;
        #(rx_high_ns[i]);
        clk = 1'b0;
        #(rx_low_ns[i]);
      end
    end

    always @(posedge clk) begin
      if (!link_run[i]) begin
        valid_q <= 1'b0;
        in_frame = 1'b0;
      end else begin
        if (generation != link_generation) begin
          generation = link_generation;
          in_frame = 1'b0;
          link_frame[i] = 0;
          link_started[i] = 0;
          link_word_in_frame[i] = 0;
          link_words[i] = 0;
          link_done[i] = 0;
          next_ns = link_base_ns + link_offset_ns[i];
        end
        if (!in_frame && link_frame[i] < link_frames && $realtime >= next_ns) begin
          in_frame = 1'b1;
          link_word_in_frame[i] = 0;
          link_started[i] = link_frame[i] + 1;
          length = frame_length(link_epoch, link_frame[i]);
          if (link_frame[i] < MAX_FRAMES) begin
            if ($realtime < frame_start_min[link_epoch][link_frame[i]])
              frame_start_min[link_epoch][link_frame[i]] = $realtime;
            if ($realtime > frame_start_max[link_epoch][link_frame[i]])
              frame_start_max[link_epoch][link_frame[i]] = $realtime;
          end
        end
        gap_state ^= gap_state << 13;
        gap_state ^= gap_state >> 17;
        gap_state ^= gap_state << 5;
        if (in_frame && (gap_state % 1000) >= link_gap_permille) begin
          valid_q <= 1'b1;
          word_q <= link_word(i, SERIAL_STRIDE * link_epoch + link_frame[i], link_word_in_frame[i]);
          link_word_in_frame[i]++;
          link_words[i]++;
          if (link_word_in_frame[i] == 6 * length) begin
            in_frame = 1'b0;
            link_word_in_frame[i] = 0;
            if (link_frame[i] < MAX_FRAMES) begin
              frame_links_done[link_epoch][link_frame[i]]++;
              if (frame_links_done[link_epoch][link_frame[i]] == 4)
                frame_done_ns[link_epoch][link_frame[i]] = $realtime;
            end
            link_frame[i]++;
            link_done[i] = link_frame[i];
            if (link_frame[i] > epoch_frames_any[link_epoch])
              epoch_frames_any[link_epoch] = link_frame[i];
            next_ns = link_back_to_back ? 0.0 : next_ns + frame_period_ns(length);
          end
        end else begin
          valid_q <= 1'b0;
        end
      end
    end
  end

  task automatic set_offsets(input real o0, input real o1, input real o2, input real o3);
    link_offset_ns[0] = o0;
    link_offset_ns[1] = o1;
    link_offset_ns[2] = o2;
    link_offset_ns[3] = o3;
  endtask

  task automatic start_links(input int frames, input real lead_ns);
    link_epoch = epoch;
    link_frames = frames;
    link_base_ns = $realtime + lead_ns;
    link_generation++;
    for (int i = 0; i < 4; i++) begin
      link_frame[i] = 0;
      link_started[i] = 0;
      link_word_in_frame[i] = 0;
      link_words[i] = 0;
      link_done[i] = 0;
    end
    link_run = 4'hF;
  endtask

  task automatic stop_links();
    link_run = 4'h0;
    #10.0;
  endtask

  task automatic wait_links();
    wait (link_done[0] >= link_frames && link_done[1] >= link_frames &&
          link_done[2] >= link_frames && link_done[3] >= link_frames);
  endtask

  function automatic int leading_started();
    int n;
    n = 0;
    for (int i = 0; i < 4; i++)
      if (link_started[i] > n)
        n = link_started[i];
    return n;
  endfunction

  // ==========================================================================
  // Stream monitors
  // ==========================================================================

  logic [255:0] stream_data [2];
  logic         stream_valid [2];
  logic         stream_ready [2];
  logic         stream_last [2];
  logic         stream_user [2];

  assign stream_data[0] = axis_low_tdata;
  assign stream_valid[0] = axis_low_tvalid;
  assign stream_ready[0] = axis_low_tready;
  assign stream_last[0] = axis_low_tlast;
  assign stream_user[0] = axis_low_tuser;
  assign stream_data[1] = axis_high_tdata;
  assign stream_valid[1] = axis_high_tvalid;
  assign stream_ready[1] = axis_high_tready;
  assign stream_last[1] = axis_high_tlast;
  assign stream_user[1] = axis_high_tuser;

  int unsigned image_beat_hash [2][IMAGE_SLOTS][MAX_BEATS];
  bit          image_beat_zero [2][IMAGE_SLOTS][MAX_BEATS];
  int          image_beats [2][IMAGE_SLOTS];
  longint      image_first_cycle [2][IMAGE_SLOTS];
  longint      image_last_cycle [2][IMAGE_SLOTS];
  real         image_first_ns [2][IMAGE_SLOTS];
  real         image_last_ns [2][IMAGE_SLOTS];
  int          images_done [2] = '{default: 0};
  int          partial_images [2] = '{default: 0};
  int          stream_beat [2] = '{default: 0};
  longint      stream_beats_total [2] = '{default: 0};
  int          core_low_cycles = 0;
  int          images_checked = 0;
  int          dump_image = -1;
  bit          trace_images = 1'b0;

  always @(posedge core_clk)
    core_low_cycles <= core_rst_n ? 0 : core_low_cycles + 1;

  for (genvar s = 0; s < 2; s++) begin : monitor
    int           beat = 0;
    bit           held = 1'b0;
    logic [255:0] held_data;
    logic         held_last;
    logic         held_user;
    int           slot;

    always @(posedge core_clk) begin
      if (!core_rst_n && core_low_cycles >= 2) begin
        if (stream_valid[s])
          fail($sformatf("stream %0d: tvalid high during core reset", s));
        if (beat != 0) begin
          partial_images[s]++;
          beat = 0;
        end
        if (s == 0)
          images_since_core_reset = 0;
        held = 1'b0;
      end else if (core_rst_n) begin
        if (held && (!stream_valid[s] || stream_data[s] !== held_data || stream_last[s] !== held_last ||
                     stream_user[s] !== held_user))
          fail($sformatf("stream %0d: beat changed or withdrawn while tready was low", s));
        held = 1'b0;
        if (stream_valid[s] && stream_ready[s]) begin
          slot = images_done[s] % IMAGE_SLOTS;
          if (images_done[s] - images_checked >= IMAGE_SLOTS)
            fail("image store overflow in the testbench");
          if (beat == 0) begin
            if (stream_user[s] !== 1'b1)
              fail($sformatf("stream %0d: first beat of image %0d without tuser", s, images_done[s]));
            image_first_cycle[s][slot] = cycle;
            image_first_ns[s][slot] = $realtime;
          end else if (stream_user[s] !== 1'b0) begin
            fail($sformatf("stream %0d: tuser on beat %0d of image %0d", s, beat, images_done[s]));
          end
          for (int c = 0; c < 8; c++)
            if (stream_data[s][32*c+24 +: 8] !== 8'h00)
              fail($sformatf("stream %0d: lane %0d bits [31:24] not zero on beat %0d", s, c, beat));
          if ($isunknown(stream_data[s]) || $isunknown(stream_last[s]))
            fail($sformatf("stream %0d: unknown data or tlast on beat %0d", s, beat));
          if (images_done[s] == dump_image && s == 0)
            $display("DUMP image %0d beat %0d: %064h", images_done[s], beat, stream_data[s]);
          if (beat < MAX_BEATS) begin
            image_beat_hash[s][slot][beat] = beat_hash(stream_data[s]);
            image_beat_zero[s][slot][beat] = stream_data[s] == '0;
          end else if (beat == MAX_BEATS) begin
            fail($sformatf("stream %0d: image %0d longer than %0d beats", s, images_done[s], MAX_BEATS));
          end
          beat++;
          stream_beats_total[s]++;
          if (stream_last[s]) begin
            if (s == 0)
              images_since_core_reset++;
            image_beats[s][slot] = beat;
            image_last_cycle[s][slot] = cycle;
            image_last_ns[s][slot] = $realtime;
            images_done[s]++;
            beat = 0;
          end
        end else if (stream_valid[s]) begin
          held = 1'b1;
          held_data = stream_data[s];
          held_last = stream_last[s];
          held_user = stream_user[s];
        end
        stream_beat[s] = beat;
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit apb_busy = 1'b0;
  bit apb_main_wants = 1'b0;
  int apb_transfers = 0;
  int apb_rst_low_cycles = 0;

  always @(posedge apb_clk) begin
    apb_rst_low_cycles <= apb_rst_n ? 0 : apb_rst_low_cycles + 1;
    if (!apb_rst_n && apb_rst_low_cycles >= 1 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail("apb_pready or apb_pslverr not low during apb reset");
    if (apb_rst_n && apb_pready === 1'b1 && !(apb_psel && apb_penable))
      fail("apb_pready outside an access phase");
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output bit error, output bit aborted);
    int waited;
    // Inputs change 1 ns after an edge: Verilator lets static always blocks see values that a
    // suspended process wrote at the same edge, which would skip the setup phase.
    rdata = '0;
    error = 1'b0;
    aborted = 1'b0;
    if ($realtime == apb_edge_ns)
      #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #1.0;
    if (!apb_rst_n) begin
      aborted = 1'b1;
    end else begin
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(posedge apb_clk);
        if (!apb_rst_n) begin
          aborted = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) begin
          error = apb_pslverr;
          rdata = apb_prdata;
          break;
        end
        waited++;
        if (waited > 500) begin
          fail($sformatf("APB transfer to 0x%03h never completed", address));
          aborted = 1'b1;
          break;
        end
      end
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!aborted) begin
      apb_transfers++;
      if ($isunknown(rdata) && !write)
        fail($sformatf("APB read of 0x%03h returned unknown data", address));
      if (!write && error && rdata !== '0)
        fail($sformatf("APB read of 0x%03h with pslverr returned 0x%08h, not 0", address, rdata));
    end
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    apb_main_wants = 1'b1;
    wait (!apb_busy);
    apb_busy = 1'b1;
    apb_main_wants = 1'b0;
    apb_transfer(write, address, data, rdata, error, aborted);
    apb_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_access(1'b1, address, data, unused, error, aborted);
    if (error || aborted)
      fail($sformatf("write of 0x%08h to 0x%03h: pslverr %0d aborted %0d", data, address, error, aborted));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    apb_access(1'b0, address, 0, data, error, aborted);
    if (error || aborted)
      fail($sformatf("read of 0x%03h: pslverr %0d aborted %0d", address, error, aborted));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, value,
                     expected, mask));
  endtask

  // ==========================================================================
  // APB access phase length
  // ==========================================================================

  localparam int     ACCESS_CYCLES  = 5;
  localparam int     REFUSED_CYCLES = 3;
  localparam int     RELEASE_HOLD   = 4;
  localparam int     HELD_END       = 8;
  localparam int     CORE_SEEN      = 3;
  localparam longint LONG_AGO       = -1000;

  localparam int APB_RELEASE = 0;
  localparam int CORE_FALL   = 1;
  localparam int CORE_RISE   = 2;

  longint apb_edges = 0;
  real    apb_edge_time_ns = -1.0;
  int     apb_resets = 0;
  real    reset_event_ns [3] = '{default: -1.0};
  longint reset_event_base [3] = '{default: LONG_AGO};
  bit     reset_event_tied [3] = '{default: 1'b0};

  bit          access_open = 1'b0;
  longint      access_setup = 0;
  real         access_setup_ns = 0.0;
  int          access_resets = 0;
  bit          access_write = 1'b0;
  logic [11:0] access_address = '0;
  bit          access_core_low = 1'b0;
  int          access_judged = 0;
  int          access_after_release = 0;
  int          access_unjudged = 0;
  int          access_lengths [32] = '{default: 0};

  // An event is placed after the last apb_clk edge before it (its base). An event at the time of an
  // edge is a race, so that edge and the next are both taken as the first edge after the event.
  task automatic mark_reset_event(input int kind);
    reset_event_ns[kind] = $realtime;
    reset_event_tied[kind] = apb_edge_time_ns == $realtime;
    reset_event_base[kind] = reset_event_tied[kind] ? apb_edges - 1 : apb_edges;
  endtask

  always @(posedge apb_rst_n)
    mark_reset_event(APB_RELEASE);

  always @(negedge apb_rst_n)
    apb_resets++;

  always @(negedge core_rst_n)
    mark_reset_event(CORE_FALL);

  always @(posedge core_rst_n)
    mark_reset_event(CORE_RISE);

  // Allowed lengths as a mask, for one reading of each tied event
  function automatic bit access_allowed(input longint setup, input longint ready, input int release_shift,
                                        input int fall_shift, input int rise_shift, output logic [31:0] mask,
                                        output bit held);
    longint release_first;
    longint fall_first;
    longint rise_first;
    longint held_end;
    bit     rose_during;
    release_first = reset_event_base[APB_RELEASE] + 1 + release_shift;
    fall_first = reset_event_base[CORE_FALL] + 1 + fall_shift;
    rise_first = reset_event_base[CORE_RISE] + 1 + rise_shift;
    mask = '0;
    held = 1'b0;

    // Core reset during the transfer or not yet seen at its setup
    if (reset_event_ns[CORE_FALL] >= 0.0 && fall_first <= ready && setup < fall_first + CORE_SEEN - 1)
      return 1'b0;

    // Core domain in reset, or released too late to be seen
    rose_during = reset_event_ns[CORE_RISE] > access_setup_ns && rise_first <= ready;
    if (access_core_low) begin
      mask[REFUSED_CYCLES] = 1'b1;
      mask[ACCESS_CYCLES] = rose_during;
    end else begin
      mask[REFUSED_CYCLES] = setup < rise_first + CORE_SEEN - 1;
      mask[ACCESS_CYCLES] = 1'b1;
    end

    // Held until the fourth edge after an apb reset release
    if (setup < release_first + RELEASE_HOLD - 1) begin
      held = 1'b1;
      held_end = release_first + HELD_END - 1;
      mask = '0;
      if (held_end - setup < 32)
        mask[held_end - setup] = 1'b1;
    end
    return 1'b1;
  endfunction

  function automatic string mask_text(logic [31:0] mask);
    string text;
    text = "";
    for (int n = 0; n < 32; n++)
      if (mask[n])
        text = text == "" ? $sformatf("%0d", n) : $sformatf("%s or %0d", text, n);
    return text;
  endfunction

  task automatic judge_access(input longint ready);
    logic [31:0] mask;
    logic [31:0] allowed;
    bit          held;
    bit          any_held;
    bit          open;
    int          length;
    string       kind;
    allowed = '0;
    any_held = 1'b0;
    open = 1'b0;
    for (int r = 0; r <= int'(reset_event_tied[APB_RELEASE]); r++)
      for (int f = 0; f <= int'(reset_event_tied[CORE_FALL]); f++)
        for (int c = 0; c <= int'(reset_event_tied[CORE_RISE]); c++)
          if (access_allowed(access_setup, ready, r, f, c, mask, held)) begin
            allowed |= mask;
            any_held |= held;
          end else begin
            open = 1'b1;
          end
    length = int'(ready - access_setup);
    kind = access_write ? "write to" : "read of";
    if (open) begin
      access_unjudged++;
      return;
    end
    access_judged++;
    if (length < 32)
      access_lengths[length]++;
    if (any_held) begin
      access_after_release++;
      note($sformatf("APB %s 0x%03h set up at apb_clk edge %0d after the apb_rst_n release: access phase %0d cycles, expected %s",
                     kind, access_address, access_setup - reset_event_base[APB_RELEASE], length, mask_text(allowed)));
    end
    if (length >= 32 || !allowed[length])
      fail($sformatf("APB %s 0x%03h: access phase of %0d apb_clk cycles, expected %s (set up at apb_clk edge %0d after the apb_rst_n release, %s)",
                     kind, access_address, length, mask_text(allowed),
                     access_setup - reset_event_base[APB_RELEASE],
                     access_core_low ? "core_rst_n low" : "core_rst_n high"));
  endtask

  // Setup edge to the edge that samples apb_pready high
  always @(posedge apb_clk) begin
    apb_edges++;
    apb_edge_time_ns = $realtime;
    for (int kind = 0; kind < 3; kind++)
      if (reset_event_ns[kind] == $realtime) begin
        reset_event_tied[kind] = 1'b1;
        reset_event_base[kind] = apb_edges - 1;
      end

    if (access_open && access_resets != apb_resets)
      access_open = 1'b0;
    if (!apb_rst_n || !apb_psel) begin
      access_open = 1'b0;
    end else if (!apb_penable) begin
      access_open = 1'b1;
      access_setup = apb_edges;
      access_setup_ns = $realtime;
      access_resets = apb_resets;
      access_write = apb_pwrite;
      access_address = apb_paddr;
      access_core_low = !core_rst_n;
    end else if (access_open && apb_pready === 1'b1) begin
      judge_access(apb_edges);
      access_open = 1'b0;
    end
  end

  // ==========================================================================
  // IMAGE poller
  // ==========================================================================

  bit          poll_enable = 1'b0;
  real         poll_time [$];
  int unsigned poll_value [$];

  initial begin : poller
    logic [31:0] value;
    bit error;
    bit aborted;
    forever begin
      @(posedge apb_clk);
      if (poll_enable && apb_rst_n && !apb_busy && !apb_main_wants) begin
        apb_busy = 1'b1;
        apb_transfer(1'b0, REG_IMAGE, 0, value, error, aborted);
        apb_busy = 1'b0;
        if (!aborted && !error) begin
          poll_time.push_back($realtime);
          poll_value.push_back(value);
        end
      end
    end
  end

  // The collector can run up to a FIFO depth ahead of the streams, so the IMAGE value of an image is
  // looked for from 1500 ns before its first beat to 400 ns after its last.
  function automatic bit find_status(int slot, int w, output int unsigned status);
    real first_ns;
    real last_ns;
    first_ns = image_first_ns[0][slot] < image_first_ns[1][slot] ? image_first_ns[0][slot] : image_first_ns[1][slot];
    last_ns = image_last_ns[0][slot] > image_last_ns[1][slot] ? image_last_ns[0][slot] : image_last_ns[1][slot];
    status = 0;
    for (int r = poll_time.size() - 1; r >= 0; r--) begin
      if (poll_time[r] > last_ns + 400.0)
        continue;
      if (poll_time[r] < first_ns - 1500.0)
        break;
      if (poll_value[r][15:0] == 16'(w)) begin
        status = poll_value[r];
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Image checker
  // ==========================================================================

  int     expect_epoch = 0;
  int     expect_window = 0;
  int     images_since_core_reset = 0;
  int     last_image_window = -1;
  int     last_image_status = 0;
  bit     last_image_known = 1'b0;
  int     dropped_frames [4] = '{default: 0};
  bit     drops_allowed = 1'b0;
  bit     overrun_exact = 1'b1;
  int     first_dropped_seen [2] = '{default: 0};
  int     subset_matches = 0;
  int     absent_matches = 0;
  int     bad_config_images = 0;
  longint words_lost = 0;
  longint rate_beats [2] = '{default: 0};
  longint rate_cycles [2] = '{default: 0};
  int     rate_epoch = -1;
  int     images_in_epoch [MAX_EPOCHS] = '{default: 0};
  int     match_kind [4] = '{default: 0};
  int     image_kind [int];
  int     match_mask [4] = '{default: 0};
  int     empty_shares [4] = '{default: 0};

  function automatic int unsigned share_hash(int st, int slot, int start, int count);
    int unsigned h;
    h = HASH_INIT;
    for (int b = start; b < start + count; b++)
      h = hash_step(h, image_beat_hash[st][slot][b]);
    return h;
  endfunction

  function automatic bit share_fits(int slot, int e, int c, int first, int s, int rule, bit report,
                                    output int kind_out, output int mask_out);
    int          length;
    int          start;
    int          count;
    int unsigned low_hash;
    int unsigned high_hash;
    longint      key;
    int          prefix;
    int          index;
    bit          same;
    int          kind;
    length = config_length(c);
    count = 2 * length;
    start = count * s;
    low_hash = share_hash(0, slot, start, count);
    high_hash = share_hash(1, slot, start, count);
    key = share_key(e, c, first, s);
    kind_out = -1;
    mask_out = 0;
    if (!share_first.exists(key)) begin
      if (report)
        $display("      slice %0d: no expectation for epoch %0d config %0d first frame %0d", s, e, c, first);
      return 1'b0;
    end
    prefix = 0;
    for (int b = 0; b < count; b++)
      if (!image_beat_zero[0][slot][start+b] || !image_beat_zero[1][slot][start+b])
        prefix = b + 1;
    if ((rule == RULE_ABSENT || rule == RULE_ANY || rule == RULE_ZERO) && prefix == 0) begin
      kind_out = MATCH_ZERO;
      return 1'b1;
    end
    for (int r = share_first[key]; r < record_count; r++) begin
      if (cases[r][127:120] != 8'd1 || {24'h0, cases[r][119:80]} != key)
        break;
      kind = int'(cases[r][79:72]);
      if (cases[r][63:32] == low_hash && cases[r][31:0] == high_hash &&
          (rule == RULE_ANY || rule == RULE_ABSENT || rule == RULE_LISTED || (rule == RULE_FULL && kind == 0) ||
           (rule == RULE_SUBSET && kind == 1))) begin
        kind_out = kind;
        mask_out = int'(cases[r][71:64]);
        return 1'b1;
      end
    end
    if (rule == RULE_ABSENT || rule == RULE_ANY) begin
      if (beat_first.exists(key)) begin
        index = int'(cases[beat_first[key]][63:32]);
        same = 1'b1;
        for (int b = 0; b < prefix; b++)
          if (cases[index+b][63:32] != image_beat_hash[0][slot][start+b] ||
              cases[index+b][31:0] != image_beat_hash[1][slot][start+b])
            same = 1'b0;
        if (same) begin
          kind_out = MATCH_PREFIX;
          return 1'b1;
        end
      end
    end
    if (report && beat_first.exists(key)) begin
      index = int'(cases[beat_first[key]][63:32]);
      kind = -1;
      for (int b = 0; b < count && kind < 0; b++)
        if (cases[index+b][63:32] != image_beat_hash[0][slot][start+b] ||
            cases[index+b][31:0] != image_beat_hash[1][slot][start+b])
          kind = b;
      same = 1'b1;
      for (int b = 0; b < count; b++)
        same &= image_beat_zero[0][slot][start+b] && image_beat_zero[1][slot][start+b] || b < prefix;
      $display("      slice %0d: first beat unlike the full share %0d, last nonzero beat %0d of %0d", s, kind,
               prefix - 1, count);
    end
    if (report) begin
      $display("      slice %0d rule %0d: hashes low %08h high %08h", s, rule, low_hash, high_hash);
      for (int r = share_first[key]; r < record_count; r++) begin
        if (cases[r][127:120] != 8'd1 || {24'h0, cases[r][119:80]} != key)
          break;
        $display("        expected kind %0d mask %0h: low %08h high %08h", cases[r][79:72], cases[r][71:64],
                 cases[r][63:32], cases[r][31:0]);
      end
    end
    return 1'b0;
  endfunction

  task automatic identify_shares(int slot, int length);
    int unsigned low_hash;
    int unsigned high_hash;
    int          found;
    for (int s = 0; s < 4; s++) begin
      low_hash = share_hash(0, slot, 2 * length * s, 2 * length);
      high_hash = share_hash(1, slot, 2 * length * s, 2 * length);
      found = 0;
      for (int r = 0; r < record_count && found < 4; r++)
        if (cases[r][127:120] == 8'd1 && cases[r][87:80] == 8'(s) && cases[r][63:32] == low_hash &&
            cases[r][31:0] == high_hash) begin
          $display("      slice %0d equals epoch %0d config %0d first frame %0d kind %0d mask %0h", s,
                   cases[r][119:112], cases[r][111:104], cases[r][103:88], cases[r][79:72], cases[r][71:64]);
          found++;
        end
      if (found == 0)
        $display("      slice %0d equals no listed share (low %08h high %08h)", s, low_hash, high_hash);
    end
  endtask

  function automatic bit image_fits(int slot, int e, int w, bit report);
    int          c;
    int          length;
    int          first;
    int          rule;
    bit          known;
    int unsigned status;
    real         first_ns;
    real         last_ns;
    c = window_config(e, w);
    length = config_length(c);
    first = window_first(e, w);
    last_ns = image_last_ns[0][slot];
    if (image_beats[0][slot] != 8 * length || image_beats[1][slot] != 8 * length) begin
      if (report)
        $display("      beats low %0d high %0d, expected %0d", image_beats[0][slot], image_beats[1][slot],
                 8 * length);
      return 1'b0;
    end
    first_ns = image_first_ns[0][slot];
    // Shorter images pass faster than IMAGE can be polled, so their status is not associated.
    known = length >= 32 && find_status(slot, w, status);
    for (int s = 0; s < 4; s++) begin
      if (known)
        rule = status[20+s] ? RULE_ABSENT : (status[16+s] && !config_bad(c, s)) ? RULE_SUBSET : RULE_FULL;
      else
        rule = last_ns >= absent_from[e][s] ? RULE_ANY : RULE_LISTED;
      if (first_ns > disabled_from[e][s] + 300.0)
        rule = RULE_ZERO;
      if (!share_fits(slot, e, c, first, s, rule, report, match_kind[s], match_mask[s]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int windows_possible(int e);
    int w;
    w = 0;
    while (window_first(e, w) + frames_per_window(window_config(e, w)) <= epoch_frames_any[e])
      w++;
    return w;
  endfunction

  // A restart may drop closed windows. A window of an ended epoch must still appear when its last
  // frame ended well before the event, allowing for its close and readout.
  function automatic bit window_required(int e, int w);
    int c;
    int last;
    c = window_config(e, w);
    last = window_first(e, w) + frames_per_window(c) - 1;
    if (last >= MAX_FRAMES || frame_links_done[e][last] < 4)
      return 1'b0;
    if (loss_ns[e] >= NEVER)
      return 1'b1;
    return frame_done_ns[e][last] <= loss_ns[e] - (300.0 + 20.0 * config_length(c));
  endfunction

  function automatic bit drained();
    int e;
    int w;
    e = expect_epoch;
    w = expect_window;
    while (e <= epoch && e < MAX_EPOCHS) begin
      if (w < windows_possible(e)) begin
        if (window_required(e, w))
          return 1'b0;
        w++;
      end else begin
        e++;
        w = 0;
      end
    end
    return 1'b1;
  endfunction

  task automatic account_image(int slot, int e, int w);
    int          c;
    int          length;
    int          size;
    bit          known;
    int unsigned status;
    bit          bad;
    c = window_config(e, w);
    length = config_length(c);
    size = frames_per_window(c);
    known = length >= 32 && find_status(slot, w, status);
    bad = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (!(known && status[20+s]) && config_bad(c, s))
        bad = 1'b1;
      if (known && status[20+s] && image_last_ns[0][slot] < absent_from[e][s])
        fail($sformatf("epoch %0d window %0d: IMAGE.absent set for slice %0d, which was present", e, w, s));
      if (known && !status[20+s] && image_first_ns[0][slot] > disabled_from[e][s] + 300.0)
        fail($sformatf("epoch %0d window %0d: IMAGE.absent not set for disabled slice %0d", e, w, s));
      case (match_kind[s])
        MATCH_FULL: ;
        MATCH_SUBSET: begin
          subset_matches++;
          if (match_mask[s] == 0)
            empty_shares[s]++;
          if (!drops_allowed)
            fail($sformatf("epoch %0d window %0d: slice %0d dropped frames (accepted mask %0h of %0d frames)",
                           e, w, s, match_mask[s], size));
          dropped_frames[s] += size - $countones(match_mask[s]);
          if (!match_mask[s][0] && match_mask[s] != 0)
            first_dropped_seen[config_mode(c)]++;
          words_lost += 6 * length * (size - $countones(match_mask[s]));
        end
        MATCH_ZERO, MATCH_PREFIX: begin
          absent_matches++;
          overrun_exact = 1'b0;
          words_lost += 6 * length * size;
        end
        default: ;
      endcase
    end
    if (known) begin
      if (status[24] != bad)
        fail($sformatf("epoch %0d window %0d: IMAGE.bad_config %0d, expected %0d", e, w, status[24], bad));
      if (status[24])
        bad_config_images++;
    end else if (length >= 32) begin
      fail($sformatf("epoch %0d window %0d: IMAGE status never observed for this image", e, w));
    end
    if (e == rate_epoch)
      for (int st = 0; st < 2; st++) begin
        rate_beats[st] += image_beats[st][slot];
        rate_cycles[st] += image_last_cycle[st][slot] - image_first_cycle[st][slot] + 1;
      end
    images_in_epoch[e]++;
    last_image_window = w;
    last_image_status = status;
    last_image_known = known;
  endtask

  task automatic check_image(int slot);
    int  e;
    int  w;
    int  se;
    int  sw;
    bit  found;
    found = 1'b0;
    e = expect_epoch;
    w = expect_window;
    for (int tries = 0; tries < 600 && e <= epoch && e < MAX_EPOCHS; tries++) begin
      if (w >= windows_possible(e)) begin
        e++;
        w = 0;
        continue;
      end
      if (image_fits(slot, e, w, 1'b0)) begin
        found = 1'b1;
        break;
      end
      w++;
    end
    if (!found) begin
      fail($sformatf("image %0d (%0d beats) matches no expected window from epoch %0d window %0d on",
                     images_checked, image_beats[0][slot], expect_epoch, expect_window));
      if (expect_epoch <= epoch && expect_window < windows_possible(expect_epoch))
        void'(image_fits(slot, expect_epoch, expect_window, 1'b1));
      if (errors <= max_errors && image_beats[0][slot] % 8 == 0 && image_beats[0][slot] > 0)
        identify_shares(slot, image_beats[0][slot] / 8);
      return;
    end
    se = expect_epoch;
    sw = expect_window;
    while (se < e || (se == e && sw < w)) begin
      if (sw >= windows_possible(se)) begin
        se++;
        sw = 0;
        continue;
      end
      if (se == e || window_required(se, sw))
        fail($sformatf("epoch %0d window %0d missing from the streams (next image is epoch %0d window %0d)",
                       se, sw, e, w));
      sw++;
    end
    account_image(slot, e, w);
    for (int s = 0; s < 4; s++)
      image_kind[4 * images_checked + s] = match_kind[s];
    if (trace_images)
      note($sformatf("image %0d is epoch %0d window %0d, shares %0d %0d %0d %0d, IMAGE %0s%07h, beats %0.0f to %0.0f ns",
                     images_checked, e, w, match_kind[0], match_kind[1], match_kind[2], match_kind[3],
                     last_image_known ? "" : "unseen ", last_image_status, image_first_ns[0][slot],
                     image_last_ns[0][slot]));
    expect_epoch = e;
    expect_window = w + 1;
  endtask

  // Checking waits while a run still derives its window schedule from an image
  bit schedule_open = 1'b0;

  initial begin : image_check
    int  slot;
    real ready_ns;
    forever begin
      wait (images_done[0] > images_checked && images_done[1] > images_checked);
      slot = images_checked % IMAGE_SLOTS;
      ready_ns = (image_last_ns[0][slot] > image_last_ns[1][slot] ? image_last_ns[0][slot] :
                  image_last_ns[1][slot]) + 500.0;
      if (poll_enable && $realtime < ready_ns)
        #(ready_ns - $realtime);
      wait (!schedule_open);
      check_image(slot);
      images_checked++;
    end
  end

  task automatic wait_drain(input real timeout_ns);
    real start_ns;
    start_ns = $realtime;
    while (!drained() || images_checked < images_done[0] || images_checked < images_done[1]) begin
      #100.0;
      if ($realtime - start_ns > timeout_ns) begin
        fail($sformatf("images missing after %0.0f ns: next expected epoch %0d window %0d", timeout_ns,
                       expect_epoch, expect_window));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic begin_epoch(input int c);
    epoch++;
    if (epoch >= epoch_total || epoch >= MAX_EPOCHS) begin
      fail($sformatf("epoch %0d beyond the %0d of the expectation file", epoch, epoch_total));
      epoch = epoch_total - 1;
    end
    seg_count[epoch] = 1;
    seg_window[epoch][0] = 0;
    seg_config[epoch][0] = c;
    loss_ns[epoch] = NEVER;
    for (int s = 0; s < 4; s++) begin
      absent_from[epoch][s] = NEVER;
      disabled_from[epoch][s] = NEVER;
    end
    epoch_frames_any[epoch] = 0;
    for (int k = 0; k < MAX_FRAMES; k++) begin
      frame_links_done[epoch][k] = 0;
      frame_start_min[epoch][k] = NEVER;
      frame_start_max[epoch][k] = 0.0;
    end
  endtask

  task automatic mark_loss(input logic [3:0] slices);
    if (epoch < 0)
      return;
    if (loss_ns[epoch] >= NEVER)
      loss_ns[epoch] = $realtime;
    mark_absent(slices);
  endtask

  task automatic mark_absent(input logic [3:0] slices);
    if (epoch < 0)
      return;
    for (int s = 0; s < 4; s++)
      if (slices[s] && absent_from[epoch][s] >= NEVER)
        absent_from[epoch][s] = $realtime;
  endtask

  task automatic mark_disabled(input logic [3:0] slices);
    mark_absent(slices);
    for (int s = 0; s < 4; s++)
      if (slices[s] && disabled_from[epoch][s] >= NEVER)
        disabled_from[epoch][s] = $realtime;
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    rx_rst_n = 4'h0;
    apb_rst_n = 1'b0;
    #100.0;
    core_rst_n = 1'b1;
    rx_rst_n = 4'hF;
    apb_rst_n = 1'b1;
    #200.0;
    reg_expect(REG_ID, ID_VALUE);
  endtask

  task automatic enable_with(input int c, input logic [3:0] mask);
    reg_write(REG_CONFIG, config_word[c]);
    reg_write(REG_ANGLE, angle_word[c]);
    reg_write(REG_APPLY, 1);
    reg_expect(REG_APPLY, 1, 1);
    reg_write(REG_ENABLE, mask);
    begin_epoch(c);
    reg_expect(REG_APPLIED, 0, 32'h0001FFFF);
    reg_expect(REG_ENABLE, mask, 32'hF);
  endtask

  task automatic restart_with(input int c, input logic [3:0] mask);
    stop_links();
    wait_drain(40000.0);
    reg_write(REG_ENABLE, 0);
    enable_with(c, mask);
  endtask

  task automatic apply_segment(input int t, input int c);
    int e;
    e = epoch;
    if (seg_count[e] > 1 && seg_window[e][seg_count[e]-1] > frame_window(e, leading_started() - 1))
      seg_count[e]--;
    if (t < seg_window[e][seg_count[e]-1] || seg_count[e] >= MAX_SEGMENTS) begin
      fail($sformatf("apply target %0d not after the last window change", t));
      return;
    end
    seg_window[e][seg_count[e]] = t;
    seg_config[e][seg_count[e]] = c;
    seg_count[e]++;
  endtask

  task automatic apply_now(input int c, output int t);
    logic [31:0] value;
    int          window_before;
    int          window_after;
    window_before = frame_window(epoch, leading_started() > 0 ? leading_started() - 1 : 0);
    reg_write(REG_APPLY, 1);
    window_after = frame_window(epoch, leading_started() > 0 ? leading_started() - 1 : 0);
    reg_read(REG_APPLIED, value);
    t = int'(value[15:0]);
    if (!value[16])
      fail("APPLIED not pending right after APPLY");
    if (t < window_before + 1 || t > window_after + 2)
      fail($sformatf("apply target window %0d, leading link in window %0d to %0d", t, window_before, window_after));
    note($sformatf("APPLY of configuration %0d targets window %0d (leading link in window %0d)", c, t, window_after));
    apply_segment(t, c);
  endtask

  task automatic rx_reset_pulse(input int i);
    mark_loss(4'h1 << i);
    rx_rst_n[i] = 1'b0;
    #20.0;
    rx_rst_n[i] = 1'b1;
    link_run = 4'h0;
  endtask

  task automatic check_first_access(input string event_name);
    logic [31:0] value;
    bit error;
    bit aborted;
    apb_access(1'b0, REG_ID, 0, value, error, aborted);
    if (aborted)
      fail($sformatf("first access after %s aborted", event_name));
    else if (!error && value !== ID_VALUE)
      fail($sformatf("first access after %s read ID 0x%08h", event_name, value));
    else
      note($sformatf("first access after %s: pslverr %0d", event_name, error));
  endtask

  task automatic core_reset_pulse();
    mark_loss(4'hF);
    core_rst_n = 1'b0;
    apb_transfers = 0;
    #50.0;
    core_rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse();
    apb_rst_n = 1'b0;
    apb_transfers = 0;
    #50.0;
    apb_rst_n = 1'b1;
  endtask

  function automatic real start_spread(int e);
    real spread;
    spread = 0.0;
    for (int k = 0; k < MAX_FRAMES; k++)
      if (frame_links_done[e][k] == 4 && frame_start_max[e][k] - frame_start_min[e][k] > spread)
        spread = frame_start_max[e][k] - frame_start_min[e][k];
    return spread;
  endfunction

  task automatic check_registers_at_end(input bit expect_no_drops);
    logic [31:0] value;
    logic [3:0]  seen;
    reg_read(REG_IMAGES, value);
    if (value != images_since_core_reset)
      fail($sformatf("IMAGES reads %0d, %0d images seen since core reset", value, images_since_core_reset));
    if (last_image_window >= 0)
      reg_expect(REG_IMAGE, last_image_known ? last_image_status : last_image_window,
                 last_image_known ? 32'h01FFFFFF : 32'h0000FFFF);
    seen = 4'h0;
    for (int s = 0; s < 4; s++) begin
      reg_read(REG_OVERRUN0 + 12'(4 * s), value);
      if (value != 0)
        seen[s] = 1'b1;
      if (expect_no_drops && value != 0)
        fail($sformatf("OVERRUN%0d reads %0d in a run without drops", s, value));
      else if (!expect_no_drops && overrun_exact && value != dropped_frames[s])
        fail($sformatf("OVERRUN%0d reads %0d, %0d frames missing from the images", s, value, dropped_frames[s]));
    end
    reg_expect(REG_EVENTS, seen, 32'hF);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    real spread;
    int t;
    int lead;
    int rate [2];
    set_offsets(245.0, 160.0, 80.0, 0.0);
    if ($value$plusargs("spread_ns=%f", spread))
      set_offsets(spread, spread * 2.0 / 3.0, spread / 3.0, 0.0);
    power_up();
    poll_enable = 1'b1;
    enable_with(0, 4'hF);
    rate_epoch = epoch;
    start_links(64, 100.0);
    wait (link_done[3] >= 20);
    #300.0;
    reg_write(REG_ANGLE, angle_word[1]);
    apply_now(1, t);
    link_frames = window_first(epoch, t + 20) + 1;
    lead = window_first(epoch, t) + 1;
    wait (link_started[3] > lead);
    reg_expect(REG_APPLIED, t, 32'h1FFFF);
    wait_links();
    wait_drain(20000.0);
    check_registers_at_end(1'b1);
    for (int w = 0; w < windows_possible(epoch); w++)
      if (!(epoch < expect_epoch || w < expect_window))
        words_lost += 24 * config_length(window_config(epoch, w)) * frames_per_window(window_config(epoch, w));
    for (int st = 0; st < 2; st++)
      rate[st] = rate_cycles[st] > 0 ? int'((1000 * rate_beats[st]) / rate_cycles[st]) : 0;
    $display("FIGURE rx_words_lost %0d", words_lost);
    $display("FIGURE readout_beats_per_kcycle %0d", rate[0] < rate[1] ? rate[0] : rate[1]);
    $display("FIGURE cycles %0d", cycle);
    note($sformatf("windows %0d (0 degrees to window %0d, then 90 degrees), images %0d, frame-start spread up to %0.1f ns",
                   windows_possible(epoch), t - 1, images_in_epoch[epoch], start_spread(epoch)));
    if (words_lost != 0)
      fail("rx_words_lost is not 0");
    if ((rate[0] < rate[1] ? rate[0] : rate[1]) < 1000)
      fail("readout_beats_per_kcycle below 1000");
    if (images_in_epoch[epoch] < 40)
      fail("fewer than 40 images in the workload");
  endtask

  task automatic run_angles();
    set_offsets(0.0, 60.0, 120.0, 180.0);
    power_up();
    poll_enable = 1'b1;
    enable_with(0, 4'hF);
    start_links(9, 100.0);
    wait_links();
    restart_with(1, 4'hF);
    link_gap_permille = 150;
    link_period_scale = 1.3;
    start_links(6, 100.0);
    wait_links();
    wait_drain(20000.0);
    check_registers_at_end(1'b1);
  endtask

  task automatic run_short_frames(input int count, input int frames [6]);
    set_offsets(0.0, 80.0, 160.0, 240.0);
    link_back_to_back = 1'b1;
    power_up();
    poll_enable = 1'b1;
    for (int c = 0; c < count; c++) begin
      if (c == 0)
        enable_with(c, 4'hF);
      else
        restart_with(c, 4'hF);
      start_links(frames[c], 100.0);
      wait_links();
    end
    wait_drain(20000.0);
    note($sformatf("frame-start spread up to %0.1f ns", start_spread(epoch)));
    check_registers_at_end(1'b1);
  endtask

  task automatic run_short();
    run_short_frames(6, '{2, 12, 6, 8, 6, 200});
    if (bad_config_images == 0)
      fail("no image reported IMAGE.bad_config for 90 degrees at L = 64");
  endtask

  task automatic run_short_l1();
    run_short_frames(4, '{256, 64, 64, 128, 0, 0});
  endtask

  task automatic set_ready(input bit ready);
    @(posedge core_clk);
    #0.1;
    axis_low_tready = ready;
    axis_high_tready = ready;
  endtask

  task automatic stall(input int streams, input real length_ns);
    longint beats_before [2];
    @(posedge core_clk);
    #0.1;
    if (streams[0])
      axis_low_tready = 1'b0;
    if (streams[1])
      axis_high_tready = 1'b0;
    beats_before[0] = stream_beats_total[0];
    beats_before[1] = stream_beats_total[1];
    #(length_ns);
    for (int st = 0; st < 2; st++)
      if (streams == (2 - st)) begin
        note($sformatf("stream %0d moved %0d beats while only the other stream was stalled", st,
                       stream_beats_total[st] - beats_before[st]));
        if (stream_beats_total[st] - beats_before[st] < 400)
          fail($sformatf("stream %0d did not go on during a stall of the other stream alone", st));
      end
    @(posedge core_clk);
    #0.1;
    axis_low_tready = 1'b1;
    axis_high_tready = 1'b1;
  endtask

  task automatic run_stall();
    drops_allowed = 1'b1;
    set_offsets(0.0, 70.0, 140.0, 210.0);
    power_up();
    poll_enable = 1'b1;
    for (int c = 0; c < 2; c++) begin
      if (c == 0)
        enable_with(c, 4'hF);
      else
        restart_with(c, 4'hF);
      start_links(20, 100.0);
      wait (link_done[0] >= 2);
      #300.0;
      stall(3, 4200.0);
      wait (link_done[0] >= 8);
      #700.0;
      stall(c == 0 ? 1 : 2, 5000.0);
      wait (link_done[0] >= 13);
      #1100.0;
      stall(3, 3300.0);
      wait_links();
    end

    // Short windows that lose every frame
    // Such a window has no accepted frame to take its length from. Two lengths are run, so that a
    // length left over from power-up or from an earlier window cannot pass both.
    for (int c = 2; c < 4; c++) begin
      restart_with(c, 4'hF);
      for (int s = 0; s < 4; s++)
        empty_shares[s] = 0;
      start_links(24, 100.0);
      wait (link_done[0] >= 1);
      stall(3, 6000.0);
      wait_links();
      wait_drain(20000.0);
      for (int s = 0; s < 4; s++)
        if (empty_shares[s] == 0)
          fail($sformatf("case not reached: slice %0d read out no window of L = %0d with every frame dropped", s,
                         config_length(c)));
    end
    wait_drain(20000.0);
    note($sformatf("dropped frames per slice %0d %0d %0d %0d, first frame dropped and later loaded: %0d %0d",
                   dropped_frames[0], dropped_frames[1], dropped_frames[2], dropped_frames[3],
                   first_dropped_seen[0], first_dropped_seen[1]));
    check_registers_at_end(1'b0);
    if (subset_matches == 0)
      fail("no frame was dropped by the stalls");
    if (first_dropped_seen[0] == 0)
      fail("case not reached: accumulate window with its first frame dropped");
    if (first_dropped_seen[1] == 0)
      fail("case not reached: concatenate window with the low readout dropped");
    reg_write(REG_OVERRUN0, 0);
    reg_expect(REG_OVERRUN0, 0);
    reg_write(REG_EVENTS, 32'hFF);
    reg_expect(REG_EVENTS, 0, 32'hFF);
  endtask

  task automatic run_spread();
    drops_allowed = 1'b1;
    set_offsets(270.0, 180.0, 90.0, 0.0);
    power_up();
    poll_enable = 1'b1;
    enable_with(0, 4'hF);
    start_links(6, 100.0);
    wait_links();
    wait_drain(20000.0);
    note($sformatf("frame-start spread up to %0.1f ns, dropped frames per slice %0d %0d %0d %0d",
                   start_spread(epoch), dropped_frames[0], dropped_frames[1], dropped_frames[2], dropped_frames[3]));
    set_offsets(380.0, 260.0, 130.0, 0.0);
    restart_with(0, 4'hF);
    start_links(10, 100.0);
    wait_links();
    wait_drain(20000.0);
    note($sformatf("frame-start spread up to %0.1f ns, dropped frames per slice %0d %0d %0d %0d",
                   start_spread(epoch), dropped_frames[0], dropped_frames[1], dropped_frames[2], dropped_frames[3]));
    check_registers_at_end(1'b0);
    if (subset_matches == 0)
      fail("no overrun with the frame starts 380 cycles apart");
  endtask

  task automatic run_rx_reset();
    real resume_ns;
    logic [31:0] value;
    int images_before;
    int v;
    if (!$value$plusargs("resume_ns=%f", resume_ns))
      resume_ns = 64.0;
    set_offsets(0.0, 50.0, 100.0, 150.0);
    power_up();
    poll_enable = 1'b1;
    enable_with(0, 4'hF);
    reg_write(REG_EVENTS, 32'hFF);
    start_links(4, 100.0);
    wait (link_frame[2] == 2 && link_word_in_frame[2] >= 400);
    rx_reset_pulse(2);
    begin_epoch(0);
    start_links(3, resume_ns);
    reg_expect(REG_EVENTS, 32'h40, 32'hF0);
    wait_links();
    wait_drain(20000.0);

    // Rx reset with the first word of a refused frame in the rx input register
    // The streams stall during the first image, so slices 1 to 3 hold frame 1 and have no room for
    // frame 2. Link 3 is reset right after its rx edge has taken word 0 of frame 2. The reset clears
    // that word with the rx domain, so slice 3 never starts frame 2 and counts no overrun.
    restart_with(0, 4'hF);
    reg_write(REG_EVENTS, 32'hFF);
    images_before = images_done[0];
    set_ready(1'b0);
    start_links(3, 100.0);
    wait (link_started[3] == 3 && link_word_in_frame[3] >= 1);
    @(posedge rx_clk[3]);
    #0.3;
    rx_reset_pulse(3);
    #1500.0;
    set_ready(1'b1);
    wait (images_done[0] > images_before && images_done[1] > images_before);
    wait_drain(20000.0);
    reg_read(REG_OVERRUN0 + 12'h8, value);
    if (value == 0)
      fail("case not reached: slice 2 accepted frame 2 during the stall");
    reg_expect(REG_OVERRUN0 + 12'hC, 0);
    reg_expect(REG_EVENTS, 32'h0, 32'h8);
    for (int s = 0; s < 4; s++)
      reg_write(REG_OVERRUN0 + 12'(4 * s), 0);
    reg_write(REG_EVENTS, 32'hFF);

    // APPLY while the only enabled slice is in rx reset
    // The slice keeps its window numbering until the restart at the release, so the target is the
    // window after the last one that it started.
    restart_with(1, 4'h1);
    mark_disabled(4'hE);
    start_links(10, 100.0);
    wait_links();
    wait_drain(20000.0);
    mark_loss(4'h1);
    rx_rst_n[0] = 1'b0;
    reg_write(REG_APPLY, 1);
    reg_expect(REG_APPLIED, 32'h10000 | 11, 32'h1FFFF);
    rx_rst_n[0] = 1'b1;

    link_back_to_back = 1'b1;
    set_offsets(0.0, 6.0, 12.0, 18.0);
    restart_with(1, 4'hF);
    for (int j = 0; j < 16; j++) begin
      v = j % 4;
      start_links(24, j == 0 ? 100.0 : resume_ns);
      wait (link_words[v] >= 400 + 5 * j);
      rx_reset_pulse(v);
      if (trace_images)
        note($sformatf("rx reset of link %0d at word %0d ended epoch %0d", v, 400 + 5 * j, epoch));
      begin_epoch(1);
    end
    start_links(4, resume_ns);
    wait_links();
    wait_drain(20000.0);
    check_registers_at_end(1'b1);
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    logic [31:0] value_a;
    logic [31:0] value_b;
    bit error;
    bit aborted;
    real start_ns;
    real duration_ns;
    int outcome [2];
    set_offsets(0.0, 40.0, 80.0, 120.0);
    power_up();
    poll_enable = 1'b1;
    enable_with(0, 4'hF);
    start_links(4, 100.0);
    wait (link_frame[0] == 2 && link_word_in_frame[0] >= 300);
    core_reset_pulse();
    check_first_access("core reset in mid-traffic");
    stop_links();
    #200.0;
    reg_expect(REG_ENABLE, 0);
    reg_expect(REG_CONFIG, CONFIG_RESET);
    reg_expect(REG_ANGLE, 0);
    reg_expect(REG_APPLY, 0);
    reg_expect(REG_APPLIED, 0);
    reg_expect(REG_IMAGE, 0);
    reg_expect(REG_IMAGES, 0);
    for (int s = 0; s < 4; s++)
      reg_expect(REG_OVERRUN0 + 12'(4 * s), 0);
    reg_expect(REG_EVENTS, 0, 32'hF);
    enable_with(0, 4'hF);
    start_links(2, 100.0);
    wait_links();
    wait_drain(20000.0);

    // Accesses while the core domain is in reset
    poll_enable = 1'b0;
    #200.0;
    mark_loss(4'hF);
    core_rst_n = 1'b0;
    #20.0;
    apb_access(1'b0, REG_ID, 0, value, error, aborted);
    if (aborted || !error || value !== 0)
      fail($sformatf("read of ID during core reset: data 0x%08h pslverr %0d", value, error));
    apb_access(1'b1, REG_CONFIG, 32'h0005_0A01, value, error, aborted);
    if (aborted || !error)
      fail($sformatf("write of CONFIG during core reset: pslverr %0d", error));
    #60.0;
    core_rst_n = 1'b1;
    apb_transfers = 0;
    #200.0;
    reg_expect(REG_CONFIG, CONFIG_RESET);

    // Odd and even transfer counts, then core reset alone
    for (int parity = 1; parity >= 0; parity--) begin
      if ((apb_transfers % 2) == parity)
        reg_expect(REG_ID, ID_VALUE);
      reg_write(REG_CONFIG, 32'h0102_1F01);
      note($sformatf("core reset after %0d transfers", apb_transfers));
      core_reset_pulse();
      apb_access(1'b0, REG_CONFIG, 0, value, error, aborted);
      if (aborted || (!error && value !== CONFIG_RESET))
        fail($sformatf("first access after core reset: CONFIG 0x%08h pslverr %0d", value, error));
      #200.0;
      reg_expect(REG_CONFIG, CONFIG_RESET);
      reg_expect(REG_ENABLE, 0);
    end
    reg_write(REG_ENABLE, 4'hF);
    core_reset_pulse();
    #200.0;
    reg_expect(REG_ENABLE, 0);

    // Core reset swept across one write transfer
    poll_enable = 1'b0;
    #200.0;
    start_ns = $realtime;
    reg_write(REG_CONFIG, 32'h0000_1000);
    duration_ns = $realtime - start_ns;
    note($sformatf("write transfer takes %0.1f ns", duration_ns));
    outcome[0] = 0;
    outcome[1] = 0;
    for (int offset = 0; offset <= int'(duration_ns) + 10; offset++) begin
      value_a = 32'h0000_3F01 | (offset << 16);
      value_b = 32'h0000_1F00 | ((offset + 100) << 16);
      reg_write(REG_CONFIG, value_a);
      @(posedge apb_clk);
      #1.0;
      fork
        begin
          apb_access(1'b1, REG_CONFIG, value_b, value, error, aborted);
          if (aborted)
            fail("write aborted by core reset");
          outcome[error]++;
        end
        begin
          #(offset);
          core_reset_pulse();
        end
      join
      #100.0;
      reg_expect(REG_CONFIG, CONFIG_RESET);
    end
    note($sformatf("core reset sweep: %0d writes completed, %0d with pslverr", outcome[0], outcome[1]));
    poll_enable = 1'b1;
    enable_with(1, 4'hF);
    start_links(4, 100.0);
    wait_links();
    wait_drain(20000.0);
    check_registers_at_end(1'b1);
  endtask

  task automatic run_apb_reset();
    logic [31:0] value;
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [31:0] value_c;
    logic [31:0] first_value;
    bit error;
    bit error_b;
    bit error_c;
    bit aborted;
    bit aborted_b;
    bit aborted_c;
    real start_ns;
    real duration_ns;
    int v;
    int outcome [5] = '{default: 0};
    set_offsets(0.0, 40.0, 80.0, 120.0);
    power_up();
    poll_enable = 1'b1;
    enable_with(0, 4'hF);
    reg_expect(REG_EVENTS, 32'hF0, 32'hFF);
    reg_write(REG_EVENTS, 32'h10);
    reg_expect(REG_EVENTS, 32'hE0, 32'hFF);
    reg_write(REG_EVENTS, 32'hE0);
    reg_expect(REG_EVENTS, 32'h00, 32'hFF);
    start_links(5, 100.0);
    wait (link_frame[0] == 2 && link_word_in_frame[0] >= 200);
    angle_staged = angle_word[0];
    first_cycle_after_apb_reset(0);
    wait_links();
    wait_drain(20000.0);
    reg_expect(REG_EVENTS, 0, 32'hFF);

    // Register map
    reg_expect(REG_ID, ID_VALUE);
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE);
    for (int n = 0; n < 3; n++) begin
      logic [11:0] address;
      address = n == 0 ? 12'h034 : n == 1 ? 12'h100 : 12'hFFC;
      apb_access(1'b0, address, 0, value, error, aborted);
      if (!error || value !== 0)
        fail($sformatf("read of unmapped 0x%03h: pslverr %0d data 0x%08h", address, error, value));
      apb_access(1'b1, address, 32'hFFFF_FFFF, value, error, aborted);
      if (!error)
        fail($sformatf("write to unmapped 0x%03h without pslverr", address));
    end
    reg_expect(REG_ENABLE, 4'hF, 32'hF);
    reg_write(REG_CONFIG, 32'h0ABC_2A01);
    reg_expect(REG_CONFIG, 32'h0ABC_2A01);
    reg_write(REG_ANGLE, 32'h0000_E41B);
    reg_expect(REG_ANGLE, 32'h0000_E41B, 32'hFFFF);
    reg_write(REG_CONFIG, config_word[0]);
    reg_write(REG_ANGLE, angle_word[0]);
    reg_expect(REG_APPLY, 0, 1);
    reg_expect(REG_APPLIED, 0, 32'h1FFFF);
    reg_write(REG_OVERRUN0 + 12'h4, 0);
    reg_expect(REG_OVERRUN0 + 12'h4, 0);

    // A transfer attempted during apb reset gets no pready
    poll_enable = 1'b0;
    #200.0;
    apb_rst_n = 1'b0;
    #15.0;
    apb_psel = 1'b1;
    apb_paddr = REG_CONFIG;
    apb_pwrite = 1'b1;
    apb_pwdata = 32'h0003_0201;
    #10.0;
    apb_penable = 1'b1;
    #60.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #15.0;
    apb_rst_n = 1'b1;
    apb_transfers = 0;
    #100.0;
    reg_expect(REG_CONFIG, config_word[0]);

    // Odd and even transfer counts, then apb reset alone
    for (int parity = 1; parity >= 0; parity--) begin
      v = parity ? 1 : 2;
      reg_write(REG_EVENTS, 32'hFF);
      if (((apb_transfers + 1) % 2) != parity)
        reg_expect(REG_ID, ID_VALUE);
      reg_write(REG_EVENTS, 32'hF0);
      note($sformatf("apb reset after %0d transfers", apb_transfers));
      rx_rst_n[v] = 1'b0;
      #20.0;
      rx_rst_n[v] = 1'b1;
      #300.0;
      apb_reset_pulse();
      apb_access(1'b0, REG_EVENTS, 0, value, error, aborted);
      if (aborted || (!error && !value[4+v]))
        fail($sformatf("first access after apb reset: EVENTS 0x%08h pslverr %0d", value, error));
      #200.0;
      reg_expect(REG_EVENTS, 32'h10 << v, 32'h10 << v);
    end

    // Apb reset swept across one write transfer
    poll_enable = 1'b0;
    #200.0;
    start_ns = $realtime;
    reg_write(REG_CONFIG, 32'h0000_1000);
    duration_ns = $realtime - start_ns;
    note($sformatf("write transfer takes %0.1f ns", duration_ns));
    for (int offset = 0; offset <= int'(duration_ns) + 10; offset++) begin
      value_a = 32'h0000_3F01 | (offset << 16);
      value_b = 32'h0000_1F00 | ((offset + 100) << 16);
      value_c = 32'h0000_0501 | ((offset + 200) << 16);
      reg_write(REG_CONFIG, value_a);
      @(posedge apb_clk);
      #1.0;
      fork
        apb_access(1'b1, REG_CONFIG, value_b, value, error_b, aborted_b);
        begin
          #(offset);
          apb_reset_pulse();
        end
      join
      apb_access(1'b1, REG_CONFIG, value_c, value, error_c, aborted_c);
      #200.0;
      reg_read(REG_CONFIG, first_value);
      if (!error_c && !aborted_c) begin
        if (first_value !== value_c)
          fail($sformatf("apb reset at %0d ns: CONFIG 0x%08h after the accepted write of 0x%08h", offset,
                         first_value, value_c));
      end else if (!aborted_b && !error_b) begin
        if (first_value !== value_b)
          fail($sformatf("apb reset at %0d ns: CONFIG 0x%08h after the completed write of 0x%08h", offset,
                         first_value, value_b));
      end else if (first_value !== value_a && first_value !== value_b) begin
        fail($sformatf("apb reset at %0d ns: CONFIG 0x%08h is neither 0x%08h nor 0x%08h", offset, first_value,
                       value_a, value_b));
      end
      #300.0;
      reg_expect(REG_CONFIG, first_value);
      outcome[aborted_b ? 0 : error_b ? 1 : 2]++;
      outcome[error_c ? 3 : 4]++;
    end
    note($sformatf("apb reset sweep: write aborted %0d, pslverr %0d, done %0d; next write pslverr %0d, done %0d",
                   outcome[0], outcome[1], outcome[2], outcome[3], outcome[4]));
    poll_enable = 1'b1;
    restart_with(0, 4'hF);
    start_links(2, 100.0);
    wait_links();
    wait_drain(20000.0);
    check_registers_at_end(1'b1);
  endtask

  // ==========================================================================
  // First transfer after apb reset
  // ==========================================================================

  logic [31:0] angle_staged;

  // The bus is taken from the poller before the reset, so that the write can start in the first
  // apb_clk cycle after the release. A write to ANGLE is attempted under the reset and must not land.
  task automatic first_cycle_after_apb_reset(input int n);
    logic [31:0] value;
    logic [31:0] config_value;
    logic [31:0] marker;
    bit          error;
    bit          aborted;
    real         phase_ns;
    real         assert_ns;
    real         release_ns;
    longint      release_cycle;
    longint      ready_cycle;

    apb_main_wants = 1'b1;
    wait (!apb_busy);
    apb_busy = 1'b1;
    apb_main_wants = 1'b0;

    // Reset with a write attempted under it
    @(posedge apb_clk);
    phase_ns = apb_edge_ns - core_edge_ns;
    #(1.0 + real'(next_random() % 8));
    assert_ns = $realtime;
    apb_rst_n = 1'b0;
    apb_transfers = 0;
    fork
      begin
        #0.1;
        while (!apb_rst_n) begin
          if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0) begin
            fail($sformatf("apb reset %0d: apb_pready %b apb_pslverr %b while apb_rst_n is low", n, apb_pready,
                           apb_pslverr));
            break;
          end
          @(apb_clk or apb_pready or apb_pslverr or apb_rst_n);
        end
      end
    join_none
    marker = 32'h0000_5A00 | 32'(n);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = REG_ANGLE;
    apb_pwdata = marker;
    @(posedge apb_clk);
    #1.0;
    apb_penable = 1'b1;
    repeat (3) @(posedge apb_clk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(assert_ns + 50.0 - $realtime);
    apb_rst_n = 1'b1;
    release_ns = $realtime;
    release_cycle = cycle;

    // Write and read-back from the first cycle
    config_value = 32'h0000_0001 | (32'(n + 3) << 8) | (32'(100 + n) << 16);
    apb_transfer(1'b1, REG_CONFIG, config_value, value, error, aborted);
    ready_cycle = cycle;
    if (aborted || error)
      fail($sformatf("apb reset %0d: first transfer (write of 0x%08h to CONFIG) ended with apb_pslverr %0d, aborted %0d, core cycle %0d (release at %0d), apb_clk edge %0.2f ns after a core_clk edge",
                     n, config_value, error, aborted, ready_cycle, release_cycle, phase_ns));
    apb_transfer(1'b0, REG_CONFIG, 0, value, error, aborted);
    if (aborted || error || value !== config_value)
      fail($sformatf("apb reset %0d: CONFIG reads 0x%08h with apb_pslverr %0d after the first write of 0x%08h", n,
                     value, error, config_value));
    note($sformatf("apb reset %0d: apb_clk edge %0.2f ns after a core_clk edge, first write done at core cycle %0d, %0.0f ns after the release",
                   n, phase_ns, ready_cycle, $realtime - 1.0 - release_ns));

    // Further accesses
    apb_transfer(1'b0, REG_ANGLE, 0, value, error, aborted);
    if (aborted || error || value[15:0] !== angle_staged[15:0])
      fail($sformatf("apb reset %0d: ANGLE reads 0x%08h with apb_pslverr %0d, expected 0x%04h (0x%04h written under reset)",
                     n, value, error, angle_staged[15:0], marker[15:0]));
    angle_staged = 32'h0000_A5C3 ^ (32'(n) << 4);
    apb_transfer(1'b1, REG_ANGLE, angle_staged, value, error, aborted);
    if (aborted || error)
      fail($sformatf("apb reset %0d: write of ANGLE ended with apb_pslverr %0d aborted %0d", n, error, aborted));
    apb_transfer(1'b0, REG_ID, 0, value, error, aborted);
    if (aborted || error || value !== ID_VALUE)
      fail($sformatf("apb reset %0d: ID reads 0x%08h with apb_pslverr %0d", n, value, error));
    apb_transfer(1'b0, REG_ENABLE, 0, value, error, aborted);
    if (aborted || error || value[3:0] !== 4'hF)
      fail($sformatf("apb reset %0d: ENABLE reads 0x%08h with apb_pslverr %0d", n, value, error));
    apb_busy = 1'b0;
  endtask

  // Eight resets step the apb_clk edge by 0.3 ns against core_clk, from 0.05 to 0.95 ns after a core
  // edge, and never onto one.
  task automatic run_apb_first_cycle();
    int held_before;
    set_offsets(0.0, 30.0, 60.0, 90.0);
    power_up();
    poll_enable = 1'b1;
    enable_with(0, 4'hF);
    angle_staged = angle_word[0];
    start_links(64, 100.0);
    wait (link_done[3] >= 1);
    held_before = access_after_release;
    for (int n = 0; n < 8; n++) begin
      first_cycle_after_apb_reset(n);
      apb_stretch_ns = 0.3;
      #(100.0 + real'(next_random() % 100));
    end
    if (access_after_release - held_before < 8)
      fail($sformatf("case not reached: %0d of 8 first transfers after an apb reset measured as held",
                     access_after_release - held_before));
    reg_expect(REG_ANGLE, angle_staged, 32'hFFFF);
    reg_write(REG_CONFIG, config_word[0]);
    reg_write(REG_ANGLE, angle_word[0]);
    link_frames = leading_started();
    wait_links();
    wait_drain(20000.0);
    check_registers_at_end(1'b1);
  endtask

  task automatic run_resets_together();
    real delay_ns;
    set_offsets(0.0, 30.0, 60.0, 90.0);
    power_up();
    poll_enable = 1'b1;
    for (int n = 0; n < 3; n++) begin
      enable_with(n % 2, 4'hF);
      start_links(24, 100.0);
      delay_ns = 1500.0 + real'(next_random() % 5000);
      #(delay_ns);
      note($sformatf("all resets together, %0.0f ns into epoch %0d", delay_ns, epoch));
      mark_loss(4'hF);
      core_rst_n = 1'b0;
      rx_rst_n = 4'h0;
      apb_rst_n = 1'b0;
      apb_transfers = 0;
      #50.0;
      core_rst_n = 1'b1;
      rx_rst_n = 4'hF;
      apb_rst_n = 1'b1;
      link_run = 4'h0;
      check_first_access("all resets");
      #200.0;
      reg_expect(REG_ENABLE, 0);
      reg_expect(REG_CONFIG, CONFIG_RESET);
    end
    enable_with(1, 4'hF);
    start_links(4, 100.0);
    wait_links();
    wait_drain(20000.0);
    check_registers_at_end(1'b1);
  endtask

  task automatic run_disable();
    int word_before;
    int word_after;
    int start_image;
    set_offsets(0.0, 40.0, 80.0, 120.0);
    power_up();
    poll_enable = 1'b1;
    enable_with(0, 4'hF);
    start_links(4, 100.0);
    wait (link_frame[1] == 1 && link_word_in_frame[1] >= 301);
    word_before = link_word_in_frame[1];
    mark_disabled(4'h2);
    reg_write(REG_ENABLE, 4'hD);
    word_after = link_word_in_frame[1];
    note($sformatf("slice 1 disabled between words %0d and %0d of frame 1", word_before, word_after));
    wait_links();
    wait_drain(20000.0);

    stop_links();
    reg_write(REG_EVENTS, 32'hFF);
    reg_write(REG_ENABLE, 4'hF);
    begin_epoch(0);
    reg_expect(REG_EVENTS, 32'h20, 32'h20);
    start_image = images_done[0];
    start_links(5, 100.0);
    wait (images_done[0] == start_image + 1 && stream_beat[0] >= 1);
    mark_disabled(4'h8);
    reg_write(REG_ENABLE, 4'h7);
    note($sformatf("slice 3 disabled at beat %0d of the second image", stream_beat[0]));
    wait (images_done[0] == start_image + 2 && stream_beat[0] >= 100);
    mark_disabled(4'h1);
    reg_write(REG_ENABLE, 4'h6);
    note($sformatf("slice 0 disabled at beat %0d of the third image", stream_beat[0]));
    wait_links();
    wait_drain(20000.0);
    if (image_kind[4 * (start_image + 1) + 3] != MATCH_ZERO)
      fail("slice 3 disabled before its share was read, but its share is not all zero");
    if (image_kind[4 * (start_image + 2) + 0] != MATCH_PREFIX)
      fail("slice 0 disabled during its share, but the share is not its data followed by zeros");
    if (absent_matches < 3)
      fail("fewer absent shares than the disables imply");

    stop_links();
    reg_write(REG_ENABLE, 4'hF);
    begin_epoch(0);
    start_links(3, 100.0);
    wait_links();
    wait_drain(20000.0);

    // Slices enabled as an image starts
    // Slices 0 and 1 sit out one-group frames while both streams stall, so the other slices queue
    // closed windows. The streams resume with the links idle and the two slices are enabled, at a
    // point stepped by 2 ns from epoch to epoch across the 12-cycle image period. An image that
    // starts between the enable and the restart finds them present with no closed window, so their
    // shares are zeros. The restart ends the epoch and drops the windows still queued.
    stop_links();
    reg_write(REG_ENABLE, 0);
    enable_with(1, 4'hC);
    for (int n = 0; n < 6; n++) begin
      mark_disabled(4'h3);
      mark_loss(4'h0);
      set_ready(1'b0);
      start_links(72, 100.0);
      wait_links();
      stop_links();
      #(200.0 + 2.0 * n);
      set_ready(1'b1);
      reg_write(REG_ENABLE, 4'hF);
      begin_epoch(1);
      #200.0;
      reg_write(REG_ENABLE, 4'hC);
    end

    // Enable in mid-traffic
    // The links stop as the enabling transfer starts. With +links_to_enable_end they run until the
    // transfer ends, as the alignment rules allow. The RTL restarts the slices about 16 ns before
    // pready, so that option fails: words of that interval open the next epoch mid-frame.
    mark_disabled(4'h3);
    mark_loss(4'h0);
    start_links(40, 100.0);
    #300.0;
    if ($test$plusargs("links_to_enable_end")) begin
      reg_write(REG_ENABLE, 4'hF);
      link_run = 4'h0;
    end else begin
      link_run = 4'h0;
      reg_write(REG_ENABLE, 4'hF);
    end
    begin_epoch(1);
    #200.0;
    start_links(16, 100.0);
    wait_links();
    wait_drain(20000.0);
    check_registers_at_end(1'b1);
  endtask

  task automatic run_apply();
    int t;
    int target;
    int lead;
    int words;
    int current;
    set_offsets(0.0, 50.0, 100.0, 150.0);
    power_up();
    poll_enable = 1'b1;
    enable_with(0, 4'hF);
    start_links(64, 100.0);

    wait (link_done[0] >= 2);
    #(real'(next_random() % 2500));
    reg_write(REG_CONFIG, config_word[1]);
    reg_write(REG_ANGLE, angle_word[1]);
    reg_expect(REG_CONFIG, config_word[1]);
    reg_expect(REG_APPLY, 0, 1);

    wait (link_done[0] >= 4);
    #(real'(next_random() % 2500));
    apply_now(1, t);

    while (frame_window(epoch, link_started[0] - 1) < t + 1)
      #10.0;
    reg_write(REG_CONFIG, config_word[2]);
    reg_write(REG_ANGLE, angle_word[2]);
    lead = window_first(epoch, t + 2) - 1;
    words = 6 * config_length(1) - 14;
    wait (link_frame[0] == lead && link_word_in_frame[0] >= words);
    apply_now(2, t);

    while (frame_window(epoch, link_started[0] - 1) < t)
      #10.0;
    lead = window_first(epoch, t) + 1;
    wait (link_done[0] >= lead);
    #(real'(next_random() % 400));
    reg_write(REG_CONFIG, config_word[3]);
    reg_write(REG_ANGLE, angle_word[3]);
    apply_now(3, target);
    reg_write(REG_CONFIG, config_word[4]);
    reg_write(REG_ANGLE, angle_word[4]);
    apply_now(4, t);
    if (t < target)
      fail($sformatf("second APPLY targets window %0d before the first's %0d", t, target));

    // APPLY just before and just after a window boundary
    for (int n = 0; n < 4; n++) begin
      while (frame_window(epoch, link_started[0] - 1) < t)
        #10.0;
      reg_write(REG_CONFIG, config_word[5 + n]);
      reg_write(REG_ANGLE, angle_word[5 + n]);
      current = frame_window(epoch, link_started[0] - 1);
      lead = window_first(epoch, current + 1) - 1;
      words = 6 * config_length(window_config(epoch, current));
      case (n)
        0: words -= 30;
        1: words -= 15;
        2: words -= 3;
        default: begin
          lead++;
          words = 3;
        end
      endcase
      wait (link_frame[0] == lead && link_word_in_frame[0] >= words);
      apply_now(5 + n, t);
    end
    link_frames = window_first(epoch, t + 2);
    if (link_frames > 64)
      fail("apply run needs more frames than the expectation file holds");
    wait_links();
    reg_expect(REG_APPLIED, t, 32'h1FFFF);
    wait_drain(20000.0);
    check_registers_at_end(1'b1);
  endtask

  // ==========================================================================
  // Second APPLY against the first target window
  // ==========================================================================

  localparam real RACE_FROM_NS     = -150.0;
  localparam real RACE_LAG_NS      = 100.0;
  localparam int  RACE_POINTS [2]  = '{116, 47};
  localparam real RACE_STEP_NS [2] = '{2.0, 5.0};

  function automatic string race_letter(int c, int prior);
    return c < 0 ? "-" : c == prior ? "A" : c == prior + 1 ? "B" : "C";
  endfunction

  // Configurations prior, prior + 1 and prior + 2 are A, B and C. The second APPLY is set up offset_ns
  // from word 0 of window from_window at the leading link. The outcome is the configuration that every
  // slice used in the first target window, or -1 for a mixed window. With wait_checked, a second APPLY
  // that did not replace the first must target window t + 2 or later, since it waited until every slice
  // had started window t.
  task automatic race_point(input int prior, input int lead, input int frames, input int from_window,
                            input bit wait_checked, input real offset_ns, output int outcome);
    int          first;
    int          second;
    int          t;
    int          target;
    int          window;
    int          from_frame;
    int          base;
    int          slot;
    int          kind;
    int          mask;
    int          used;
    int          share [4];
    real         period_ns;
    real         start_ns;
    real         word_ns;
    real         setup_ns;
    real         stretch_ns;
    real         limit_ns;
    logic [31:0] value;
    bit          error;
    bit          aborted;
    string       text;
    first = prior + 1;
    second = prior + 2;
    outcome = -1;

    // A in force, links spread
    for (int i = 0; i < 4; i++)
      link_offset_ns[i] = i == lead ? 0.0 : RACE_LAG_NS;
    if (epoch < 0)
      enable_with(prior, 4'hF);
    else
      restart_with(prior, 4'hF);
    schedule_open = 1'b1;
    base = images_done[0];
    reg_write(REG_CONFIG, config_word[first]);
    start_links(frames, 100.0);

    // First APPLY in window 0
    wait (link_started[lead] == 1);
    start_ns = $realtime;
    reg_write(REG_ANGLE, angle_word[first]);
    reg_write(REG_APPLY, 1);
    reg_read(REG_APPLIED, value);
    if (value[16:0] !== 17'h1_0002)
      fail($sformatf("APPLIED reads 0x%08h after an APPLY in window 0, expected 0x00010002", value));
    t = 2;
    reg_write(REG_CONFIG, config_word[second]);
    reg_write(REG_ANGLE, angle_word[second]);

    // Window t is sent at B's length until the outcome is known, so B and C must have the same L.
    seg_window[epoch][1] = t;
    seg_config[epoch][1] = first;
    seg_count[epoch] = 2;

    // Setup edge of the second APPLY
    // One apb_clk low phase is stretched so that an edge falls at the requested time, since the setup
    // edge would otherwise move in whole apb_clk periods. The edge is kept 0.1 ns off the core_clk edges.
    window = window_first(epoch, t);
    from_frame = window_first(epoch, from_window);
    period_ns = rx_high_ns[lead] + rx_low_ns[lead];
    word_ns = start_ns + 6.0 * config_length(prior) * from_frame * period_ns;
    setup_ns = word_ns + offset_ns;
    stretch_ns = setup_ns - core_edge_ns;
    stretch_ns -= core_period_ns * $floor(stretch_ns / core_period_ns);
    if (stretch_ns < 0.05 || stretch_ns > core_period_ns - 0.05)
      setup_ns += 0.1;
    if ($realtime > setup_ns - 120.0)
      fail($sformatf("second APPLY at %0.1f ns: the first APPLY's writes ended too late", offset_ns));
    else
      #(setup_ns - 120.0 - $realtime);
    poll_enable = 1'b0;
    apb_main_wants = 1'b1;
    wait (!apb_busy);
    apb_busy = 1'b1;
    apb_main_wants = 1'b0;
    @(posedge apb_clk);
    stretch_ns = setup_ns - $realtime;
    apb_stretch_ns = stretch_ns - 10.0 * $floor(stretch_ns / 10.0);
    #(setup_ns - 5.0 - $realtime);
    apb_transfer(1'b1, REG_APPLY, 1, value, error, aborted);
    apb_busy = 1'b0;
    poll_enable = 1'b1;
    if (error || aborted)
      fail($sformatf("second APPLY: pslverr %0d aborted %0d", error, aborted));
    if (access_setup_ns < setup_ns - 0.01 || access_setup_ns > setup_ns + 0.01)
      fail($sformatf("second APPLY set up at %0.3f ns, not at %0.3f ns", access_setup_ns, setup_ns));
    setup_ns = access_setup_ns;

    // Target once every link has started window t
    wait (link_started[0] > window && link_started[1] > window && link_started[2] > window &&
          link_started[3] > window);
    #100.0;
    reg_read(REG_APPLIED, value);
    target = int'(value[15:0]);
    word_ns = frame_start_min[epoch][from_frame];
    if (target < t)
      fail($sformatf("second APPLY targets window %0d, before the first's %0d", target, t));

    // Window t against A, B and C
    limit_ns = $realtime + 6000.0;
    while ((images_done[0] <= base + t || images_done[1] <= base + t) && $realtime < limit_ns)
      #10.0;
    for (int s = 0; s < 4; s++)
      share[s] = -1;
    slot = (base + t) % IMAGE_SLOTS;
    if (images_done[0] <= base + t || images_done[1] <= base + t)
      fail($sformatf("no image of window %0d after the second APPLY at %0.1f ns", t, setup_ns - word_ns));
    else
      for (int c = prior; c <= second; c++)
        if (image_beats[0][slot] == 8 * config_length(c) && image_beats[1][slot] == 8 * config_length(c))
          for (int s = 0; s < 4; s++)
            if (share_fits(slot, epoch, c, window, s, RULE_FULL, 1'b0, kind, mask))
              share[s] = c;
    outcome = share[0];
    for (int s = 1; s < 4; s++)
      if (share[s] != share[0])
        outcome = -1;
    text = $sformatf("lead %0d, setup %0.1f ns from word 0 of frame %0d: target %0d, window %0d %s %s %s %s", lead,
                     setup_ns - word_ns, from_frame, target, t, race_letter(share[0], prior),
                     race_letter(share[1], prior), race_letter(share[2], prior), race_letter(share[3], prior));
    note(text);

    // One configuration in window t, then C from the target
    if (outcome < 0)
      fail($sformatf("window %0d has no single configuration (%s)", t, text));
    else if (outcome == second && target != t)
      fail($sformatf("window %0d has C, but C targets window %0d (%s)", t, target, text));
    else if (outcome != second && target == t)
      fail($sformatf("window %0d lacks C, which targets it (%s)", t, text));
    else if (outcome != second && wait_checked && target < t + 2)
      fail($sformatf("C targets window %0d, but was sent before every slice had started window %0d (%s)", target,
                     t, text));
    used = outcome >= 0 ? outcome : share[lead] >= 0 ? share[lead] : first;
    seg_count[epoch] = 1;
    if (used != prior) begin
      seg_window[epoch][seg_count[epoch]] = t;
      seg_config[epoch][seg_count[epoch]] = used;
      seg_count[epoch]++;
    end
    if (target > t) begin
      seg_window[epoch][seg_count[epoch]] = target;
      seg_config[epoch][seg_count[epoch]] = second;
      seg_count[epoch]++;
    end
    schedule_open = 1'b0;

    wait_links();
    if (windows_possible(epoch) <= target)
      fail($sformatf("case not reached: window %0d, where C takes over, is beyond the %0d frames sent", target,
                     frames));
    reg_expect(REG_APPLIED, target, 32'h1FFFF);
  endtask

  task automatic run_apply_race();
    int outcome;
    int count [2][4] = '{default: '{default: 0}};
    link_back_to_back = 1'b1;
    power_up();
    poll_enable = 1'b1;

    // Link 1 leading with angles changed, then link 2 leading with N changed as well
    for (int set = 0; set < 2; set++) begin
      for (int n = 0; n < RACE_POINTS[set]; n++) begin
        race_point(3 * set, set + 1, set == 0 ? 5 : 7, 2, 1'b0, RACE_FROM_NS + RACE_STEP_NS[set] * n, outcome);
        count[set][outcome < 0 ? 3 : outcome - 3 * set]++;
      end
    end

    wait_drain(20000.0);
    for (int set = 0; set < 2; set++)
      note($sformatf("lead %0d: window 2 with A %0d times, B %0d, C %0d, mixed %0d", set + 1, count[set][0],
                     count[set][1], count[set][2], count[set][3]));
    check_registers_at_end(1'b1);
  endtask

  // Second APPLY sweep of apply_replace, configurations 3 to 5
  localparam int  REPLACE_LEAD    = 0;
  localparam int  REPLACE_FRAMES  = 6;
  localparam int  REPLACE_POINTS  = 81;
  localparam real REPLACE_FROM_NS = -50.0;
  localparam real REPLACE_STEP_NS = 1.0;

  int withdraws = 0;
  bit withdraw_watch_present = 1'b0;

  task automatic run_apply_replace();
    int t;
    int outcome;
    int count [4] = '{default: 0};
    set_offsets(0.0, 0.0, 0.0, 0.0);
    link_back_to_back = 1'b1;
    power_up();
    poll_enable = 1'b1;
    enable_with(0, 4'hF);
    start_links(6, 100.0);

    // First APPLY in window 0
    // The three configurations differ in L, so a slice that keeps the wrong one splits the link frames of
    // window 2 at the wrong word.
    wait (link_started[0] == 1 && link_word_in_frame[0] >= 100);
    reg_write(REG_CONFIG, config_word[1]);
    reg_write(REG_ANGLE, angle_word[1]);
    apply_now(1, t);
    reg_expect(REG_APPLIED, 32'h0001_0002);

    // Second APPLY, also in window 0
    reg_write(REG_CONFIG, config_word[2]);
    reg_write(REG_ANGLE, angle_word[2]);
    apply_now(2, t);
    if (leading_started() != 1)
      fail("case not reached: a link started window 1 before the second APPLY was written");
    reg_expect(REG_APPLIED, 32'h0001_0002);
    if (window_config(epoch, 1) != 0 || window_config(epoch, 2) != 2)
      fail("second APPLY did not replace the first in the window schedule");
    wait_links();
    reg_expect(REG_APPLIED, 32'h0000_0002, 32'h1FFFF);

    // Second APPLY across the leading slice's start of window 1
    // The leading slice commits B one cycle after it starts window 1, before the sequencer sees that
    // start, so a second APPLY sent in that gap reaches a slice that must withdraw B.
    for (int n = 0; n < REPLACE_POINTS; n++) begin
      race_point(3, REPLACE_LEAD, REPLACE_FRAMES, 1, 1'b1, REPLACE_FROM_NS + REPLACE_STEP_NS * n, outcome);
      count[outcome < 0 ? 3 : outcome - 3]++;
    end

    wait_drain(20000.0);
    note($sformatf("window 2 with A %0d times, B %0d, C %0d, mixed %0d", count[0], count[1], count[2], count[3]));
    if (count[1] == 0 || count[2] == 0)
      fail("case not reached: the sweep gave only one outcome");
    if (withdraw_watch_present) begin
      note($sformatf("%0d commits withdrawn", withdraws));
      if (withdraws == 0)
        fail("case not reached: no slice withdrew a commit");
    end
    check_registers_at_end(1'b1);
  endtask

  // Frames of each ring_hold epoch, sent with both streams stalled
  // The stream FIFOs take the first two images of L = 32, so each slice can hold every frame below:
  // four closed windows, then the first frames of the next window in the ring. Slice 3 stays
  // disabled, so that the collector has read every present slice's share of both images when the
  // FIFOs fill.
  int ring_hold_frames [2] = '{28, 10};

  task automatic run_ring_hold();
    logic [31:0] value;
    set_offsets(0.0, 0.0, 0.0, 0.0);
    link_back_to_back = 1'b1;
    power_up();
    poll_enable = 1'b1;
    for (int c = 0; c < 2; c++) begin
      if (c == 0)
        enable_with(c, 4'h7);
      else
        restart_with(c, 4'h7);
      mark_disabled(4'h8);
      set_ready(1'b0);
      start_links(ring_hold_frames[c], 100.0);
      wait_links();
      #1000.0;
      for (int s = 0; s < 3; s++) begin
        reg_read(REG_OVERRUN0 + 12'(4 * s), value);
        if (value != 0)
          fail($sformatf("L = %0d, N = %0d: slice %0d dropped %0d of %0d frames while the readout waited",
                         config_length(c), frames_per_window(c), s, value, ring_hold_frames[c]));
      end
      note($sformatf("L = %0d, N = %0d: %0d frames with both streams stalled, %0d images out so far",
                     config_length(c), frames_per_window(c), ring_hold_frames[c], images_done[0]));
      set_ready(1'b1);
      wait_drain(20000.0);
    end
    check_registers_at_end(1'b1);
  endtask

  task automatic run_enable_restart();
    longint beats_before [2];
    bit     valid_seen;
    real    write_ns;
    int     images_before;
    set_offsets(0.0, 20.0, 40.0, 60.0);
    link_back_to_back = 1'b1;
    power_up();
    poll_enable = 1'b1;
    enable_with(0, 4'hF);

    // Closed windows waiting in every slice
    set_ready(1'b0);
    start_links(3, 100.0);
    wait_links();
    #1500.0;

    // Slices 2 and 3 off, then two frames on links 0 and 1 alone
    // The stream FIFOs hold most of image 0, so the end of slice 3's share there can be zeros.
    mark_disabled(4'hC);
    reg_write(REG_ENABLE, 4'h3);
    set_ready(1'b1);
    link_run = 4'h3;
    link_frames = 5;
    wait (link_done[0] >= 5 && link_done[1] >= 5);
    write_ns = $realtime;
    while (images_in_epoch[epoch] < 5 && $realtime < write_ns + 20000.0)
      #100.0;
    wait_drain(20000.0);
    #1000.0;
    if (images_in_epoch[epoch] != 5)
      fail($sformatf("%0d images from the first alignment, expected 5", images_in_epoch[epoch]));
    stop_links();

    // Slices 2 and 3 back on and slices 0 and 1 off in one write
    // The restart drops the closed windows that slices 2 and 3 kept while disabled, so no image
    // may start before frames of the new alignment close window 0.
    images_before = images_done[0];
    beats_before[0] = stream_beats_total[0];
    beats_before[1] = stream_beats_total[1];
    valid_seen = 1'b0;
    reg_write(REG_ENABLE, 4'hC);
    write_ns = $realtime;
    begin_epoch(0);
    mark_disabled(4'h3);
    while ($realtime < write_ns + 2000.0) begin
      @(posedge core_clk);
      if (axis_low_tvalid || axis_high_tvalid)
        valid_seen = 1'b1;
    end
    if (valid_seen || stream_beats_total[0] != beats_before[0] || stream_beats_total[1] != beats_before[1])
      fail($sformatf("image started within 2000 ns of the enable write with the links idle (%0d and %0d beats)",
                     stream_beats_total[0] - beats_before[0], stream_beats_total[1] - beats_before[1]));

    // Frames of the new alignment
    start_links(2, 100.0);
    wait_links();
    wait_drain(20000.0);
    if (images_done[0] != images_before + 2 || images_in_epoch[epoch] != 2)
      fail($sformatf("%0d images after the enable write, %0d of them windows of the new alignment, expected 2",
                     images_done[0] - images_before, images_in_epoch[epoch]));
    check_registers_at_end(1'b1);
  endtask

  // Full tiles over unread short frames
  // Each epoch fills the ring with short frames while both streams stall, so that their windows'
  // closes wait for readout. The streams then run for a short time, and a full tile starts while
  // the reader works through the short frames and before it stops again at a close. The point
  // at which the streams stall again is stepped from epoch to epoch across that interval.
  int full_tile_short = 7;
  real full_tile_release_ns = 300.0;
  real full_tile_step_ns = 20.0;
  real full_tile_pulse_ns = 10.0;

  task automatic run_full_tile();
    int t;
    int first;
    drops_allowed = 1'b1;
    overrun_exact = 1'b1;
    set_offsets(0.0, 0.0, 0.0, 0.0);
    link_back_to_back = 1'b1;
    void'($value$plusargs("full_tile_short=%d", full_tile_short));
    void'($value$plusargs("full_tile_release_ns=%f", full_tile_release_ns));
    void'($value$plusargs("full_tile_step_ns=%f", full_tile_step_ns));
    void'($value$plusargs("full_tile_pulse_ns=%f", full_tile_pulse_ns));
    power_up();
    poll_enable = 1'b1;
    for (int n = 0; n < epoch_total; n++) begin
      if (n == 0)
        enable_with(0, 4'hF);
      else
        restart_with(0, 4'hF);
      set_ready(1'b0);
      start_links(full_tile_short, 100.0);
      wait_links();
      #500.0;
      reg_write(REG_CONFIG, config_word[1]);
      reg_write(REG_ANGLE, angle_word[1]);
      apply_now(1, t);
      first = window_first(epoch, t);
      link_frames = first + 2;
      wait (link_started[0] == first && link_word_in_frame[0] >= 1);
      #(full_tile_release_ns + full_tile_step_ns * n);
      set_ready(1'b1);
      #(full_tile_pulse_ns);
      set_ready(1'b0);
      wait_links();
      #3000.0;
      set_ready(1'b1);
      wait_drain(40000.0);
    end
    note($sformatf("dropped frames per slice %0d %0d %0d %0d", dropped_frames[0], dropped_frames[1],
                   dropped_frames[2], dropped_frames[3]));
    check_registers_at_end(1'b0);
  endtask

  // Core reset swept across one read transfer
  int response_hold_reached = 0;
  bit response_hold_present = 1'b0;

  task automatic run_apb_read_reset();
    logic [31:0] value;
    bit error;
    bit aborted;
    real start_ns;
    real duration_ns;
    int outcome [2] = '{default: 0};
    set_offsets(0.0, 40.0, 80.0, 120.0);
    power_up();
    start_ns = $realtime;
    reg_expect(REG_ID, ID_VALUE);
    duration_ns = $realtime - start_ns;
    note($sformatf("read transfer takes %0.1f ns", duration_ns));
    for (int offset = 0; offset <= int'(duration_ns) + 10; offset++) begin
      @(posedge apb_clk);
      #1.0;
      fork
        begin
          apb_access(1'b0, REG_ID, 0, value, error, aborted);
          if (aborted)
            fail("read aborted by core reset");
          else if (!error && value !== ID_VALUE)
            fail($sformatf("core reset %0d ns into a read of ID: 0x%08h without pslverr", offset, value));
          outcome[error]++;
        end
        begin
          #(offset);
          core_reset_pulse();
        end
      join
      #100.0;
      reg_expect(REG_ID, ID_VALUE);
    end
    note($sformatf("core reset sweep: %0d reads returned ID, %0d ended with pslverr; %0d held responses saw a core reset",
                   outcome[0], outcome[1], response_hold_reached));
    if (outcome[0] == 0 || outcome[1] == 0)
      fail("case not reached: the sweep gave only one outcome");
    if (response_hold_present && response_hold_reached == 0)
      fail("case not reached: no core reset between an acknowledge and the APB side's sample");
    poll_enable = 1'b1;
    enable_with(0, 4'hF);
    start_links(2, 100.0);
    wait_links();
    wait_drain(20000.0);
    check_registers_at_end(1'b1);
  endtask

  task automatic run_idle();
    real idle_ns;
    real start_ns;
    if (!$value$plusargs("idle_ns=%f", idle_ns))
      idle_ns = 20000.0;
    power_up();
    enable_with(0, 4'hF);

    // Links idle, clocks running
    // The window opens 1 us after the enable, once the slot gates have seen no enable change for 32 cycles.
    #1000.0;
    start_ns = $realtime;
    #(idle_ns);
    note($sformatf("links idle from %0.1f ns to %0.1f ns", start_ns, $realtime));
    if (stream_beats_total[0] != 0 || stream_beats_total[1] != 0)
      fail($sformatf("streams moved %0d and %0d beats with the links idle", stream_beats_total[0],
                     stream_beats_total[1]));
    check_registers_at_end(1'b1);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  real watchdog_ns = 400000.0;

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("dump_image=%d", dump_image));
    void'($value$plusargs("max_errors=%d", max_errors));
    trace_images = $test$plusargs("trace_images");
    for (int i = 0; i < 4; i++) begin
      rx_high_ns[i] = 1.000;
      rx_low_ns[i] = 1.000 + 0.001 * i;
    end
    $display("RUN %s, core period %0.3f ns, rx periods 2.000 2.001 2.002 2.003 ns", test_name, core_period_ns);
    load_cases();
    random_state ^= pattern_seed * 32'h01000193;
    // The apply sweeps restart the links for each of their points, so they run longer than the others.
    if (test_name == "apply_race" || test_name == "apply_replace")
      watchdog_ns = 1000000.0;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run %s did not finish within %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none
    if (epoch_total > 0) begin
      case (test_name)
        "workload":        run_workload();
        "angles":          run_angles();
        "short":           run_short();
        "short_l1":        run_short_l1();
        "stall":           run_stall();
        "spread":          run_spread();
        "rx_reset":        run_rx_reset();
        "core_reset":      run_core_reset();
        "apb_reset":       run_apb_reset();
        "apb_first_cycle": run_apb_first_cycle();
        "resets_together": run_resets_together();
        "disable":         run_disable();
        "apply":           run_apply();
        "apply_replace":   run_apply_replace();
        "apply_race":      run_apply_race();
        "ring_hold":       run_ring_hold();
        "enable_restart":  run_enable_restart();
        "full_tile":       run_full_tile();
        "apb_read_reset":  run_apb_read_reset();
        "idle":            run_idle();
        default:           fail($sformatf("unknown test %s", test_name));
      endcase
      #2000.0;
      if (images_done[0] != images_checked || images_done[1] != images_checked)
        fail($sformatf("unexpected images at the end: low %0d high %0d checked %0d", images_done[0],
                       images_done[1], images_checked));
      if (stream_beat[0] != 0 || stream_beat[1] != 0)
        fail("an image was left unfinished on a stream");
      if (epoch + 1 != epoch_total)
        fail($sformatf("run used %0d epochs, expectation file has %0d", epoch + 1, epoch_total));
    end
    finish_run();
  end

  task automatic finish_run();
    note($sformatf("APB access phases: %0d judged (%0d of 3 cycles, %0d of 5, %0d of 6, %0d of 7), %0d held after an apb reset release, %0d left open by a core reset",
                   access_judged, access_lengths[3], access_lengths[5], access_lengths[6], access_lengths[7],
                   access_after_release, access_unjudged));
    $display("RUN %s: simulated %0.1f us, %0d core cycles, %0d images (low %0d partial, high %0d partial), %0d errors",
             test_name, $realtime / 1000.0, cycle, images_checked, partial_images[0], partial_images[1], errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
