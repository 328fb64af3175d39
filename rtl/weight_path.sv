// Weight by normalized reciprocal
module weight_path
  import grouper_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               write_valid,
  input  logic               write_clearing,
  input  logic               write_weight,
  input  logic [7:0]         write_index,
  input  logic signed [31:0] corr_re_new,
  input  logic signed [31:0] corr_im_new,
  input  logic [31:0]        power_new,
  output logic               weight_valid,
  output logic [7:0]         weight_index,
  output logic [31:0]        weight_word
);

  // Shift by sh - 1 (2 to 33) and clip to 18 bits, which keeps every
  // result that saturates on the far side of the 16-bit range.
  function automatic logic signed [17:0] trim(input logic signed [47:0] value, input logic [5:0] shift);
    logic signed [47:0] shifted;
    shifted = value >>> shift;
    if (shifted > 48'sd131071) begin
      return 18'sd131071;
    end else if (shifted < -48'sd131072) begin
      return -18'sd131072;
    end else begin
      return shifted[17:0];
    end
  endfunction

  // take the last half bit and saturate
  function automatic logic signed [15:0] round_saturate(input logic signed [17:0] value);
    logic signed [18:0] rounded;
    rounded = (19'(value) + 19'sd1) >>> 1;
    if (rounded > 19'sd32767) begin
      return 16'sh7fff;
    end else if (rounded < -19'sd32768) begin
      return 16'sh8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  // Weight slots: stage s holds the slot whose port-B write of W is issued
  // 13 - s edges later.
  logic [13:6] slot_valid;
  logic [13:6] slot_clear;
  logic [7:0]  slot_index [13:6];
  logic [11:5] compute;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_clear <= '0;
      for (int s = 6; s <= 13; s++) begin
        slot_index[s] <= '0;
      end
    end else begin
      slot_valid[6] <= write_valid && write_weight;
      slot_clear[6] <= write_clearing;
      slot_index[6] <= write_index;
      for (int s = 7; s <= 13; s++) begin
        slot_valid[s] <= slot_valid[s-1];
        slot_clear[s] <= slot_clear[s-1];
        slot_index[s] <= slot_index[s-1];
      end
    end
  end

  assign compute[5]     = write_valid && write_weight && !write_clearing;
  assign compute[11:6]  = slot_valid[11:6] & ~slot_clear[11:6];
  assign weight_valid   = slot_valid[13];
  assign weight_index   = slot_index[13];

  logic [12:6] stage_clk;

  for (genvar s = 6; s <= 12; s++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (compute[s-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  // normalize P'
  logic [31:0] normal;
  logic [4:0]  lead;
  logic [15:0] seed;

  always_comb begin
    normal  = power_new;
    lead[4] = normal[31:16] == 16'd0;
    if (lead[4]) begin
      normal = {normal[15:0], 16'd0};
    end
    lead[3] = normal[31:24] == 8'd0;
    if (lead[3]) begin
      normal = {normal[23:0], 8'd0};
    end
    lead[2] = normal[31:28] == 4'd0;
    if (lead[2]) begin
      normal = {normal[27:0], 4'd0};
    end
    lead[1] = normal[31:30] == 2'd0;
    if (lead[1]) begin
      normal = {normal[29:0], 2'd0};
    end
    lead[0] = !normal[31];
    if (lead[0]) begin
      normal = {normal[30:0], 1'b0};
    end
  end

  // look up the seed from the six bits after the leading one
  seed_table u_seed_table (
    .index (normal[30:25]),
    .seed  (seed)
  );

  logic [15:0]        mantissa6;
  logic [15:0]        seed6;
  logic [4:0]         lead6;
  logic               zero6;
  logic signed [31:0] corr_re6;
  logic signed [31:0] corr_im6;

  always_ff @(posedge stage_clk[6]) begin
    mantissa6  <= normal[31:16];
    seed6      <= seed;
    lead6      <= lead;
    zero6      <= power_new == 32'd0;
    corr_re6   <= corr_re_new;
    corr_im6   <= corr_im_new;
  end

  // First Newton-Raphson product. mant*y0 always lies within 2^24 of
  // 2^31, so its low 25 bits give it whole.
  logic [24:0]        product7;
  logic [15:0]        seed7;
  logic [5:0]         shift7;
  logic               zero7;
  logic signed [31:0] corr_re7;
  logic signed [31:0] corr_im7;

  always_ff @(posedge stage_clk[7]) begin
    product7 <= mantissa6 * seed6;
    seed7    <= seed6;
    shift7   <= 6'd33 - {1'b0, lead6};
    zero7    <= zero6;
    corr_re7 <= corr_re6;
    corr_im7 <= corr_im6;
  end

  // Error term e = (2^32 - mant*y0) >> 16, held as e - 2^15, which lies
  // within 254 of 0.
  logic signed [25:0] excess;
  logic signed [8:0]  error8;
  logic [15:0]        seed8;
  logic [5:0]         shift8;
  logic               zero8;
  logic signed [31:0] corr_re8;
  logic signed [31:0] corr_im8;

  assign excess = -26'($signed(product7));

  always_ff @(posedge stage_clk[8]) begin
    error8   <= 9'(excess >>> 16);
    seed8    <= seed7;
    shift8   <= shift7;
    zero8    <= zero7;
    corr_re8 <= corr_re7;
    corr_im8 <= corr_im7;
  end

  // form y1 = (y0*e) >> 15 from the second Newton-Raphson product
  logic signed [31:0] product9;
  logic [15:0]        reciprocal9;
  logic [5:0]         shift9;
  logic               zero9;

  assign product9 = $signed({1'b0, seed8, 15'd0}) + $signed({1'b0, seed8}) * error8;

  always_ff @(posedge stage_clk[9]) begin
    reciprocal9 <= 16'(product9 >>> 15);
    shift9      <= shift8;
    zero9       <= zero8;
  end

  // carry the flags to the write
  logic [5:0] shift10;
  logic [5:0] shift11;
  logic       zero10;
  logic       zero11;
  logic       zero12;

  always_ff @(posedge stage_clk[10]) begin
    shift10 <= shift9;
    zero10  <= zero9;
  end

  always_ff @(posedge stage_clk[11]) begin
    shift11 <= shift10;
    zero11  <= zero10;
  end

  always_ff @(posedge stage_clk[12]) begin
    zero12 <= zero11;
  end

  if (UPDATE_II == 1) begin : g_full_rate

    // keep C' beside y1
    logic signed [31:0] corr_re9;
    logic signed [31:0] corr_im9;

    always_ff @(posedge stage_clk[9]) begin
      corr_re9 <= corr_re8;
      corr_im9 <= corr_im8;
    end

    // multiply C' by y1 in 16-bit halves
    logic signed [31:0] high_re10;
    logic signed [31:0] high_im10;
    logic [31:0]        low_re10;
    logic [31:0]        low_im10;

    always_ff @(posedge stage_clk[10]) begin
      high_re10 <= $signed(corr_re9[31:16]) * $signed({1'b0, reciprocal9});
      high_im10 <= $signed(corr_im9[31:16]) * $signed({1'b0, reciprocal9});
      low_re10  <= corr_re9[15:0] * reciprocal9;
      low_im10  <= corr_im9[15:0] * reciprocal9;
    end

    // join the halves
    logic signed [47:0] sum_re11;
    logic signed [47:0] sum_im11;

    always_ff @(posedge stage_clk[11]) begin
      sum_re11 <= $signed({high_re10, 16'd0}) + $signed({16'd0, low_re10});
      sum_im11 <= $signed({high_im10, 16'd0}) + $signed({16'd0, low_im10});
    end

    // shift the sums down
    logic signed [17:0] trim_re12;
    logic signed [17:0] trim_im12;

    always_ff @(posedge stage_clk[12]) begin
      trim_re12 <= trim(sum_re11, shift11);
      trim_im12 <= trim(sum_im11, shift11);
    end

    // round and saturate, or write zero
    logic write_clk;

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (slot_valid[12]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (slot_clear[12] || zero12) begin
        weight_word <= '0;
      end else begin
        weight_word <= {round_saturate(trim_im12), round_saturate(trim_re12)};
      end
    end

  end else begin : g_half_rate

    // Slots are two cycles apart here, so each data register holds its
    // value for two cycles and the halves take the real part, then the
    // imaginary part, through one multiplier pair.
    logic signed [31:0] operand;
    logic               operand_clk;

    clock_gate u_operand_gate (
      .clk         (clk),
      .enable      (compute[8] || compute[9]),
      .test_enable (scan_en),
      .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      operand <= compute[9] ? corr_im8 : corr_re8;
    end

    // multiply C' by y1 in 16-bit halves
    logic signed [31:0] high;
    logic [31:0]        low;
    logic               half_clk;

    clock_gate u_half_gate (
      .clk         (clk),
      .enable      (compute[9] || compute[10]),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      high <= $signed(operand[31:16]) * $signed({1'b0, reciprocal9});
      low  <= operand[15:0] * reciprocal9;
    end

    // join the halves
    logic signed [47:0] sum;
    logic               sum_clk;

    clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (compute[10] || compute[11]),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sum <= $signed({high, 16'd0}) + $signed({16'd0, low});
    end

    logic [5:0] shift12;

    always_ff @(posedge stage_clk[12]) begin
      shift12 <= shift11;
    end

    // shift, round and saturate the real part, then the imaginary part
    logic signed [15:0] weight_re;
    logic signed [15:0] weight_im;
    logic               real_clk;
    logic               imag_clk;

    clock_gate u_real_gate (
      .clk         (clk),
      .enable      (compute[11]),
      .test_enable (scan_en),
      .gated_clk   (real_clk)
    );

    clock_gate u_imag_gate (
      .clk         (clk),
      .enable      (slot_valid[12] && !slot_clear[12]),
      .test_enable (scan_en),
      .gated_clk   (imag_clk)
    );

    always_ff @(posedge real_clk) begin
      weight_re <= zero11 ? 16'sd0 : round_saturate(trim(sum, shift11));
    end

    always_ff @(posedge imag_clk) begin
      weight_im <= zero12 ? 16'sd0 : round_saturate(trim(sum, shift12));
    end

    // A clearing slot may be followed one cycle later by the first update
    // of the next spectrum, which takes the real-part register, so the zero
    // of a clearing write is applied at the memory pins.
    assign weight_word = slot_clear[13] ? 32'd0 : {weight_im, weight_re};

  end

endmodule
