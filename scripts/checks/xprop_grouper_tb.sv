// Four-state check of the top level
`timescale 1ns / 1ps

module xprop_grouper_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  bin_valid = '0;
  logic [3:0]  bin_first = '0;
  logic [47:0] bin_main_re = '0;
  logic [47:0] bin_main_im = '0;
  logic [47:0] bin_ref_re = '0;
  logic [47:0] bin_ref_im = '0;
  logic [3:0]  clean_valid;
  logic [3:0]  clean_first;
  logic [63:0] clean_re;
  logic [63:0] clean_im;
  logic        pclk = 1'b0;
  logic        prst_n = 1'b0;
  logic        ctl_req = 1'b0;
  logic        ctl_write = 1'b0;
  logic [11:0] ctl_addr = '0;
  logic [31:0] ctl_wdata = '0;
  logic        ctl_ack;
  logic [31:0] ctl_rdata;
  logic        ctl_err;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_tdo;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  grouper dut (.*);

  // Clocks of no fixed phase to each other
  initial begin
    #0.37;
    forever #3.63635 clk = !clk;
  end

  initial begin
    #3.113;
    forever #10.0 pclk = !pclk;
  end

  initial begin
    #11.771;
    forever #25.0 tck = !tck;
  end

  // Outputs of each domain sampled away from their edges
  int unsigned checked = 0;
  int unsigned unknown = 0;
  int unsigned valid_bins = 0;
  int unsigned acks = 0;
  logic last_err;
  bit core_watch = 1'b0;
  bit port_watch = 1'b0;
  bit tap_watch = 1'b0;
  bit holding = 1'b0;
  int unsigned held_acks = 0;

  task automatic report_unknown(input string name, input logic [63:0] value);
    unknown++;
    if (unknown <= 20)
      $display("[%0t] xprop: %s is %h", $time, name, value);
  endtask

  always @(negedge clk) begin
    if (core_watch) begin
      checked++;
      if ($isunknown(clean_valid))
        report_unknown("clean_valid", 64'(clean_valid));
      if ($isunknown(clean_first))
        report_unknown("clean_first", 64'(clean_first));
      for (int lane = 0; lane < 4; lane++)
        if (clean_valid[lane] === 1'b1) begin
          valid_bins++;
          if ($isunknown(clean_re[16 * lane +: 16]) || $isunknown(clean_im[16 * lane +: 16]))
            report_unknown($sformatf("clean_re/clean_im of IF %0d while clean_valid", lane),
                           {clean_re[16 * lane +: 16], clean_im[16 * lane +: 16]});
        end
    end
  end

  always @(negedge pclk) begin
    if (port_watch) begin
      checked++;
      if ($isunknown(ctl_ack))
        report_unknown("ctl_ack", 64'(ctl_ack));
      if ($isunknown(ctl_err))
        report_unknown("ctl_err", 64'(ctl_err));
      if (ctl_ack === 1'b1 && $isunknown(ctl_rdata))
        report_unknown("ctl_rdata while ctl_ack", 64'(ctl_rdata));
    end
  end

  always @(posedge tck) begin
    if (tap_watch) begin
      checked++;
      if ($isunknown(jtag_tdo))
        report_unknown("jtag_tdo", 64'(jtag_tdo));
    end
  end

  // Bin streams on all four IFs, each at its own phase
  int unsigned bin [4];
  bit sending = 1'b0;

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (sending && $urandom_range(99) >= 5) begin
        bin_valid[lane]               <= #0.5 1'b1;
        bin_first[lane]               <= #0.5 (bin[lane] == 0);
        bin_main_re[12 * lane +: 12]  <= #0.5 12'($urandom);
        bin_main_im[12 * lane +: 12]  <= #0.5 12'($urandom);
        bin_ref_re[12 * lane +: 12]   <= #0.5 12'($urandom);
        bin_ref_im[12 * lane +: 12]   <= #0.5 12'($urandom);
        bin[lane] = (bin[lane] + 1) % 256;
      end else begin
        bin_valid[lane] <= #0.5 1'b0;
        bin_first[lane] <= #0.5 1'b0;
      end
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Control port, four-phase
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    int waited;
    @(negedge pclk);
    ctl_addr = address;
    ctl_write = write;
    ctl_wdata = data;
    ctl_req = 1'b1;
    waited = 0;
    while (ctl_ack !== 1'b1 && waited < 200) begin
      @(negedge pclk);
      waited++;
    end
    if (ctl_ack !== 1'b1)
      $display("[%0t] xprop: no acknowledge for address 0x%03h", $time, address);
    else
      acks++;
    rdata = ctl_rdata;
    last_err = ctl_err;
    ctl_req = 1'b0;
    waited = 0;
    while (ctl_ack !== 1'b0 && waited < 200) begin
      @(negedge pclk);
      waited++;
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    access(1'b1, address, data, rdata);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] rdata);
    access(1'b0, address, 32'h0, rdata);
  endtask

  // TAP
  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    @(negedge tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // A write of CTRL held on the port from power-up through all three resets.
  // The port must never acknowledge it, and CTRL keeps its reset value.
  task automatic held_request_run();
    logic [31:0] rdata;
    int faults;
    ctl_write = 1'b1;
    ctl_addr = 12'h001;
    ctl_wdata = 32'h0000_0005;
    ctl_req = 1'b1;
    holding = 1'b1;

    // Assert the resets just after power-up, before the first clock edge.
    // A register that starts from a drawn value rather than X takes its
    // asynchronous reset only at this falling edge.
    rst_n = 1'b1;
    prst_n = 1'b1;
    trst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    prst_n = 1'b0;
    trst_n = 1'b0;

    // Core and TAP resets released first, the port's 40 ns or more later
    #(200.0 + $urandom_range(20));
    fork
      begin
        #($urandom_range(30));
        trst_n = 1'b1;
        tap_watch = 1'b1;
      end
      begin
        #($urandom_range(30));
        rst_n = 1'b1;
        core_watch = 1'b1;
      end
    join
    #(40.0 + $urandom_range(60));
    prst_n = 1'b1;
    port_watch = 1'b1;
    $display("[%0t] xprop: prst_n released with ctl_req held high", $time);

    // Hold the level for 100 pclk cycles, then drop it and read CTRL
    repeat (100) @(posedge pclk);
    @(negedge pclk);
    ctl_req = 1'b0;
    holding = 1'b0;
    $display("[%0t] xprop: ctl_req low after 100 pclk cycles, %0d acknowledges while held", $time, held_acks);

    // Wait for ctl_ack low first, as a host does after an acknowledge
    for (int waited = 0; ctl_ack !== 1'b0 && waited < 200; waited++)
      @(negedge pclk);
    read_register(12'h001, rdata);
    $display("[%0t] xprop: CTRL reads 0x%08h, ctl_err %b", $time, rdata, last_err);
    repeat (20) @(posedge pclk);

    $display("xprop: %0d samples, %0d acknowledges, %0d unknown", checked, acks, unknown);
    faults = 0;
    if (unknown != 0) begin
      $display("XPROP FAIL: %0d unknown values on the outputs after reset", unknown);
      faults++;
    end
    if (held_acks != 0) begin
      $display("XPROP FAIL: ctl_ack left 0 %0d times while ctl_req was held from power-up", held_acks);
      faults++;
    end
    if (acks != 1) begin
      $display("XPROP FAIL: the read of CTRL after the held request was not acknowledged");
      faults++;
    end else if (rdata !== 32'h0000_000F || last_err !== 1'b0) begin
      $display("XPROP FAIL: CTRL reads 0x%08h with ctl_err %b, its reset value is 0x0000000F", rdata, last_err);
      faults++;
    end
    if (faults == 0)
      $display("XPROP PASS");
  endtask

  initial begin
    int seed;
    logic [31:0] rdata;
    logic [31:0] expected_id;
    logic [31:0] read_id;
    bit check_id;
    bit check_clip;
    int clip_faults;
    logic [63:0] status;
    logic tdo;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    check_id = $value$plusargs("id=%h", expected_id);
    check_clip = $test$plusargs("clip");
    clip_faults = 0;
    void'($urandom(seed));

    // Held request alone, as its own run from power-up
    if ($test$plusargs("held_request")) begin
      $display("xprop: top level, request held through reset, seed %0d", seed);
      held_request_run();
      $finish;
    end
    $display("xprop: top level, seed %0d", seed);

    // All three resets from an unknown start, released apart
    for (int lane = 0; lane < 4; lane++)
      bin[lane] = $urandom_range(255);
    #(200.0 + $urandom_range(20));
    trst_n = 1'b1;
    tap_watch = 1'b1;
    #($urandom_range(30));
    prst_n = 1'b1;
    port_watch = 1'b1;
    #($urandom_range(30));
    rst_n = 1'b1;
    core_watch = 1'b1;
    sending = 1'b1;
    $display("[%0t] xprop: resets released", $time);

    // Registers, streams and a TAP status read
    read_register(12'h000, rdata);
    read_id = rdata;
    $display("[%0t] xprop: ID reads 0x%08h", $time, read_id);

    // Every CLIP register reads 0 after reset, where the revision has them
    if (check_clip) begin
      for (int lane = 0; lane < 4; lane++) begin
        read_register(12'h009 + 12'(lane), rdata);
        $display("[%0t] xprop: CLIP of IF %0d reads 0x%08h", $time, lane, rdata);
        if (rdata !== 32'h0)
          clip_faults++;
      end
    end
    write_register(12'h001, 32'h0000_000F);
    write_register(12'h003, 32'h0000_3333);
    read_register(12'h003, rdata);
    read_register(12'h123, rdata);
    write_register(12'h000, 32'h1);
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_instruction(4'h9);
    tap_data(40, 64'h0, status);
    core_cycles(3 * 256);
    $display("[%0t] xprop: streams running, %0d valid bins seen", $time, valid_bins);

    // One integration of every IF, then residual words read back
    write_register(12'h005, 32'h1);
    write_register(12'h007, 32'hF);
    core_cycles(3 * 256);
    read_register(12'h008, rdata);
    $display("[%0t] xprop: INT_STATUS 0x%08h", $time, rdata);
    for (int lane = 0; lane < 4; lane++)
      read_register(12'h400 + 12'(256 * lane + 17), rdata);
    read_register(12'h004, rdata);

    // BIST of all 20 macros in mid-stream, polled through the TAP
    tap_instruction(4'h8);
    tap_data(20, 64'hF_FFFF, status);
    tap_instruction(4'h9);
    for (int poll = 0; poll < 40; poll++) begin
      tap_data(40, 64'h0, status);
      if (status[19:0] == 20'hF_FFFF)
        break;
    end
    $display("[%0t] xprop: BIST status 0x%010h", $time, status[39:0]);
    core_cycles(3 * 256);

    // Core reset alone in mid-stream, with a request in flight
    fork
      read_register(12'h001, rdata);
      begin
        #40.0;
        rst_n = 1'b0;
        #(100.0 + $urandom_range(10));
        rst_n = 1'b1;
      end
    join
    core_cycles(3 * 256);
    sending = 1'b0;
    core_cycles(20);

    $display("xprop: %0d samples, %0d valid bins, %0d acknowledges, %0d unknown", checked, valid_bins, acks, unknown);
    if (check_id)
      $display("xprop: ID 0x%08h expected", expected_id);
    if (valid_bins < 2000 || acks < 10)
      $display("XPROP FAIL: the run did not reach its traffic (%0d bins, %0d acknowledges)", valid_bins, acks);
    else if (clip_faults != 0)
      $display("XPROP FAIL: %0d CLIP registers do not read 0 after reset", clip_faults);
    else if (check_id && read_id !== expected_id)
      $display("XPROP FAIL: ID reads 0x%08h, the revision's is 0x%08h", read_id, expected_id);
    else if (unknown != 0)
      $display("XPROP FAIL: %0d unknown values on the outputs after reset", unknown);
    else
      $display("XPROP PASS");
    $finish;
  end

  // Acknowledges while a request level is held from power-up. This process
  // stays below the others, since processes draw their random seeds in order
  // of declaration and the streams of the main run must not change.
  always @(ctl_ack) begin
    if (holding && port_watch && ctl_ack !== 1'b0) begin
      held_acks++;
      if (held_acks <= 20)
        $display("[%0t] xprop: ctl_ack goes to %b while ctl_req is held", $time, ctl_ack);
    end
  end

endmodule
