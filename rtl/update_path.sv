// Correlation and power update
module update_path
  import grouper_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  // The pin and second-stage bins feed only the half-rate operands.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               in_valid,
  input  logic signed [11:0] in_main_re,
  input  logic signed [11:0] in_main_im,
  input  logic signed [11:0] in_ref_re,
  input  logic signed [11:0] in_ref_im,
  input  logic               bin_late,
  input  logic signed [11:0] main_re1,
  input  logic signed [11:0] main_im1,
  input  logic signed [11:0] ref_re1,
  input  logic signed [11:0] ref_im1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               bin_valid,
  input  logic               bin_clearing,
  input  logic [7:0]         bin_index,
  input  logic               bin_update,
  input  logic               bin_weight,
  input  logic [3:0]         bin_shift,
  input  logic signed [11:0] main_re0,
  input  logic signed [11:0] main_im0,
  input  logic signed [11:0] ref_re0,
  input  logic signed [11:0] ref_im0,
  input  logic [31:0]        corr_re_word,
  input  logic [31:0]        corr_im_word,
  input  logic [31:0]        power_word,
  output logic               write_valid,
  output logic               write_clearing,
  output logic               write_weight,
  output logic [7:0]         write_index,
  output logic signed [31:0] corr_re_new,
  output logic signed [31:0] corr_im_new,
  output logic [31:0]        power_new
);

  // Forgetting step: rnd(v) = v at a = 0, else (v + 2^(a-1)) >> a, formed
  // as ((2v >> a) + 1) >> 1 so that the adder sits behind the shifter.
  // Only the low 32 bits are kept, because the new value always fits its
  // word and the sum wraps to it.
  function automatic logic [31:0] forget(input logic signed [32:0] value, input logic [3:0] shift);
    logic signed [33:0] scaled;
    scaled = $signed({value, 1'b0}) >>> shift;
    scaled = scaled + $signed({33'd0, shift != 4'd0});
    return 32'(scaled >>> 1);
  endfunction

  // mark the bins whose C and P are read for an update
  logic read1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1 <= 1'b0;
    end else begin
      read1 <= bin_valid && bin_update;
    end
  end

  // Update slots: stage s holds the slot whose port-B write of C and P is
  // issued 5 - s edges later.
  logic [5:1] slot_valid;
  logic [5:1] slot_update;
  logic [5:1] slot_weight;
  logic [7:0] slot_index [5:1];
  logic [3:0] slot_shift [3:1];
  logic       enter_valid;
  logic       enter_update;
  logic       enter_weight;
  logic [7:0] enter_index;
  logic [3:0] enter_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid  <= '0;
      slot_update <= '0;
      slot_weight <= '0;
      for (int s = 1; s <= 5; s++) begin
        slot_index[s] <= '0;
      end
      for (int s = 1; s <= 3; s++) begin
        slot_shift[s] <= '0;
      end
    end else begin
      slot_valid[1]  <= enter_valid;
      slot_update[1] <= enter_update;
      slot_weight[1] <= enter_weight;
      slot_index[1]  <= enter_index;
      slot_shift[1]  <= enter_shift;
      for (int s = 2; s <= 5; s++) begin
        slot_valid[s]  <= slot_valid[s-1];
        slot_update[s] <= slot_update[s-1];
        slot_weight[s] <= slot_weight[s-1];
        slot_index[s]  <= slot_index[s-1];
      end
      slot_shift[2]  <= slot_shift[1];
      slot_shift[3]  <= slot_shift[2];
    end
  end

  logic read_clk;
  logic clk3;
  logic clk4;
  logic clk5;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read1),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_gate3 (
    .clk         (clk),
    .enable      (slot_update[2]),
    .test_enable (scan_en),
    .gated_clk   (clk3)
  );

  clock_gate u_gate4 (
    .clk         (clk),
    .enable      (slot_update[3]),
    .test_enable (scan_en),
    .gated_clk   (clk4)
  );

  clock_gate u_gate5 (
    .clk         (clk),
    .enable      (slot_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (clk5)
  );

  // register the read C and P
  logic signed [31:0] corr_re2;
  logic signed [31:0] corr_im2;
  logic [31:0]        power2;

  always_ff @(posedge read_clk) begin
    corr_re2 <= corr_re_word;
    corr_im2 <= corr_im_word;
    power2   <= power_word;
  end

  // form X*128 - C and Q*256 - P, and keep the values they start from
  logic signed [32:0] diff_re3;
  logic signed [32:0] diff_im3;
  logic signed [32:0] diff_power3;
  logic signed [31:0] corr_re3;
  logic signed [31:0] corr_im3;
  logic [31:0]        power3;
  logic signed [32:0] diff_re;
  logic signed [32:0] diff_im;
  logic signed [32:0] diff_power;
  logic signed [31:0] corr_re_used;
  logic signed [31:0] corr_im_used;
  logic [31:0]        power_used;

  always_ff @(posedge clk3) begin
    diff_re3    <= diff_re;
    diff_im3    <= diff_im;
    diff_power3 <= diff_power;
    corr_re3    <= corr_re_used;
    corr_im3    <= corr_im_used;
    power3      <= power_used;
  end

  // round the forgetting shift
  logic [31:0]        step_re4;
  logic [31:0]        step_im4;
  logic [31:0]        step_power4;
  logic signed [31:0] corr_re4;
  logic signed [31:0] corr_im4;
  logic [31:0]        power4;

  always_ff @(posedge clk4) begin
    step_re4    <= forget(diff_re3, slot_shift[3]);
    step_im4    <= forget(diff_im3, slot_shift[3]);
    step_power4 <= forget(diff_power3, slot_shift[3]);
    corr_re4    <= corr_re3;
    corr_im4    <= corr_im3;
    power4      <= power3;
  end

  // add the step, or write zero while clearing
  always_ff @(posedge clk5) begin
    if (slot_update[4]) begin
      corr_re_new <= corr_re4 + step_re4;
      corr_im_new <= corr_im4 + step_im4;
      power_new   <= power4 + step_power4;
    end else begin
      corr_re_new <= '0;
      corr_im_new <= '0;
      power_new   <= '0;
    end
  end

  assign write_valid    = slot_valid[5];
  assign write_clearing = !slot_update[5];
  assign write_weight   = slot_weight[5];
  assign write_index    = slot_index[5];

  if (UPDATE_II == 1) begin : g_full_rate

    // enter every adapting or clearing bin at its read
    assign enter_valid  = bin_valid && (bin_update || bin_clearing);
    assign enter_update = bin_valid && bin_update;
    assign enter_weight = bin_valid && (bin_weight || bin_clearing);
    assign enter_index  = bin_index;
    assign enter_shift  = bin_shift;

    logic clk1;
    logic clk2;

    clock_gate u_gate1 (
      .clk         (clk),
      .enable      (enter_update),
      .test_enable (scan_en),
      .gated_clk   (clk1)
    );

    clock_gate u_gate2 (
      .clk         (clk),
      .enable      (slot_update[1]),
      .test_enable (scan_en),
      .gated_clk   (clk2)
    );

    // form the products
    logic signed [23:0] product_rr;
    logic signed [23:0] product_ii;
    logic signed [23:0] product_ir;
    logic signed [23:0] product_ri;
    logic signed [23:0] square_re;
    logic signed [23:0] square_im;

    always_ff @(posedge clk1) begin
      product_rr <= main_re0 * ref_re0;
      product_ii <= main_im0 * ref_im0;
      product_ir <= main_im0 * ref_re0;
      product_ri <= main_re0 * ref_im0;
      square_re  <= ref_re0 * ref_re0;
      square_im  <= ref_im0 * ref_im0;
    end

    // sum the cross products and the reference power
    logic signed [24:0] cross_re2;
    logic signed [24:0] cross_im2;
    logic [23:0]        power_ref2;

    always_ff @(posedge clk2) begin
      cross_re2  <= 25'(product_rr) + 25'(product_ii);
      cross_im2  <= 25'(product_ir) - 25'(product_ri);
      power_ref2 <= 24'(square_re) + 24'(square_im);
    end

    assign corr_re_used = corr_re2;
    assign corr_im_used = corr_im2;
    assign power_used   = power2;
    assign diff_re      = $signed({cross_re2, 7'd0}) - corr_re_used;
    assign diff_im      = $signed({cross_im2, 7'd0}) - corr_im_used;
    assign diff_power   = $signed({1'b0, power_ref2, 8'd0}) - $signed({1'b0, power_used});

  end else begin : g_half_rate

    // Entries: a bin of an odd spectrum enters at its read, one of an even
    // spectrum a cycle later, and an entry one cycle after another is
    // dropped. Clearing bins are written every cycle and skip the multipliers.
    logic       valid1;
    logic       clearing1;
    logic [7:0] index1;
    logic       update1;
    logic       weight1;
    logic       late1;
    logic [3:0] shift1;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid1    <= 1'b0;
        clearing1 <= 1'b0;
        index1    <= '0;
        update1   <= 1'b0;
        weight1   <= 1'b0;
        late1     <= 1'b0;
        shift1    <= '0;
      end else begin
        valid1    <= bin_valid;
        clearing1 <= bin_valid && bin_clearing;
        index1    <= bin_index;
        update1   <= bin_valid && bin_update;
        weight1   <= bin_valid && bin_weight;
        late1     <= bin_late;
        shift1    <= bin_shift;
      end
    end

    logic entered;
    logic enter_odd;
    logic enter_even;
    logic clear_slot;
    logic waiting_even;

    assign enter_odd    = bin_valid && bin_update && !bin_late && !entered;
    assign enter_even   = valid1 && update1 && late1 && !entered;
    assign clear_slot   = valid1 && clearing1;
    assign waiting_even = bin_valid && bin_update && bin_late;

    logic [2:1] slot_late;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entered   <= 1'b0;
        slot_late <= '0;
      end else begin
        entered   <= enter_odd || enter_even;
        slot_late <= {slot_late[1], !enter_odd};
      end
    end

    always_comb begin
      enter_valid  = enter_odd || enter_even || clear_slot;
      enter_update = enter_odd || enter_even;
      if (enter_odd) begin
        enter_weight = bin_weight;
        enter_index  = bin_index;
        enter_shift  = bin_shift;
      end else begin
        enter_weight = weight1 || clear_slot;
        enter_index  = index1;
        enter_shift  = shift1;
      end
    end

    // Load the multiplier operands a cycle ahead: the real part of the bin
    // that may enter next, then the imaginary part of the bin that entered.
    logic signed [11:0] operand_a1;
    logic signed [11:0] operand_b1;
    logic signed [11:0] operand_a2;
    logic signed [11:0] operand_b2;
    logic signed [11:0] operand_sq;
    logic               operand_load;
    logic               operand_clk;

    assign operand_load = enter_odd || enter_even || waiting_even || in_valid;

    clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (operand_load),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      if (enter_odd) begin
        operand_a1 <= main_im0;
        operand_b1 <= ref_re0;
        operand_a2 <= main_re0;
        operand_b2 <= ref_im0;
        operand_sq <= ref_im0;
      end else if (enter_even) begin
        operand_a1 <= main_im1;
        operand_b1 <= ref_re1;
        operand_a2 <= main_re1;
        operand_b2 <= ref_im1;
        operand_sq <= ref_im1;
      end else if (waiting_even) begin
        operand_a1 <= main_re0;
        operand_b1 <= ref_re0;
        operand_a2 <= main_im0;
        operand_b2 <= ref_im0;
        operand_sq <= ref_re0;
      end else begin
        operand_a1 <= in_main_re;
        operand_b1 <= in_ref_re;
        operand_a2 <= in_main_im;
        operand_b2 <= in_ref_im;
        operand_sq <= in_ref_re;
      end
    end

    // form the real products, then the imaginary ones
    logic signed [23:0] product_1;
    logic signed [23:0] product_2;
    logic signed [23:0] square;
    logic               product_clk;
    logic               clk2;

    clock_gate u_product_gate (
      .clk         (clk),
      .enable      (enter_update || entered),
      .test_enable (scan_en),
      .gated_clk   (product_clk)
    );

    clock_gate u_gate2 (
      .clk         (clk),
      .enable      (slot_update[1]),
      .test_enable (scan_en),
      .gated_clk   (clk2)
    );

    always_ff @(posedge product_clk) begin
      product_1 <= operand_a1 * operand_b1;
      product_2 <= operand_a2 * operand_b2;
      square    <= operand_sq * operand_sq;
    end

    // sum the real part and keep the real square
    logic signed [24:0] cross_re2;
    logic signed [23:0] square_re2;

    always_ff @(posedge clk2) begin
      cross_re2  <= 25'(product_1) + 25'(product_2);
      square_re2 <= square;
    end

    // keep the read data of a late entry for one more cycle
    logic signed [31:0] corr_re_late;
    logic signed [31:0] corr_im_late;
    logic [31:0]        power_late;
    logic               update2;
    logic               late_clk;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        update2 <= 1'b0;
      end else begin
        update2 <= read1;
      end
    end

    clock_gate u_late_gate (
      .clk         (clk),
      .enable      (update2),
      .test_enable (scan_en),
      .gated_clk   (late_clk)
    );

    always_ff @(posedge late_clk) begin
      corr_re_late <= corr_re2;
      corr_im_late <= corr_im2;
      power_late   <= power2;
    end

    assign corr_re_used = slot_late[2] ? corr_re_late : corr_re2;
    assign corr_im_used = slot_late[2] ? corr_im_late : corr_im2;
    assign power_used   = slot_late[2] ? power_late : power2;
    assign diff_re      = $signed({cross_re2, 7'd0}) - corr_re_used;
    assign diff_im      = 33'($signed({product_1, 7'd0})) - 33'($signed({product_2, 7'd0})) - 33'(corr_im_used);
    assign diff_power   = $signed({1'b0, square_re2, 8'd0}) + $signed({1'b0, square, 8'd0}) - $signed({1'b0, power_used});

  end

endmodule
