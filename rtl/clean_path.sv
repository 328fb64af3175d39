// Cleaning path
module clean_path (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [11:0] in_main_re,
  input  logic signed [11:0] in_main_im,
  input  logic signed [11:0] in_ref_re,
  input  logic signed [11:0] in_ref_im,
  input  logic               bin_valid,
  input  logic               bin_first,
  input  logic               bin_clearing,
  input  logic [31:0]        weight_word,
  output logic signed [11:0] main_re0,
  output logic signed [11:0] main_im0,
  output logic signed [11:0] ref_re0,
  output logic signed [11:0] ref_im0,
  output logic signed [11:0] main_re1,
  output logic signed [11:0] main_im1,
  output logic signed [11:0] ref_re1,
  output logic signed [11:0] ref_im1,
  output logic               out_valid,
  output logic               out_first,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  function automatic logic signed [15:0] saturate(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'sh7fff;
    end else if (value < -22'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic valid1;
  logic valid2;
  logic valid3;
  logic valid4;
  logic first1;
  logic first2;
  logic first3;
  logic first4;
  logic clearing1;

  // carry the framing with the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1    <= 1'b0;
      valid2    <= 1'b0;
      valid3    <= 1'b0;
      valid4    <= 1'b0;
      out_valid <= 1'b0;
      first1    <= 1'b0;
      first2    <= 1'b0;
      first3    <= 1'b0;
      first4    <= 1'b0;
      out_first <= 1'b0;
      clearing1 <= 1'b0;
    end else begin
      valid1    <= bin_valid;
      valid2    <= valid1;
      valid3    <= valid2;
      valid4    <= valid3;
      out_valid <= valid4;
      first1    <= bin_first;
      first2    <= first1;
      first3    <= first2;
      first4    <= first3;
      out_first <= first4;
      clearing1 <= bin_valid && bin_clearing;
    end
  end

  logic clk0;
  logic clk1;
  logic clk2;
  logic clk3;
  logic clk4;
  logic clk5;

  clock_gate u_gate0 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (clk0)
  );

  clock_gate u_gate1 (
    .clk         (clk),
    .enable      (bin_valid),
    .test_enable (scan_en),
    .gated_clk   (clk1)
  );

  clock_gate u_gate2 (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (scan_en),
    .gated_clk   (clk2)
  );

  clock_gate u_gate3 (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (clk3)
  );

  clock_gate u_gate4 (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (clk4)
  );

  clock_gate u_gate5 (
    .clk         (clk),
    .enable      (valid4),
    .test_enable (scan_en),
    .gated_clk   (clk5)
  );

  // take the bin
  always_ff @(posedge clk0) begin
    main_re0 <= in_main_re;
    main_im0 <= in_main_im;
    ref_re0  <= in_ref_re;
    ref_im0  <= in_ref_im;
  end

  // wait for the weight read
  always_ff @(posedge clk1) begin
    main_re1 <= main_re0;
    main_im1 <= main_im0;
    ref_re1  <= ref_re0;
    ref_im1  <= ref_im0;
  end

  logic signed [15:0] weight_re2;
  logic signed [15:0] weight_im2;
  logic signed [11:0] main_re2;
  logic signed [11:0] main_im2;
  logic signed [11:0] ref_re2;
  logic signed [11:0] ref_im2;

  // register the read weight, zero while clearing
  always_ff @(posedge clk2) begin
    weight_re2 <= clearing1 ? 16'sd0 : weight_word[15:0];
    weight_im2 <= clearing1 ? 16'sd0 : weight_word[31:16];
    main_re2   <= main_re1;
    main_im2   <= main_im1;
    ref_re2    <= ref_re1;
    ref_im2    <= ref_im1;
  end

  logic signed [27:0] product_rr;
  logic signed [27:0] product_ii;
  logic signed [27:0] product_ri;
  logic signed [27:0] product_ir;
  logic signed [11:0] main_re3;
  logic signed [11:0] main_im3;

  // multiply the weight by the reference
  always_ff @(posedge clk3) begin
    product_rr <= weight_re2 * ref_re2;
    product_ii <= weight_im2 * ref_im2;
    product_ri <= weight_re2 * ref_im2;
    product_ir <= weight_im2 * ref_re2;
    main_re3   <= main_re2;
    main_im3   <= main_im2;
  end

  logic signed [21:0] error_re;
  logic signed [21:0] error_im;

  // subtract the weighted reference, add the rounding half and drop 8 bits
  always_ff @(posedge clk4) begin
    error_re <= 22'((30'($signed({main_re3, 12'd0})) + 30'sd128 - 30'(product_rr) + 30'(product_ii)) >>> 8);
    error_im <= 22'((30'($signed({main_im3, 12'd0})) + 30'sd128 - 30'(product_ri) - 30'(product_ir)) >>> 8);
  end

  // saturate
  always_ff @(posedge clk5) begin
    out_re <= saturate(error_re);
    out_im <= saturate(error_im);
  end

endmodule
