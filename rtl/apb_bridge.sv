// ============================================================================
// apb_bridge.sv
// APB3 completer with toggle handshake into core
// ============================================================================

module apb_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_response,
  input  logic [31:0] bus_rdata,
  input  logic        bus_error
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_ERROR,
    APB_DONE
  } apb_state_t;

  apb_state_t  apb_state;
  logic        apb_reset_state;
  logic        toggle_clear;
  logic        access;
  logic        settled;
  logic        start;
  logic        request_toggle;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        acknowledge_seen;
  logic        core_reset_seen;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  logic        core_reset_state;
  logic        request_seen;
  logic        apb_reset_seen;
  logic        hold;
  logic        core_busy;
  logic        acknowledge_toggle;
  logic        response_error;
  logic [31:0] response_rdata;

  // ==========================================================================
  // APB side
  // ==========================================================================

  // Crossings from core
  sync_cell #(.RESET_VALUE(1'b0)) u_acknowledge_seen (
    .clk (apb_clk),
    .rst (1'b0),
    .d   (acknowledge_toggle),
    .q   (acknowledge_seen)
  );

  sync_cell #(.RESET_VALUE(1'b1)) u_core_reset_seen (
    .clk (apb_clk),
    .rst (1'b0),
    .d   (core_reset_state),
    .q   (core_reset_seen)
  );

  // Reset state for the core side
  always_ff @(posedge apb_clk) begin
    apb_reset_state <= apb_rst;
  end

  // Request toggle clear
  // The toggle is cleared from the second cycle of an APB reset. By then the
  // core side has seen the reset and follows the toggle without acting on it.
  assign toggle_clear = apb_rst & apb_reset_state;

  // Transfer start
  // A transfer starts no earlier than the cycle after apb_reset_state falls,
  // so that the request toggle and the reset state never change on the same
  // edge. Through their separate synchronizers they could resolve a core
  // cycle apart, and the core side would then take the request during its
  // hold and end it with an error.
  assign access = apb_psel & apb_penable;
  assign settled = request_toggle == acknowledge_seen;
  assign start = (apb_state == APB_IDLE) & access & ~apb_rst & ~apb_reset_state
               & ~core_reset_seen & settled;

  always_ff @(posedge apb_clk) begin
    if (toggle_clear) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_addr <= 12'd0;
      request_wdata <= 32'd0;
    end else if (start) begin
      request_toggle <= ~request_toggle;
      request_write <= apb_pwrite;
      request_addr <= apb_paddr;
      request_wdata <= apb_pwdata;
    end
  end

  // Completion
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      apb_state <= APB_IDLE;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (start) begin
            apb_state <= APB_WAIT;
          end else if (access && !apb_reset_state) begin
            apb_state <= APB_ERROR;
          end
        end
        APB_WAIT: begin
          if (core_reset_seen) begin
            apb_state <= APB_DONE;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q <= 32'd0;
          end else if (settled) begin
            apb_state <= APB_DONE;
            pready_q <= 1'b1;
            pslverr_q <= response_error;
            prdata_q <= response_rdata;
          end
        end
        APB_ERROR: begin
          apb_state <= APB_DONE;
          pready_q <= 1'b1;
          pslverr_q <= 1'b1;
          prdata_q <= 32'd0;
        end
        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  // Outputs drop with the reset assertion, before the next clock edge
  assign apb_pready = pready_q & ~apb_rst;
  assign apb_pslverr = pslverr_q & ~apb_rst;
  assign apb_prdata = prdata_q;

  // ==========================================================================
  // Core side
  // ==========================================================================

  // Crossings from APB
  // Neither synchronizer is cleared by the core reset. During any hold the
  // acknowledge toggle follows the request toggle, so no transfer is replayed.
  sync_cell #(.RESET_VALUE(1'b0)) u_request_seen (
    .clk (clk),
    .rst (1'b0),
    .d   (request_toggle),
    .q   (request_seen)
  );

  sync_cell #(.RESET_VALUE(1'b1)) u_apb_reset_seen (
    .clk (clk),
    .rst (1'b0),
    .d   (apb_reset_state),
    .q   (apb_reset_seen)
  );

  // Reset state for the APB side
  always_ff @(posedge clk) begin
    core_reset_state <= rst;
  end

  assign hold = rst | apb_reset_seen;

  // Access and acknowledge
  always_ff @(posedge clk) begin
    if (hold) begin
      // The response changes only with the toggle, since the APB side may
      // still be sampling the last one.
      acknowledge_toggle <= request_seen;
      if (request_seen != acknowledge_toggle) begin
        response_error <= 1'b1;
        response_rdata <= 32'd0;
      end
      core_busy <= 1'b0;
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= 1'b0;
      if (!core_busy && (request_seen != acknowledge_toggle)) begin
        core_busy <= 1'b1;
        bus_valid <= 1'b1;
      end
      if (core_busy && bus_response) begin
        core_busy <= 1'b0;
        acknowledge_toggle <= ~acknowledge_toggle;
        response_error <= bus_error;
        response_rdata <= bus_rdata;
      end
    end
  end

  // Held request, stable since the toggle moved
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_write <= 1'b0;
      bus_addr <= 12'd0;
      bus_wdata <= 32'd0;
    end else if (!hold && !core_busy && (request_seen != acknowledge_toggle)) begin
      bus_write <= request_write;
      bus_addr <= request_addr;
      bus_wdata <= request_wdata;
    end
  end

endmodule
