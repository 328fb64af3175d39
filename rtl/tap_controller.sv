// IEEE 1149.1 TAP
module tap_controller
  import grouper_pkg::*;
(
  input  logic        tck,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        start_toggle,
  output logic [19:0] mask,
  input  logic        finished,
  input  logic [39:0] status
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t state;
  state_t state_next;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  logic [3:0] ir_shift;
  logic [3:0] ir;

  // instruction register
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= IR_CAPTURE;
      ir       <= IR_BYPASS;
    end else begin
      case (state)
        TEST_LOGIC_RESET: begin
          ir <= IR_BYPASS;
        end
        CAPTURE_IR: begin
          ir_shift <= IR_CAPTURE;
        end
        SHIFT_IR: begin
          ir_shift <= {tdi, ir_shift[3:1]};
        end
        UPDATE_IR: begin
          ir <= ir_shift;
        end
        default: begin
        end
      endcase
    end
  end

  logic select_ctrl;
  logic select_status;
  logic finished_sync;

  assign select_ctrl   = ir == IR_BIST_CTRL;
  assign select_status = ir == IR_BIST_STATUS;

  sync_2ff #(
    .WIDTH (1)
  ) u_finished_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (finished),
    .q     (finished_sync)
  );

  logic [39:0] dr;

  // One shift register serves every data register. BIST_CTRL enters at bit
  // 19, BIST_STATUS at bit 39 and BYPASS at bit 0, and all leave at bit 0.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR && select_ctrl) begin
      dr[19:0] <= mask;
    end else if (state == CAPTURE_DR && select_status) begin
      dr <= finished_sync ? status : 40'd0;
    end else if (state == CAPTURE_DR) begin
      dr[0] <= 1'b0;
    end else if (state == SHIFT_DR && select_ctrl) begin
      dr[19:0] <= {tdi, dr[19:1]};
    end else if (state == SHIFT_DR && select_status) begin
      dr <= {tdi, dr[39:1]};
    end else if (state == SHIFT_DR) begin
      dr[0] <= tdi;
    end
  end

  // store the mask and start a run at each Update-DR of BIST_CTRL
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      mask <= 20'd0;
    end else if (state == UPDATE_DR && select_ctrl) begin
      mask <= dr[19:0];
    end
  end

  always_ff @(posedge tck or negedge link_rst_n) begin
    if (!link_rst_n) begin
      start_toggle <= 1'b0;
    end else if (state == UPDATE_DR && select_ctrl) begin
      start_toggle <= !start_toggle;
    end
  end

  // drive tdo on the falling edge
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
