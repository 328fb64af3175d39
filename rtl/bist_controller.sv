// Memory BIST controller
module bist_controller
  import grouper_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        scan_en,
  input  logic        start_toggle,
  input  logic [19:0] start_mask,
  input  logic [19:0] fail_in,
  output logic [19:0] bist_en,
  output logic [11:0] bist_cmd,
  output logic        running,
  output logic [3:0]  stream_hold,
  output logic        cancel,
  output logic [3:0]  unlock,
  output logic        finished,
  output logic [39:0] status
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    ENABLE,
    MARCH,
    DRAIN,
    DISABLE,
    FINISH
  } state_t;

  state_t state;

  logic start_sync;
  logic start_seen;
  logic start_event;
  logic start;

  sync_2ff #(
    .WIDTH (1)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (start_toggle),
    .q     (start_sync)
  );

  // The link reset clears the synchronizer and its copy at slightly
  // different instants, so their difference may be true at one clock edge
  // while it asserts. Only start_event, which the same reset holds cleared,
  // sees the difference, and the state machine takes the start from it.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      start_seen  <= 1'b0;
      start_event <= 1'b0;
    end else begin
      start_seen  <= start_sync;
      start_event <= start_sync != start_seen;
    end
  end

  // take every toggle; one that arrives during a run is dropped
  assign start = state == IDLE && start_event;

  logic [19:0] run_mask;
  logic        clk_mask;

  clock_gate u_gate_mask (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (clk_mask)
  );

  // the mask is held stable by the TAP since the toggle
  always_ff @(posedge clk_mask or negedge rst_n) begin
    if (!rst_n) begin
      run_mask <= 20'd0;
    end else begin
      run_mask <= start_mask;
    end
  end

  logic       march_port_b;
  logic [2:0] march_element;
  logic [7:0] march_step;
  logic       march_second;
  logic       paired;
  logic       element_end;
  logic       march_end;
  logic [1:0] op;
  logic       data;
  logic [7:0] address;

  // March C-: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  assign paired      = march_element != 3'd0 && march_element != 3'd5;
  assign element_end = march_step == 8'd255 && (!paired || march_second);
  assign march_end   = element_end && march_element == 3'd5 && march_port_b;
  assign address     = (march_element == 3'd3 || march_element == 3'd4) ? ~march_step : march_step;

  always_comb begin
    if (march_element == 3'd0) begin
      op   = BIST_OP_WRITE;
      data = 1'b0;
    end else if (march_element == 3'd5) begin
      op   = BIST_OP_READ;
      data = 1'b0;
    end else if (march_second) begin
      op   = BIST_OP_WRITE;
      data = march_element == 3'd1 || march_element == 3'd3;
    end else begin
      op   = BIST_OP_READ;
      data = march_element == 3'd2 || march_element == 3'd4;
    end
  end

  logic [3:0] wait_count;
  logic [4:0] settle_count;
  logic       settled;
  logic       publish;
  logic       empty;

  assign empty   = start_mask == 20'd0;
  assign settled = settle_count == 5'd0;
  assign publish = state == FINISH && settled;

  // The TAP keeps its synchronized copy of the finished flag for up to three
  // tck cycles after the flag falls, so the status may change only 32 cycles
  // after a start, even when the mask is empty.
  logic settle_clk;

  clock_gate u_gate_settle (
    .clk         (clk),
    .enable      (start || !settled),
    .test_enable (scan_en),
    .gated_clk   (settle_clk)
  );

  always_ff @(posedge settle_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 5'd0;
    end else if (start) begin
      settle_count <= 5'd31;
    end else begin
      settle_count <= settle_count - 5'd1;
    end
  end

  // run the test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      bist_cmd <= {BIST_OP_IDLE, 10'd0};
      running     <= 1'b0;
      stream_hold <= 4'd0;
      cancel      <= 1'b0;
      unlock      <= 4'd0;
      finished    <= 1'b0;
    end else begin
      cancel   <= start;
      unlock   <= 4'd0;
      bist_cmd <= {BIST_OP_IDLE, 10'd0};
      case (state)
        IDLE: begin
          if (start) begin
            state       <= empty ? FINISH : HOLD;
            running     <= !empty;
            stream_hold <= {4{!empty}};
            finished    <= 1'b0;
          end
        end
        HOLD: begin
          if (wait_count == 4'd0) begin
            state <= ENABLE;
          end
        end
        ENABLE: begin
          if (wait_count == 4'd0) begin
            state    <= MARCH;
            bist_cmd <= {BIST_OP_CLEAR, 10'd0};
          end
        end
        // Unlock the partitions that the mask leaves out at the end of the
        // March. Each takes its clear two edges later.
        MARCH: begin
          bist_cmd <= {op, march_port_b, data, address};
          if (march_end) begin
            state     <= DRAIN;
            unlock[0] <= run_mask[3:0] == 4'd0;
            unlock[1] <= run_mask[7:4] == 4'd0;
            unlock[2] <= run_mask[11:8] == 4'd0;
            unlock[3] <= run_mask[15:12] == 4'd0;
          end
        end
        // Release the east output registers of the partitions left out
        // once their last running bin has reached them, 5 edges after the
        // clear, so that their clearing spectrum leaves whole, bin 0 first,
        // whenever their next first comes.
        DRAIN: begin
          if (wait_count == 4'd1) begin
            stream_hold[0] <= run_mask[3:0] != 4'd0;
            stream_hold[1] <= run_mask[7:4] != 4'd0;
            stream_hold[2] <= run_mask[11:8] != 4'd0;
            stream_hold[3] <= run_mask[15:12] != 4'd0;
          end
          if (wait_count == 4'd0) begin
            state <= DISABLE;
          end
        end
        DISABLE: begin
          if (wait_count == 4'd0) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (settled) begin
            state       <= IDLE;
            running     <= 1'b0;
            stream_hold <= 4'd0;
            finished    <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // count the waits between the phases of a run
  logic wait_load;
  logic wait_clk;

  assign wait_load = start || state == HOLD || state == ENABLE || (state == MARCH && march_end) || state == DRAIN
                     || state == DISABLE;

  clock_gate u_gate_wait (
    .clk         (clk),
    .enable      (wait_load),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= 4'd0;
    end else if (start) begin
      wait_count <= 4'd2;
    end else if (state == HOLD && wait_count == 4'd0) begin
      wait_count <= 4'd4;
    end else if (state == MARCH) begin
      wait_count <= 4'd7;
    end else if (state == DRAIN && wait_count == 4'd0) begin
      wait_count <= 4'd3;
    end else begin
      wait_count <= wait_count - 4'd1;
    end
  end

  // step the march
  logic march_clk;

  clock_gate u_gate_march (
    .clk         (clk),
    .enable      (start || state == MARCH),
    .test_enable (scan_en),
    .gated_clk   (march_clk)
  );

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      march_port_b  <= 1'b0;
      march_element <= 3'd0;
      march_step    <= 8'd0;
      march_second  <= 1'b0;
    end else if (start) begin
      march_port_b  <= 1'b0;
      march_element <= 3'd0;
      march_step    <= 8'd0;
      march_second  <= 1'b0;
    end else begin
      march_step   <= (paired && !march_second) ? march_step : march_step + 8'd1;
      march_second <= paired && !march_second;
      if (element_end) begin
        march_element <= march_element == 3'd5 ? 3'd0 : march_element + 3'd1;
        march_port_b  <= march_port_b || march_element == 3'd5;
      end
    end
  end

  // enable the macros after the hold and disable them after the drain
  logic enable_load;
  logic enable_clk;

  assign enable_load = (state == HOLD || state == DRAIN) && wait_count == 4'd0;

  clock_gate u_gate_enable (
    .clk         (clk),
    .enable      (enable_load),
    .test_enable (scan_en),
    .gated_clk   (enable_clk)
  );

  always_ff @(posedge enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 20'd0;
    end else begin
      bist_en <= state == HOLD ? run_mask : 20'd0;
    end
  end

  logic clk_status;

  clock_gate u_gate_status (
    .clk         (clk),
    .enable      (publish),
    .test_enable (scan_en),
    .gated_clk   (clk_status)
  );

  // publish done and fail of the macros that ran
  always_ff @(posedge clk_status or negedge rst_n) begin
    if (!rst_n) begin
      status <= 40'd0;
    end else begin
      status <= {fail_in & run_mask, run_mask};
    end
  end

endmodule
