// Memory BIST collar
module bist_collar
  import grouper_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_en,
  input  logic [11:0] cmd,
  input  logic [31:0] a_dout,
  input  logic [31:0] b_dout,
  output logic        a_bist_men,
  output logic        a_bist_wen,
  output logic        a_bist_ren,
  output logic [7:0]  a_bist_addr,
  output logic [31:0] a_bist_din,
  output logic        b_bist_men,
  output logic        b_bist_wen,
  output logic        b_bist_ren,
  output logic [7:0]  b_bist_addr,
  output logic [31:0] b_bist_din,
  output logic        fail
);

  logic [1:0] op;
  logic       port_b;
  logic       data;
  logic [7:0] address;
  logic       access;

  // split the command
  assign op      = cmd[11:10];
  assign port_b  = cmd[9];
  assign data    = cmd[8];
  assign address = cmd[7:0];
  assign access  = bist_en && (op == BIST_OP_WRITE || op == BIST_OP_READ);

  logic       issue_a;
  logic       issue_b;
  logic       issue_write;
  logic       issue_read;
  logic       issue_clear;
  logic       issue_data;
  logic [7:0] issue_address;

  // register the command at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_a       <= 1'b0;
      issue_b       <= 1'b0;
      issue_write   <= 1'b0;
      issue_read    <= 1'b0;
      issue_clear   <= 1'b0;
      issue_data    <= 1'b0;
      issue_address <= '0;
    end else begin
      issue_a       <= access && !port_b;
      issue_b       <= access && port_b;
      issue_write   <= op == BIST_OP_WRITE;
      issue_read    <= op == BIST_OP_READ;
      issue_clear   <= bist_en && op == BIST_OP_CLEAR;
      issue_data    <= data;
      issue_address <= address;
    end
  end

  assign a_bist_men  = issue_a;
  assign a_bist_wen  = issue_write;
  assign a_bist_ren  = issue_read;
  assign a_bist_addr = issue_address;
  assign a_bist_din  = {32{issue_data}};
  assign b_bist_men  = issue_b;
  assign b_bist_wen  = issue_write;
  assign b_bist_ren  = issue_read;
  assign b_bist_addr = issue_address;
  assign b_bist_din  = {32{issue_data}};

  logic access_read;
  logic access_port_b;
  logic access_data;
  logic access_clear;

  // follow the macro access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read   <= 1'b0;
      access_port_b <= 1'b0;
      access_data   <= 1'b0;
      access_clear  <= 1'b0;
    end else begin
      access_read   <= (issue_a || issue_b) && issue_read;
      access_port_b <= issue_b;
      access_data   <= issue_data;
      access_clear  <= issue_clear;
    end
  end

  logic        check;
  logic        check_data;
  logic        check_clear;
  logic [31:0] read_data;

  // capture the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check       <= 1'b0;
      check_data  <= 1'b0;
      check_clear <= 1'b0;
    end else begin
      check       <= access_read;
      check_data  <= access_data;
      check_clear <= access_clear;
    end
  end

  // Gate each half of the read data on its own. The bits lie along the
  // memory's whole pin row, and one gate for the row made the clock tree
  // keep to buffers alone, which is slower and draws more power.
  logic [1:0] read_clk;

  for (genvar half = 0; half < 2; half++) begin : g_read
    clock_gate u_gate_read (
      .clk         (clk),
      .enable      (access_read),
      .test_enable (scan_en),
      .gated_clk   (read_clk[half])
    );

    always_ff @(posedge read_clk[half]) begin
      read_data[16*half+:16] <= access_port_b ? b_dout[16*half+:16] : a_dout[16*half+:16];
    end
  end

  // compare and keep the sticky fail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (check_clear) begin
      fail <= 1'b0;
    end else if (check && read_data != {32{check_data}}) begin
      fail <= 1'b1;
    end
  end

endmodule
