// Residual power squarer
module squarer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [15:0] re,
  input  logic [15:0] im,
  output logic [31:0] sum
);

  typedef struct packed {
    logic [31:0] sum;
    logic [31:0] carry;
  } pair_t;

  // Reduce three operands to two with a row of full adders, so that each
  // stage holds one carry-propagate adder only.
  function automatic pair_t compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    pair_t result;
    result.sum   = a ^ b ^ c;
    result.carry = {(a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]), 1'b0};
    return result;
  endfunction

  // Add eight rows in four levels of full adders and one adder.
  function automatic logic [31:0] add_rows(input logic [31:0] row0, input logic [31:0] row1,
                                           input logic [31:0] row2, input logic [31:0] row3,
                                           input logic [31:0] row4, input logic [31:0] row5,
                                           input logic [31:0] row6, input logic [31:0] row7);
    pair_t level1a;
    pair_t level1b;
    pair_t level2a;
    pair_t level2b;
    pair_t level3;
    pair_t level4;
    level1a = compress(row0, row1, row2);
    level1b = compress(row3, row4, row5);
    level2a = compress(level1a.sum, level1a.carry, level1b.sum);
    level2b = compress(level1b.carry, row6, row7);
    level3  = compress(level2a.sum, level2a.carry, level2b.sum);
    level4  = compress(level3.sum, level3.carry, level2b.carry);
    return level4.sum + level4.carry;
  endfunction

  // A square is the sum of its symmetric partial products: bit i alone at
  // weight 2i, and every pair i < j once at weight i + j + 1. The rows of
  // bits 0 to 7 and of bits 8 to 15 are added in separate halves.
  function automatic logic [24:0] square_low(input logic [15:0] x);
    return 25'(add_rows(32'({x[15:1] & {15{x[0]}}, 1'b0, x[0]}),
                        32'({x[15:2] & {14{x[1]}}, 1'b0, x[1]}) << 2,
                        32'({x[15:3] & {13{x[2]}}, 1'b0, x[2]}) << 4,
                        32'({x[15:4] & {12{x[3]}}, 1'b0, x[3]}) << 6,
                        32'({x[15:5] & {11{x[4]}}, 1'b0, x[4]}) << 8,
                        32'({x[15:6] & {10{x[5]}}, 1'b0, x[5]}) << 10,
                        32'({x[15:7] & {9{x[6]}}, 1'b0, x[6]}) << 12,
                        32'({x[15:8] & {8{x[7]}}, 1'b0, x[7]}) << 14));
  endfunction

  // rows of bits 8 to 15, in units of 2^16
  function automatic logic [15:0] square_high(input logic [7:0] x);
    return 16'(add_rows(32'({x[7:1] & {7{x[0]}}, 1'b0, x[0]}),
                        32'({x[7:2] & {6{x[1]}}, 1'b0, x[1]}) << 2,
                        32'({x[7:3] & {5{x[2]}}, 1'b0, x[2]}) << 4,
                        32'({x[7:4] & {4{x[3]}}, 1'b0, x[3]}) << 6,
                        32'({x[7:5] & {3{x[4]}}, 1'b0, x[4]}) << 8,
                        32'({x[7:6] & {2{x[5]}}, 1'b0, x[5]}) << 10,
                        32'({x[7] & x[6], 1'b0, x[6]}) << 12,
                        32'(x[7]) << 14));
  endfunction

  logic valid_magnitude;
  logic valid_square;

  // track the stages for their clock gates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_magnitude <= 1'b0;
      valid_square    <= 1'b0;
    end else begin
      valid_magnitude <= valid;
      valid_square    <= valid_magnitude;
    end
  end

  logic clk_magnitude;
  logic clk_square;
  logic clk_sum;

  clock_gate u_gate_magnitude (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (clk_magnitude)
  );

  clock_gate u_gate_square (
    .clk         (clk),
    .enable      (valid_magnitude),
    .test_enable (scan_en),
    .gated_clk   (clk_square)
  );

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (valid_square),
    .test_enable (scan_en),
    .gated_clk   (clk_sum)
  );

  logic [15:0] magnitude_re;
  logic [15:0] magnitude_im;

  // take magnitudes, so that -32768 squares as 0x8000
  always_ff @(posedge clk_magnitude) begin
    magnitude_re <= re[15] ? 16'(~re + 16'd1) : re;
    magnitude_im <= im[15] ? 16'(~im + 16'd1) : im;
  end

  logic [24:0] low_re;
  logic [24:0] low_im;
  logic [15:0] high_re;
  logic [15:0] high_im;

  // square each part in two halves
  always_ff @(posedge clk_square) begin
    low_re  <= square_low(magnitude_re);
    low_im  <= square_low(magnitude_im);
    high_re <= square_high(magnitude_re[15:8]);
    high_im <= square_high(magnitude_im[15:8]);
  end

  pair_t parts_first;
  pair_t parts_second;

  // add the halves of both parts; 2 * 2^30 still fits in 32 bits
  assign parts_first  = compress(32'(low_re), 32'(low_im), {high_re, 16'd0});
  assign parts_second = compress(parts_first.sum, parts_first.carry, {high_im, 16'd0});

  always_ff @(posedge clk_sum) begin
    sum <= parts_second.sum + parts_second.carry;
  end

endmodule
