// Control-port front end
module ctl_frontend (
  input  logic        pclk,
  input  logic        port_rst_n,
  input  logic        link_rst_n,
  input  logic        scan_en,
  input  logic        ctl_req,
  input  logic        ctl_write,
  input  logic [11:0] ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic        ctl_ack,
  output logic [31:0] ctl_rdata,
  output logic        ctl_err,
  output logic        req_toggle,
  output logic        hold_write,
  output logic [11:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        done_toggle,
  input  logic [31:0] reply_rdata,
  input  logic        reply_err
);

  typedef enum logic [2:0] {
    WAIT_IDLE,
    IDLE,
    SEND,
    WAIT_DONE,
    ACK
  } state_t;

  state_t state;

  logic link_up;
  logic done_sync;
  logic done_seen;
  logic done_event;
  logic [2:0] req_history;
  logic req_low_seen;
  logic send;
  logic take;
  logic complete;

  logic link_alive;

  // see the core side leave reset
  always_ff @(posedge pclk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_alive <= 1'b0;
    end else begin
      link_alive <= 1'b1;
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_link_sync (
    .clk   (pclk),
    .rst_n (port_rst_n),
    .d     (link_alive),
    .q     (link_up)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_done_sync (
    .clk   (pclk),
    .rst_n (link_rst_n),
    .d     (done_toggle),
    .q     (done_sync)
  );

  assign take       = state == IDLE && ctl_req;
  assign send       = state == SEND && link_up;
  assign complete   = state == WAIT_DONE && link_up && done_event;

  logic port_alive;

  always_ff @(posedge pclk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      port_alive <= 1'b0;
    end else begin
      port_alive <= 1'b1;
    end
  end

  // Keep the request level of the last three edges. At the port's first
  // edge out of reset they are the last edge of prst_n and the two edges of
  // its release, so a request raised at or after the release is seen low
  // there and served, while a level held high through the reset is not. The
  // history holds no state of its own across a reset, so power-up and scan
  // leave nothing in it that the decision reads.
  always_ff @(posedge pclk) begin
    req_history <= {req_history[1:0], ctl_req};
  end

  assign req_low_seen = !port_alive && req_history != 3'b111;

  // The link reset clears the synchronizer and its copy at slightly
  // different instants, so their difference may be true at one clock edge
  // while it asserts. Only done_event, which the same reset holds cleared,
  // sees the difference, and the state machine takes the completion from it.
  always_ff @(posedge pclk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      req_toggle <= 1'b0;
      done_seen  <= 1'b0;
      done_event <= 1'b0;
    end else begin
      req_toggle <= req_toggle ^ send;
      done_seen  <= done_sync;
      done_event <= done_sync != done_seen;
    end
  end

  // SEND and WAIT_DONE hold the pending request, so only prst_n drops it.
  always_ff @(posedge pclk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      state   <= WAIT_IDLE;
      ctl_ack <= 1'b0;
    end else begin
      case (state)
        WAIT_IDLE: begin
          if (!ctl_req || req_low_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (ctl_req) begin
            state <= SEND;
          end
        end
        SEND: begin
          if (link_up) begin
            state <= WAIT_DONE;
          end
        end
        WAIT_DONE: begin
          if (!link_up) begin
            state <= SEND;
          end else if (done_event) begin
            state   <= ACK;
            ctl_ack <= 1'b1;
          end
        end
        // The host may raise its next request as soon as it sees ctl_ack
        // low, before the next edge, so IDLE takes it at that edge.
        ACK: begin
          if (!ctl_req) begin
            state   <= IDLE;
            ctl_ack <= 1'b0;
          end
        end
        default: begin
          state <= WAIT_IDLE;
        end
      endcase
    end
  end

  logic clk_hold;
  logic clk_reply;

  clock_gate u_gate_hold (
    .clk         (pclk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (clk_hold)
  );

  clock_gate u_gate_reply (
    .clk         (pclk),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clk   (clk_reply)
  );

  // hold the request for the core
  always_ff @(posedge clk_hold) begin
    hold_write <= ctl_write;
    hold_addr  <= ctl_addr;
    hold_wdata <= ctl_wdata;
  end

  // take the reply from the core
  always_ff @(posedge clk_reply) begin
    ctl_rdata <= reply_rdata;
  end

  always_ff @(posedge clk_reply or negedge port_rst_n) begin
    if (!port_rst_n) begin
      ctl_err <= 1'b0;
    end else begin
      ctl_err <= reply_err;
    end
  end

endmodule
