// Control-port turnaround testbench
`timescale 1ns / 1ps

module ack_turnaround_tb;

  localparam real CLK_HALF = 3.63635;
  localparam real PCLK_HALF = 10.0;
  localparam real TCK_HALF = 25.0;
  localparam int ACK_LIMIT = 50;
  localparam int TRANSFERS = 8;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b1;
  logic        prst_n = 1'b1;
  logic        trst_n = 1'b1;
  logic        ctl_req = 1'b0;
  logic        ctl_write = 1'b0;
  logic [11:0] ctl_addr = '0;
  logic [31:0] ctl_wdata = '0;
  logic        ctl_ack;
  logic [31:0] ctl_rdata;
  logic        ctl_err;
  logic [3:0]  clean_valid;
  logic [3:0]  clean_first;
  logic [63:0] clean_re;
  logic [63:0] clean_im;
  logic        jtag_tdo;
  logic [31:0] scan_out;
  int          errors = 0;

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;
  always #(TCK_HALF) tck = ~tck;

  grouper dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .bin_valid   (4'd0),
    .bin_first   (4'd0),
    .bin_main_re (48'd0),
    .bin_main_im (48'd0),
    .bin_ref_re  (48'd0),
    .bin_ref_im  (48'd0),
    .clean_valid (clean_valid),
    .clean_first (clean_first),
    .clean_re    (clean_re),
    .clean_im    (clean_im),
    .pclk        (pclk),
    .prst_n      (prst_n),
    .ctl_req     (ctl_req),
    .ctl_write   (ctl_write),
    .ctl_addr    (ctl_addr),
    .ctl_wdata   (ctl_wdata),
    .ctl_ack     (ctl_ack),
    .ctl_rdata   (ctl_rdata),
    .ctl_err     (ctl_err),
    .tck         (tck),
    .trst_n      (trst_n),
    .jtag_tms    (1'b1),
    .jtag_tdi    (1'b0),
    .jtag_tdo    (jtag_tdo),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (32'd0),
    .scan_out    (scan_out)
  );

  // Raise each request as soon as the host sees ctl_ack low, before the next
  // pclk edge, which the interface allows, and expect its acknowledge.
  initial begin
    int waited;
    #200.0;
    rst_n = 1'b0;
    prst_n = 1'b0;
    trst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    prst_n = 1'b1;
    trst_n = 1'b1;
    repeat (10) @(posedge pclk);
    for (int transfer = 0; transfer < TRANSFERS && errors == 0; transfer++) begin
      #1.0;
      ctl_write = transfer[0];
      ctl_addr = 12'h003;
      ctl_wdata = 32'h0000_1234 + transfer;
      ctl_req = 1'b1;
      waited = 0;
      while (ctl_ack !== 1'b1 && waited < ACK_LIMIT) begin
        @(posedge pclk);
        waited++;
      end
      if (ctl_ack !== 1'b1) begin
        $display("ERROR transfer %0d: no acknowledge within %0d pclk cycles", transfer, ACK_LIMIT);
        errors++;
        break;
      end else begin
        $display("transfer %0d acknowledged after %0d pclk edges", transfer, waited);
      end
      #1.0;
      ctl_req = 1'b0;
      @(negedge ctl_ack);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000.0;
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
