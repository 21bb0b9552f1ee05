// ============================================================================
// register_file.sv
// Staged configuration and status registers
// ============================================================================

module register_file (
  input  logic        clk,
  input  logic        rst,

  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [11:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_response,
  output logic [31:0] bus_rdata,
  output logic        bus_error,

  output logic [3:0]  enable,
  output logic        config_mode,
  output logic [6:0]  config_length,
  output logic [11:0] config_frames,
  output logic [15:0] config_angle,
  output logic        apply_request,

  input  logic        apply_pending,
  input  logic [15:0] applied_window,
  input  logic [3:0]  overrun_event,
  input  logic [3:0]  restart_event,

  input  logic        image_done,
  input  logic [15:0] image_window,
  input  logic [3:0]  image_incomplete,
  input  logic [3:0]  image_absent,
  input  logic        image_bad_config
);

  localparam logic [31:0] ID_VALUE = 32'h524A_4650;

  localparam logic [3:0] REG_ID       = 4'h0;
  localparam logic [3:0] REG_ENABLE   = 4'h1;
  localparam logic [3:0] REG_CONFIG   = 4'h2;
  localparam logic [3:0] REG_ANGLE    = 4'h3;
  localparam logic [3:0] REG_APPLY    = 4'h4;
  localparam logic [3:0] REG_APPLIED  = 4'h5;
  localparam logic [3:0] REG_IMAGE    = 4'h6;
  localparam logic [3:0] REG_IMAGES   = 4'h7;
  localparam logic [3:0] REG_OVERRUN0 = 4'h8;
  localparam logic [3:0] REG_OVERRUN1 = 4'h9;
  localparam logic [3:0] REG_OVERRUN2 = 4'hA;
  localparam logic [3:0] REG_OVERRUN3 = 4'hB;
  localparam logic [3:0] REG_EVENTS   = 4'hC;

  logic [3:0]       index;
  logic             mapped;
  logic             write;
  logic [24:0]      image_status;
  logic [31:0]      images;
  logic [3:0][15:0] overrun;
  logic [7:0]       events;
  logic [7:0]       events_clear;
  logic [31:0]      read_value;

  // Decode
  // Only word-aligned offsets 0x000 to 0x030 are mapped.
  assign index = bus_addr[5:2];
  assign mapped = (bus_addr[11:6] == 6'd0) & (bus_addr[1:0] == 2'd0) & (index <= REG_EVENTS);
  assign write = bus_valid & bus_write & mapped;

  // Configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 4'd0;
      config_mode <= 1'b0;
      config_length <= 7'd127;
      config_frames <= 12'd0;
      config_angle <= 16'd0;
      apply_request <= 1'b0;
    end else begin
      apply_request <= write & (index == REG_APPLY) & bus_wdata[0];
      if (write && (index == REG_ENABLE)) begin
        enable <= bus_wdata[3:0];
      end
      if (write && (index == REG_CONFIG)) begin
        config_mode <= bus_wdata[0];
        config_length <= bus_wdata[14:8];
        config_frames <= bus_wdata[27:16];
      end
      if (write && (index == REG_ANGLE)) begin
        config_angle <= bus_wdata[15:0];
      end
    end
  end

  // Image status
  always_ff @(posedge clk) begin
    if (rst) begin
      image_status <= 25'd0;
      images <= 32'd0;
    end else if (image_done) begin
      image_status <= {image_bad_config, image_absent, image_incomplete, image_window};
      images <= images + 32'd1;
    end
  end

  // Overrun counters
  // An overrun in the cycle of a clearing write is kept, so the count restarts at 1.
  for (genvar i = 0; i < 4; i++) begin : g_overrun
    always_ff @(posedge clk) begin
      if (rst) begin
        overrun[i] <= 16'd0;
      end else if (write && (index == REG_OVERRUN0 + 4'(i))) begin
        overrun[i] <= {15'd0, overrun_event[i]};
      end else if (overrun_event[i] && (overrun[i] != 16'hFFFF)) begin
        overrun[i] <= overrun[i] + 16'd1;
      end
    end
  end

  // Sticky events, write one to clear
  assign events_clear = (write && (index == REG_EVENTS)) ? bus_wdata[7:0] : 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= 8'd0;
    end else begin
      events <= (events & ~events_clear) | {restart_event, overrun_event};
    end
  end

  // Read data
  always_comb begin
    case (index)
      REG_ID:       read_value = ID_VALUE;
      REG_ENABLE:   read_value = {28'd0, enable};
      REG_CONFIG:   read_value = {4'd0, config_frames, 1'b0, config_length, 7'd0, config_mode};
      REG_ANGLE:    read_value = {16'd0, config_angle};
      REG_APPLY:    read_value = {31'd0, apply_pending};
      REG_APPLIED:  read_value = {15'd0, apply_pending, applied_window};
      REG_IMAGE:    read_value = {7'd0, image_status};
      REG_IMAGES:   read_value = images;
      REG_OVERRUN0: read_value = {16'd0, overrun[0]};
      REG_OVERRUN1: read_value = {16'd0, overrun[1]};
      REG_OVERRUN2: read_value = {16'd0, overrun[2]};
      REG_OVERRUN3: read_value = {16'd0, overrun[3]};
      REG_EVENTS:   read_value = {24'd0, events};
      default:      read_value = 32'd0;
    endcase
  end

  // Response, one cycle after the request
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_response <= 1'b0;
      bus_error <= 1'b0;
      bus_rdata <= 32'd0;
    end else begin
      bus_response <= bus_valid;
      if (bus_valid) begin
        bus_error <= ~mapped;
        bus_rdata <= (mapped && !bus_write) ? read_value : 32'd0;
      end
    end
  end

endmodule
