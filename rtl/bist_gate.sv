// BIST access gate
module bist_gate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  bist_en,
  input  logic [11:0] bist_cmd,
  input  logic [3:0]  collar_fail,
  output logic [3:0]  macro_bist_en,
  output logic        block,
  output logic        hold,
  output logic [11:0] cmd,
  output logic [3:0]  bist_fail
);

  logic [3:0] enable_seen;

  // Functional accesses stop from the first registered enable until one
  // cycle after the macro enables have fallen, so that no access meets the
  // cycle before or after a change of BIST_EN.
  assign block = |bist_en || |enable_seen || |macro_bist_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen   <= '0;
      macro_bist_en <= '0;
      hold          <= 1'b0;
      cmd           <= '0;
      bist_fail     <= '0;
    end else begin
      enable_seen   <= bist_en;
      macro_bist_en <= enable_seen;
      hold          <= block;
      cmd           <= bist_cmd;
      bist_fail     <= collar_fail;
    end
  end

endmodule
