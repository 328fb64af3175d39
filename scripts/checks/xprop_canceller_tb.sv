// Four-state check of the IF partition
`timescale 1ns / 1ps

module xprop_canceller_tb;

  localparam real PERIOD = 7.2727;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [11:0] in_main_re = '0;
  logic [11:0] in_main_im = '0;
  logic [11:0] in_ref_re = '0;
  logic [11:0] in_ref_im = '0;
  logic        out_valid;
  logic        out_first;
  logic [15:0] out_re;
  logic [15:0] out_im;
  logic [3:0]  cfg_shift = 4'd4;
  logic        cfg_adapt = 1'b1;
  logic        cfg_freeze = 1'b0;
  logic        cfg_clear = 1'b0;
  logic        stat_frame_err;
  logic [3:0]  bist_en = '0;
  logic [11:0] bist_cmd = '0;
  logic [3:0]  bist_fail;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  canceller dut (.*);

  always #(PERIOD / 2.0) clk = !clk;

  // Outputs sampled at the falling edge
  int unsigned checked = 0;
  int unsigned unknown = 0;
  int unsigned valid_bins = 0;
  bit watching = 1'b0;

  task automatic report_unknown(input string name, input logic [15:0] value);
    unknown++;
    if (unknown <= 20)
      $display("[%0t] xprop: %s is %b", $time, name, value);
  endtask

  always @(negedge clk) begin
    if (watching) begin
      checked++;
      if ($isunknown(out_valid))
        report_unknown("out_valid", 16'(out_valid));
      if ($isunknown(out_first))
        report_unknown("out_first", 16'(out_first));
      if ($isunknown(stat_frame_err))
        report_unknown("stat_frame_err", 16'(stat_frame_err));
      if ($isunknown(bist_fail))
        report_unknown("bist_fail", 16'(bist_fail));
      if (out_valid === 1'b1) begin
        valid_bins++;
        if ($isunknown(out_re))
          report_unknown("out_re while out_valid", out_re);
        if ($isunknown(out_im))
          report_unknown("out_im while out_valid", out_im);
      end
    end
  end

  // Stimulus
  int unsigned bin = 0;
  bit sending = 1'b0;
  int unsigned gap_percent = 5;

  always @(posedge clk) begin
    if (sending && $urandom_range(99) >= gap_percent) begin
      in_valid   <= #0.5 1'b1;
      in_first   <= #0.5 (bin == 0);
      in_main_re <= #0.5 12'($urandom);
      in_main_im <= #0.5 12'($urandom);
      in_ref_re  <= #0.5 12'($urandom);
      in_ref_im  <= #0.5 12'($urandom);
      bin = (bin + 1) % 256;
    end else begin
      in_valid <= #0.5 1'b0;
      in_first <= #0.5 1'b0;
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic bist_command(input logic [1:0] op, input bit port_b, input bit data, input logic [7:0] address);
    @(posedge clk);
    bist_cmd <= #0.5 {op, port_b, data, address};
  endtask

  // March-like pass: write the data bit to every word, then read it back
  task automatic bist_pass(input bit port_b, input bit data);
    for (int address = 0; address < 256; address++)
      bist_command(2'b01, port_b, data, 8'(address));
    for (int address = 0; address < 256; address++)
      bist_command(2'b10, port_b, data, 8'(address));
    bist_command(2'b00, 1'b0, 1'b0, 8'd0);
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("xprop: partition, seed %0d", seed);

    // Reset from an unknown start, released at a random phase of the stream
    #(150.0 + $urandom_range(20));
    rst_n = 1'b1;
    watching = 1'b1;
    $display("[%0t] xprop: reset released", $time);
    bin = $urandom_range(255);
    sending = 1'b1;

    // Stream through the clearing spectrum into running
    wait (bin == 0);
    cycles(3 * 256);
    $display("[%0t] xprop: three spectra sent, %0d valid bins seen", $time, valid_bins);

    // An early first, then a clear in mid-spectrum
    bin = 0;
    cycles(300);
    @(posedge clk);
    cfg_clear <= #0.5 1'b1;
    @(posedge clk);
    cfg_clear <= #0.5 1'b0;
    cycles(2 * 256 + 40);
    $display("[%0t] xprop: early first and clear done, %0d valid bins seen", $time, valid_bins);

    // BIST on every macro in mid-stream, port A then port B
    bist_en <= #0.5 4'hF;
    cycles(6);
    bist_command(2'b11, 1'b0, 1'b0, 8'd0);
    bist_command(2'b00, 1'b0, 1'b0, 8'd0);
    bist_pass(1'b0, 1'b1);
    bist_pass(1'b1, 1'b0);
    cycles(8);
    bist_en <= #0.5 4'h0;
    cycles(2 * 256 + 40);
    $display("[%0t] xprop: BIST and two more spectra done, fail bits %b", $time, bist_fail);

    // Core reset alone in mid-spectrum
    rst_n = 1'b0;
    #(100.0 + $urandom_range(10));
    rst_n = 1'b1;
    cycles(2 * 256 + 40);
    sending = 1'b0;
    cycles(20);

    $display("xprop: %0d samples, %0d valid bins, %0d unknown", checked, valid_bins, unknown);
    if (valid_bins < 1000)
      $display("XPROP FAIL: only %0d valid bins left the partition", valid_bins);
    else if (unknown != 0)
      $display("XPROP FAIL: %0d unknown values on the outputs after reset", unknown);
    else
      $display("XPROP PASS");
    $finish;
  end

endmodule
