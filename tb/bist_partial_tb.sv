// BIST partial-mask testbench
`timescale 1ns / 1ps

module bist_partial_tb;

  localparam int NUM_BINS = 256;
  localparam int LATENCY = 7;
  localparam int HOLD_WINDOW = 20;
  localparam int MARCH_CYCLES = 5120;
  localparam int LOCK_SPECTRA = 3;
  localparam int SWEEP_STEP = 4;
  localparam int STATUS_SCANS = 40;
  localparam int PORT_TIMEOUT = 200;
  localparam int MAX_REPORTS = 20;
  localparam int HISTORY = 16;
  localparam real PCLK_HALF = 10.0;
  localparam real TCK_HALF = 25.0;
  localparam real WATCHDOG_NS = 100000.0;
  localparam real RUN_NS = 60000.0;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [31:0] ID_EXPECTED = 32'h4752_4606;
  localparam logic [3:0] IR_BIST_CTRL = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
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
  logic        prst_n = 1'b1;
  logic        ctl_req = 1'b0;
  logic        ctl_write = 1'b0;
  logic [11:0] ctl_addr = '0;
  logic [31:0] ctl_wdata = '0;
  logic        ctl_ack;
  logic [31:0] ctl_rdata;
  logic        ctl_err;
  logic        tck = 1'b0;
  logic        trst_n = 1'b1;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_tdo;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  grouper dut (.*);

  string run_name = "";
  int errors = 0;
  longint cycle = 0;
  real clk_period = 7.2727;
  bit finished = 1'b0;

  // clocks, mutually asynchronous
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    #0.37;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.113;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // The TAP host may stop tck low between scans, as IEEE 1149.1 allows, to
  // start a scan at a chosen clk edge.
  bit tck_stop = 1'b0;
  bit tck_stopped = 1'b0;

  initial begin
    #11.771;
    forever begin
      #(TCK_HALF) tck = 1'b1;
      #(TCK_HALF) tck = 1'b0;
      if (tck_stop) begin
        tck_stopped = 1'b1;
        wait (!tck_stop);
        tck_stopped = 1'b0;
      end
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // reporting
  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR [%0t] cycle %0d: %s", $time, cycle, message);
    else if (errors == MAX_REPORTS + 1)
      $display("ERROR [%0t] cycle %0d: further errors counted but not shown", $time, cycle);
  endfunction

  // Raise a single $error after BENCH FAIL, because Verilator stops the run
  // at its first $error and would drop the lines that follow it.
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("run %s: %0d errors", run_name, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("run %s failed with %0d errors", run_name, errors);
    end
    $finish;
  endtask

  // allow each BIST run of a sweep its own time
  initial begin
    int starts;
    real limit;
    starts = 1;
    void'($value$plusargs("starts=%d", starts));
    limit = WATCHDOG_NS + RUN_NS * starts;
    #(limit);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", run_name, limit));
    finish_run();
  end

  // bin stream, one bin per clock on every IF at its own phase
  longint stream_step = 0;
  logic [3:0]  taken_first [HISTORY];
  logic [11:0] taken_re [HISTORY][4];
  logic [11:0] taken_im [HISTORY][4];

  function automatic int phase(int lane);
    return lane * NUM_BINS / 4;
  endfunction

  always @(negedge clk) begin
    int slot;
    slot = int'((cycle + 1) % HISTORY);
    for (int lane = 0; lane < 4; lane++) begin
      int bin;
      bin = int'((stream_step + phase(lane)) % NUM_BINS);
      bin_valid[lane] = 1'b1;
      bin_first[lane] = bin == 0;
      bin_main_re[12 * lane +: 12] = 12'($urandom_range(0, 4095));
      bin_main_im[12 * lane +: 12] = 12'($urandom_range(0, 4095));
      bin_ref_re[12 * lane +: 12] = 12'($urandom_range(0, 4095));
      bin_ref_im[12 * lane +: 12] = 12'($urandom_range(0, 4095));
      taken_first[slot][lane] = bin == 0;
      taken_re[slot][lane] = bin_main_re[12 * lane +: 12];
      taken_im[slot][lane] = bin_main_im[12 * lane +: 12];
    end
    stream_step++;
  end

  // output monitor, from the release of the core reset on
  typedef enum int {UNLOCKED, CLEARING, RUNNING, HELD} lane_state_t;

  bit          judging = 1'b0;
  lane_state_t lane_state [4];
  int          out_bin [4];
  int          spectra [4];
  int          strays [4];
  longint      reopen_cycle [4];
  bit          hold_armed = 1'b0;
  longint      update_cycle = -1;
  longint      hold_cycle = -1;

  function automatic int s16(logic [15:0] word);
    return int'(signed'(word));
  endfunction

  function automatic int s12(logic [11:0] word);
    return int'(signed'(word));
  endfunction

  function automatic void monitor_reset();
    for (int lane = 0; lane < 4; lane++) begin
      lane_state[lane] = UNLOCKED;
      out_bin[lane] = 0;
      spectra[lane] = 0;
      strays[lane] = 0;
      reopen_cycle[lane] = -1;
    end
    hold_armed = 1'b0;
    update_cycle = -1;
    hold_cycle = -1;
  endfunction

  // A clearing spectrum is cleaned with W = 0, so each bin reads 16 M.
  function automatic void check_clearing_bin(int lane, int slot);
    int want_re;
    int want_im;
    int got_re;
    int got_im;
    want_re = 16 * s12(taken_re[slot][lane]);
    want_im = 16 * s12(taken_im[slot][lane]);
    got_re = s16(clean_re[16 * lane +: 16]);
    got_im = s16(clean_im[16 * lane +: 16]);
    if (got_re != want_re || got_im != want_im)
      fail($sformatf("IF%0d: clearing bin %0d reads (%0d, %0d), expected (%0d, %0d) with W = 0", lane, out_bin[lane],
                     got_re, got_im, want_re, want_im));
  endfunction

  function automatic void check_lane(int lane);
    int slot;
    logic valid;
    logic first;
    slot = int'((cycle - LATENCY) % HISTORY);
    valid = clean_valid[lane];
    first = clean_first[lane];
    case (lane_state[lane])
      UNLOCKED, HELD: begin
        if (valid === 1'b1 && first === 1'b1 &&
            (lane_state[lane] == UNLOCKED || cycle >= hold_cycle + MARCH_CYCLES)) begin
          if (lane_state[lane] == HELD) begin
            reopen_cycle[lane] = cycle;
            $display("[%0t] cycle %0d: IF%0d clearing spectrum %0d cycles after the hold, %0d stray bins", $time,
                     cycle, lane, cycle - hold_cycle, strays[lane]);
          end
          if (taken_first[slot][lane] !== 1'b1)
            fail($sformatf("IF%0d: clean_first with no bin_first taken %0d edges before", lane, LATENCY));
          lane_state[lane] = CLEARING;
          out_bin[lane] = 0;
          spectra[lane] = 0;
          check_clearing_bin(lane, slot);
        end else if (valid !== 1'b0) begin
          strays[lane]++;
          fail($sformatf("IF%0d: clean_valid %b (clean_first %b, re %0d) %s", lane, valid, first,
                         s16(clean_re[16 * lane +: 16]),
                         lane_state[lane] == HELD ?
                           $sformatf("%0d cycles into the hold, before the clearing spectrum", cycle - hold_cycle) :
                           "while unlocked, before the clearing spectrum"));
        end
      end
      default: begin
        if (valid !== 1'b1) begin
          fail($sformatf("IF%0d: clean_valid %b at bin %0d with no gap at the input", lane, valid, out_bin[lane] + 1));
        end else begin
          out_bin[lane]++;
          if (out_bin[lane] == NUM_BINS) begin
            out_bin[lane] = 0;
            spectra[lane]++;
            lane_state[lane] = RUNNING;
          end
          if (first !== (out_bin[lane] == 0) || first !== taken_first[slot][lane])
            fail($sformatf("IF%0d: clean_first %b at bin %0d, bin_first %b taken %0d edges before", lane, first,
                           out_bin[lane], taken_first[slot][lane], LATENCY));
          if (lane_state[lane] == CLEARING)
            check_clearing_bin(lane, slot);
        end
      end
    endcase
  endfunction

  always @(negedge clk)
    if (judging) begin
      // take the first bin missing on any IF after Update-DR as the hold
      if (hold_armed && hold_cycle < 0 && (clean_valid !== 4'hF || cycle > update_cycle + HOLD_WINDOW)) begin
        hold_cycle = cycle;
        $display("[%0t] cycle %0d: hold starts %0d cycles after Update-DR, clean_valid %b", $time, cycle,
                 cycle - update_cycle, clean_valid);
        if (cycle > update_cycle + HOLD_WINDOW)
          fail($sformatf("no hold of the cleaned bins within %0d cycles of Update-DR", HOLD_WINDOW));
        for (int lane = 0; lane < 4; lane++)
          lane_state[lane] = HELD;
      end
      for (int lane = 0; lane < 4; lane++)
        check_lane(lane);
    end

  // wait until every IF has cleaned its clearing spectrum and the spectra after it
  task automatic wait_running(input string when, input int limit, input int needed);
    int waited;
    bit running;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      running = 1'b1;
      for (int lane = 0; lane < 4; lane++)
        if (lane_state[lane] != RUNNING || spectra[lane] < needed)
          running = 1'b0;
    end while (!running && waited < limit);
    if (running)
      $display("[%0t] cycle %0d: every IF running %s", $time, cycle, when);
    else
      for (int lane = 0; lane < 4; lane++)
        if (lane_state[lane] != RUNNING || spectra[lane] < needed)
          fail($sformatf("IF%0d: %s, %0d spectra since the clearing bin 0 after %0d cycles %s", lane,
                         lane_state[lane].name(), spectra[lane], waited, when));
  endtask

  // four-phase transfer
  task automatic ctl_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic err);
    int waited;
    @(negedge pclk);
    ctl_write = write;
    ctl_addr = addr;
    ctl_wdata = wdata;
    ctl_req = 1'b1;
    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (ctl_ack !== 1'b1 && waited < PORT_TIMEOUT);
    rdata = ctl_rdata;
    err = ctl_err;
    if (ctl_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for %s of 0x%03h", write ? "write" : "read", addr));
      rdata = 'x;
      err = 1'bx;
    end
    ctl_req = 1'b0;
    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (ctl_ack !== 1'b0 && waited < PORT_TIMEOUT);
    if (ctl_ack !== 1'b0)
      fail("ctl_ack stays high after ctl_req fell");
  endtask

  task automatic reg_read(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    logic err;
    ctl_transfer(1'b0, addr, 32'h0, rdata, err);
    if (err !== 1'b0 || rdata !== expected)
      fail($sformatf("%s reads 0x%08h with ctl_err %b, expected 0x%08h", name, rdata, err, expected));
    else
      $display("[%0t] %s reads 0x%08h", $time, name, rdata);
  endtask

  // TAP host: jtag_tms and jtag_tdi change after the falling edge, jtag_tdo
  // is read at the rising edge
  task automatic tap_clock(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_idle();
    bit tdo;
    repeat (5)
      tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
  endtask

  task automatic ir_scan(input logic [3:0] code);
    bit tdo;
    logic [3:0] captured;
    tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    if (captured !== IR_CAPTURE)
      fail($sformatf("IR scan of 0x%0h: Capture-IR value %b", code, captured));
  endtask

  // The falling tck edge in Update-DR is the last one of the scan; with
  // arm set it opens the hold window of the monitor.
  task automatic dr_scan(input int length, input logic [39:0] data_in, output logic [39:0] data_out,
                         input bit arm = 1'b0);
    bit tdo;
    data_out = '0;
    tap_clock(1'b1, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    tap_clock(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_clock(1'b1, 1'b0, tdo);
    @(negedge tck);
    if (arm) begin
      update_cycle = cycle;
      hold_armed = 1'b1;
    end
    jtag_tms = 1'b0;
    jtag_tdi = 1'b0;
    @(posedge tck);
  endtask

  // Tell the memory model about the core reset. Its asynchronous assertion
  // drops BIST_EN without the quiet cycle, so that rule waits 4 cycles after
  // the release, and from a random start state it waits for the first reset.
  longint rule_resume_cycle = -1;

  task automatic core_reset(input bit asserted);
    rst_n = !asserted;
    grouper_tb_pkg::sram_in_reset = asserted;
    if (asserted)
      grouper_tb_pkg::sram_rule_paused = 1'b1;
    else
      rule_resume_cycle = cycle + 4;
  endtask

  always @(posedge clk)
    if (rule_resume_cycle >= 0 && cycle >= rule_resume_cycle && rst_n) begin
      grouper_tb_pkg::sram_rule_paused = 1'b0;
      rule_resume_cycle = -1;
    end

  // assert all three resets together and judge the outputs from the release on
  task automatic reset_all();
    judging = 1'b0;
    core_reset(1'b1);
    prst_n = 1'b0;
    trst_n = 1'b0;
    ctl_req = 1'b0;
    jtag_tms = 1'b1;
    #200.0;
    monitor_reset();
    core_reset(1'b0);
    prst_n = 1'b1;
    trst_n = 1'b1;
    grouper_tb_pkg::sram_checks_off = 1'b0;
    @(negedge clk);
    judging = 1'b1;
    $display("[%0t] cycle %0d: all resets released", $time, cycle);
  endtask

  // Restart tck one clk edge plus 1 ns after IF 0 takes bin 0 and offset
  // more edges, so that the Update-DR and the run fall at that phase of the
  // spectra in every simulator and at either clk period.
  task automatic align_tck(input int offset);
    tck_stop = 1'b1;
    wait (tck_stopped);
    do
      @(posedge clk);
    while (bin_first[0] !== 1'b1);
    repeat (offset)
      @(posedge clk);
    #1.0;
    tck_stop = 1'b0;
  endtask

  logic [19:0] last_mask = '0;

  // one BIST run with every IF streaming, judged until each IF runs again
  task automatic bist_cycle(input logic [19:0] mask, input int offset, input int spectra_after);
    logic [39:0] shifted;
    logic [39:0] status;
    longint status_cycle;
    int scans;
    int limit;

    // start the run at the chosen phase
    hold_armed = 1'b0;
    update_cycle = -1;
    hold_cycle = -1;
    for (int lane = 0; lane < 4; lane++) begin
      strays[lane] = 0;
      reopen_cycle[lane] = -1;
    end
    align_tck(offset);
    ir_scan(IR_BIST_CTRL);
    $display("[%0t] cycle %0d: BIST of mask 0x%05h with every IF streaming, %0d cycles after IF0 bin 0", $time,
             cycle, mask, offset);
    dr_scan(20, {20'h0, mask}, shifted, 1'b1);
    $display("[%0t] cycle %0d: Update-DR at cycle %0d", $time, cycle, update_cycle);
    if (shifted[19:0] !== last_mask)
      fail($sformatf("BIST_CTRL shifted out 0x%05h, expected the last mask 0x%05h", shifted[19:0], last_mask));
    last_mask = mask;

    // poll the status until the selected macros are done
    ir_scan(IR_BIST_STATUS);
    scans = 0;
    do begin
      dr_scan(40, 40'h0, status);
      scans++;
      if (status !== 40'h0 && status[19:0] !== mask)
        fail($sformatf("BIST_STATUS 0x%010h during the run of mask 0x%05h", status, mask));
    end while (status[19:0] !== mask && scans < STATUS_SCANS);
    status_cycle = cycle;
    if (status[19:0] !== mask)
      fail($sformatf("BIST run of mask 0x%05h not done after %0d status scans", mask, scans));
    else if (status[39:20] !== 20'h0)
      fail($sformatf("BIST run of mask 0x%05h: fail bits 0x%05h on fault-free memories", mask, status[39:20]));
    else
      $display("[%0t] cycle %0d: BIST_STATUS 0x%010h after %0d scans, %0d cycles after the hold", $time, cycle,
               status, scans, status_cycle - hold_cycle);
    if (hold_cycle < 0)
      fail("no hold seen on the stream");

    // The run ended before the scan that showed it, so each IF takes its
    // clearing bin 0 within one spectrum of that scan.
    limit = NUM_BINS + LATENCY + HOLD_WINDOW;
    wait_running("after the run", limit + spectra_after * NUM_BINS, spectra_after);
    for (int lane = 0; lane < 4; lane++)
      if (reopen_cycle[lane] < 0)
        fail($sformatf("IF%0d: no clearing spectrum after the run, %0d stray bins", lane, strays[lane]));
      else if (reopen_cycle[lane] > status_cycle + limit)
        fail($sformatf("IF%0d: clearing spectrum %0d cycles after the status scan that showed the run done", lane,
                       reopen_cycle[lane] - status_cycle));
    for (int lane = 0; lane < 4; lane++)
      $display("mask 0x%05h offset %0d IF%0d: clearing bin 0 %0d cycles after the hold, %0d stray bins", mask, offset,
               lane, reopen_cycle[lane] - hold_cycle, strays[lane]);
  endtask

  // runs of one mask, each start a further SWEEP_STEP edges into the spectra
  task automatic run_mask(input logic [19:0] mask, input int delay, input int starts);
    logic [39:0] status;
    reset_all();
    tap_idle();
    wait_running("after reset", (LOCK_SPECTRA + 2) * NUM_BINS + 64, LOCK_SPECTRA);
    last_mask = 20'h0;
    for (int i = 0; i < starts; i++)
      bist_cycle(mask, delay + SWEEP_STEP * i, i == starts - 1 ? LOCK_SPECTRA : 1);

    // read the kept status once more
    ir_scan(IR_BIST_STATUS);
    dr_scan(40, 40'h0, status);
    if (status !== {20'h0, mask})
      fail($sformatf("BIST_STATUS 0x%010h after the IFs run again, expected 0x%010h", status, {20'h0, mask}));
    else
      $display("[%0t] cycle %0d: BIST_STATUS still 0x%010h", $time, cycle, status);
  endtask

  // ID against the revision of release 1.6, and its write refused
  task automatic run_id();
    logic [31:0] rdata;
    logic err;
    reset_all();
    reg_read(ADDR_ID, ID_EXPECTED, "ID");
    ctl_transfer(1'b1, ADDR_ID, 32'h0, rdata, err);
    if (err !== 1'b1 || rdata !== 32'h0)
      fail($sformatf("write of ID: ctl_err %b ctl_rdata 0x%08h, expected 1 and 0", err, rdata));
    else
      $display("[%0t] write of ID refused with ctl_err", $time);
    reg_read(ADDR_ID, ID_EXPECTED, "ID after the write");
  endtask

  // Hold the resets high for the first 200 ns, so that the synchronizers
  // release once and the first assertion is an edge in two-state simulators.
  // The memory model judges nothing until the core reset has acted.
  initial begin
    string test;
    logic [19:0] mask;
    bit have_mask;
    int delay;
    int starts;
    int seed;
    grouper_tb_pkg::sram_checks_off = 1'b1;
    grouper_tb_pkg::sram_rule_paused = 1'b1;
    grouper_tb_pkg::sram_in_reset = 1'b0;
    grouper_tb_pkg::sram_fault_on = 1'b0;

    void'($value$plusargs("period_ns=%f", clk_period));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    test = "";
    void'($value$plusargs("test=%s", test));
    delay = 0;
    void'($value$plusargs("delay=%d", delay));
    starts = 1;
    void'($value$plusargs("starts=%d", starts));
    have_mask = $value$plusargs("mask=%h", mask);
    run_name = have_mask ? $sformatf("mask=%05h delay=%0d starts=%0d", mask, delay, starts) : test;
    $display("BIST partial-mask bench: run %s, clk %0.4f ns, pclk %0.1f ns, tck %0.1f ns", run_name, clk_period,
             2.0 * PCLK_HALF, 2.0 * TCK_HALF);
    #200.0;
    if (have_mask)
      run_mask(mask, delay, starts);
    else if (test == "id")
      run_id();
    else
      fail($sformatf("no run named by +mask or +test (test \"%s\")", test));
    finish_run();
  end

endmodule
