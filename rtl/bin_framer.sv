// Bin framing and partition state
module bin_framer
  import grouper_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       in_valid,
  input  logic       in_first,
  input  logic [3:0] cfg_shift,
  input  logic       cfg_adapt,
  input  logic       cfg_freeze,
  input  logic       cfg_clear,
  input  logic       bist_block,
  output logic       bin_valid,
  output logic       bin_first,
  output logic       bin_clearing,
  output logic [7:0] bin_index,
  output logic       bin_update,
  output logic       bin_weight,
  output logic       bin_late,
  output logic [3:0] bin_shift,
  output logic       frame_err
);

  typedef enum logic [1:0] {
    UNLOCKED = 2'd0,
    CLEARING = 2'd1,
    RUNNING  = 2'd2
  } state_t;

  state_t     state;
  state_t     present;
  state_t     state_next;
  logic       parity;
  logic       adapt;
  logic       freeze;
  logic       take;
  logic       last;
  logic       restart;
  logic       error;
  logic [7:0] index_next;
  logic       parity_next;
  logic       adapt_next;
  logic       freeze_next;
  logic       update_next;

  // see the bin in the unlocked state on a clear or BIST
  assign present = (cfg_clear || bist_block) ? UNLOCKED : state;

  // accept the bin
  assign take    = in_valid && !bist_block && (present != UNLOCKED || in_first);
  assign last    = bin_index == 8'd255;
  assign restart = in_first || (present == RUNNING && last);

  // check the framing
  always_comb begin
    error = 1'b0;
    if (take && present == CLEARING) begin
      error = in_first;
    end else if (take && present == RUNNING) begin
      error = in_first != last;
    end
  end

  // count the bin and sample the settings at bin 0
  assign index_next  = restart ? 8'd0 : bin_index + 8'd1;
  assign adapt_next  = restart ? cfg_adapt : adapt;
  assign freeze_next = restart ? cfg_freeze : freeze;

  always_comb begin
    parity_next = parity;
    if (restart && present == RUNNING) begin
      parity_next = !parity;
    end else if (restart) begin
      parity_next = 1'b0;
    end
  end

  // decide whether this bin adapts
  always_comb begin
    update_next = present == RUNNING && adapt_next;
    if (UPDATE_II == 2) begin
      update_next = update_next && index_next[0] == parity_next;
    end
  end

  // step the state
  always_comb begin
    state_next = present;
    if (take && present != RUNNING && restart) begin
      state_next = CLEARING;
    end else if (take && present == CLEARING && index_next == 8'd255) begin
      state_next = RUNNING;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= UNLOCKED;
      bin_index    <= '0;
      parity       <= 1'b0;
      adapt        <= 1'b0;
      freeze       <= 1'b0;
      bin_valid    <= 1'b0;
      bin_first    <= 1'b0;
      bin_clearing <= 1'b0;
      bin_update   <= 1'b0;
      bin_weight   <= 1'b0;
      bin_late     <= 1'b0;
      frame_err    <= 1'b0;
    end else begin
      state        <= state_next;
      bin_valid    <= take;
      bin_first    <= take && in_first;
      bin_clearing <= take && present != RUNNING;
      bin_update   <= take && update_next;
      bin_weight   <= take && update_next && !freeze_next;
      bin_late     <= UPDATE_II == 2 && !parity_next;
      if (take) begin
        bin_index <= index_next;
        parity    <= parity_next;
        adapt     <= adapt_next;
        freeze    <= freeze_next;
      end
      if (cfg_clear) begin
        frame_err <= 1'b0;
      end else if (error) begin
        frame_err <= 1'b1;
      end
    end
  end

  // sample the forgetting shift at the first bin of each spectrum
  logic shift_clk;

  clock_gate u_gate_shift (
    .clk         (clk),
    .enable      (take && restart),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_shift <= '0;
    end else begin
      bin_shift <= cfg_shift;
    end
  end

endmodule
