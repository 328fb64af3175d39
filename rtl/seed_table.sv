// Reciprocal seed table
module seed_table (
  input  logic [5:0]  index,
  output logic [15:0] seed
);

  // y0 = (floor(2^24 / (129 + 2*idx)) + 1) >> 1
  function automatic logic [15:0] seed_value(input int unsigned position);
    int unsigned quotient;
    quotient = 32'd16777216 / (32'd129 + 32'd2 * position);
    return 16'((quotient + 32'd1) >> 1);
  endfunction

  logic [15:0] table_values [64];

  for (genvar i = 0; i < 64; i++) begin : g_entry
    assign table_values[i] = seed_value(i);
  end

  assign seed = table_values[index];

endmodule
