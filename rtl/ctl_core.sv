// Control-port core side
module ctl_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        scan_en,
  input  logic        req_toggle,
  input  logic        hold_write,
  input  logic [11:0] hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        done_toggle,
  output logic [31:0] reply_rdata,
  output logic        reply_err,
  output logic        access,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_err
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT
  } state_t;

  state_t state;

  logic req_sync;
  logic req_seen;
  logic req_event;
  logic reply_armed;
  logic request;
  logic finish;

  sync_2ff #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  assign request = state == IDLE && req_event;
  assign access  = state == START;
  assign finish  = (state == START || state == WAIT) && access_done;

  // The link reset clears the synchronizer and its copy at slightly
  // different instants, so their difference may be true at one clock edge
  // while it asserts. Only req_event, which the same reset holds cleared,
  // sees the difference, and it holds a toggle until the core is idle.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      req_seen  <= 1'b0;
      req_event <= 1'b0;
    end else begin
      req_seen  <= req_sync;
      req_event <= (req_event && !request) || req_sync != req_seen;
    end
  end

  // The crossing's own flops are reset by either domain's reset. A reset of
  // the port alone drops the reply of an access that the core completes.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      reply_armed <= 1'b0;
      done_toggle <= 1'b0;
    end else if (request) begin
      reply_armed <= 1'b1;
    end else if (finish) begin
      reply_armed <= 1'b0;
      done_toggle <= done_toggle ^ reply_armed;
    end
  end

  // sequence the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= START;
          end
        end
        START: begin
          state <= access_done ? IDLE : WAIT;
        end
        WAIT: begin
          if (access_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  logic clk_capture;
  logic clk_reply;

  clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  clock_gate u_gate_reply (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (clk_reply)
  );

  // take the request, held stable by the port since the toggle
  always_ff @(posedge clk_capture) begin
    access_write <= hold_write;
    access_addr  <= hold_addr;
    access_wdata <= hold_wdata;
  end

  // hold the reply for the port
  always_ff @(posedge clk_reply) begin
    reply_rdata <= access_rdata;
    reply_err   <= access_err;
  end

endmodule
