// Reset skew testbench
`timescale 1ns / 1ps

module reset_skew_tb;
  import grouper_pkg::*;

  localparam real CLK_HALF = 3.636;
  localparam real CLK_PERIOD = 2.0 * CLK_HALF;
  localparam real PCLK_HALF = 10.0;
  localparam real TCK_HALF = 25.0;
  localparam real SKEW = 0.050;
  localparam real WATCHDOG_NS = 600000.0;
  localparam int WINDOW = 640;
  localparam int LOCKED_RUN = 300;
  localparam int PORT_TIMEOUT = 200;
  localparam int INT_SPECTRA = 200;
  localparam logic [19:0] MACRO0 = 20'h00001;
  localparam logic [15:0] SHIFT_VALUE = 16'h3579;
  localparam logic [15:0] COUNT_VALUE = 16'h1234;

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

  string test_case = "request";
  int errors;
  longint cycle;
  real clk_rise;
  bit finished;

  // clocks, mutually asynchronous
  initial begin
    #0.37;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    #3.113;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  initial begin
    #11.771;
    forever #(TCK_HALF) tck = ~tck;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_rise = $realtime;
  end

  // reporting
  function automatic void fail(string message);
    errors++;
    $display("ERROR [%0t] cycle %0d: %s", $time, cycle, message);
    $error("%s", message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("case %s: %0d errors", test_case, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: case %s still running after %0.0f ns", test_case, WATCHDOG_NS));
    finish_run();
  end

  // bin stream, four IFs a quarter spectrum apart
  longint stream_step;

  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      int bin;
      bin = int'((stream_step + 64 * lane) % NUM_BINS);
      bin_valid[lane] = 1'b1;
      bin_first[lane] = bin == 0;
      bin_main_re[12 * lane +: 12] = 12'($urandom_range(0, 4095));
      bin_main_im[12 * lane +: 12] = 12'($urandom_range(0, 4095));
      bin_ref_re[12 * lane +: 12] = 12'($urandom_range(0, 4095));
      bin_ref_im[12 * lane +: 12] = 12'($urandom_range(0, 4095));
    end
    stream_step++;
  end

  // wait until every IF has given cleaned bins without a gap for a while
  task automatic wait_locked(input string when);
    int run [4];
    int waited;
    bit locked;
    foreach (run[lane])
      run[lane] = 0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      locked = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        run[lane] = clean_valid[lane] === 1'b1 ? run[lane] + 1 : 0;
        if (run[lane] < LOCKED_RUN)
          locked = 1'b0;
      end
    end while (!locked && waited < 4 * NUM_BINS + LOCKED_RUN);
    if (locked)
      $display("[%0t] every IF locked %s", $time, when);
    else
      fail($sformatf("the IFs did not lock %s", when));
  endtask

  // count the cycles of each IF with clean_valid low
  task automatic watch_stream(input string after);
    int low [4];
    foreach (low[lane])
      low[lane] = 0;
    repeat (WINDOW) begin
      @(negedge clk);
      for (int lane = 0; lane < 4; lane++)
        if (clean_valid[lane] !== 1'b1)
          low[lane]++;
    end
    for (int lane = 0; lane < 4; lane++)
      if (low[lane] != 0)
        fail($sformatf("IF%0d: clean_valid low in %0d of %0d cycles after %s", lane, low[lane], WINDOW, after));
    $display("[%0t] stream watched for %0d cycles after %s", $time, WINDOW, after);
  endtask

  // control-port monitors
  int acks;
  real ack_time = -1.0;
  int core_accesses;

  always @(posedge ctl_ack) begin
    acks++;
    ack_time = $realtime;
    if (rst_n !== 1'b1)
      fail("ctl_ack rose while rst_n is asserted");
    if (prst_n !== 1'b1)
      fail("ctl_ack rose while prst_n is asserted");
    if (ctl_req !== 1'b1)
      fail("ctl_ack rose with no request");
  end

  // Count the accesses that the core carries out, from its access strobe,
  // so that a request lost or repeated behind the port is seen.
  always @(posedge clk)
    if (dut.u_ctl_core.access === 1'b1)
      core_accesses++;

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

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] wdata, input bit expect_err = 1'b0);
    logic [31:0] rdata;
    logic err;
    ctl_transfer(1'b1, addr, wdata, rdata, err);
    if (err !== expect_err || rdata !== 32'h0)
      fail($sformatf("write 0x%03h: ctl_err %b ctl_rdata 0x%08h, expected %b and 0", addr, err, rdata, expect_err));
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

  task automatic dr_scan(input int length, input logic [39:0] data_in, output logic [39:0] data_out);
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
    tap_clock(1'b0, 1'b0, tdo);
  endtask

  task automatic read_bist_status(output logic [39:0] status);
    ir_scan(IR_BIST_STATUS);
    dr_scan(40, 40'h0, status);
  endtask

  // start a BIST run and poll its status until it has finished
  task automatic bist_run(input logic [19:0] mask);
    logic [39:0] shifted;
    logic [39:0] status;
    int scans;
    ir_scan(IR_BIST_CTRL);
    dr_scan(20, {20'h0, mask}, shifted);
    $display("[%0t] BIST started with mask 0x%05h", $time, mask);
    ir_scan(IR_BIST_STATUS);
    scans = 0;
    do begin
      dr_scan(40, 40'h0, status);
      scans++;
      if (status != 40'h0 && status[19:0] !== mask)
        fail($sformatf("BIST_STATUS 0x%010h during the run of mask 0x%05h", status, mask));
    end while (status[19:0] !== mask && scans < 40);
    if (status[19:0] !== mask)
      fail($sformatf("BIST run of mask 0x%05h did not finish", mask));
    else if (status[39:20] !== 20'h0)
      fail($sformatf("BIST run of mask 0x%05h failed: 0x%05h", mask, status[39:20]));
    else
      $display("[%0t] BIST finished after %0d status scans: 0x%010h", $time, scans, status);
  endtask

  // Tell the memory model about the core reset. Its asynchronous assertion
  // drops BIST_EN without the quiet cycle, so that rule waits 4 cycles.
  task automatic core_reset(input bit asserted);
    rst_n = !asserted;
    grouper_tb_pkg::sram_in_reset = asserted;
    if (asserted)
      grouper_tb_pkg::sram_rule_paused = 1'b1;
  endtask

  always @(posedge clk)
    if (rst_n && grouper_tb_pkg::sram_rule_paused) begin
      repeat (4)
        @(posedge clk);
      if (rst_n)
        grouper_tb_pkg::sram_rule_paused = 1'b0;
    end

  // all three resets together, from which every order starts
  task automatic reset_all();
    core_reset(1'b1);
    prst_n = 1'b0;
    trst_n = 1'b0;
    ctl_req = 1'b0;
    jtag_tms = 1'b1;
    #200.0;
    core_reset(1'b0);
    prst_n = 1'b1;
    trst_n = 1'b1;
    grouper_tb_pkg::sram_checks_off = 1'b0;
    $display("[%0t] all resets released", $time);
  endtask

  // Wait until 50 ps before a rising edge of the named clock. Each clock's
  // falling edge is exactly a half period before the next rising edge.
  task automatic before_clk_rise();
    @(negedge clk);
    #(CLK_HALF - SKEW);
  endtask

  task automatic before_pclk_rise();
    @(negedge pclk);
    #(PCLK_HALF - SKEW);
  endtask

  // check that the rising edge fell between the two clears
  task automatic check_edge_inside(input real asserted, input real edge_time, input string clock);
    if (!(edge_time > asserted && edge_time < $realtime))
      fail($sformatf("no %s edge between the clears at %0.3f and %0.3f ns", clock, asserted, $realtime));
    else
      $display("[%0t] %s edge at %0.3f ns between the clears at %0.3f and %0.3f ns", $time, clock, edge_time,
               asserted, $realtime);
  endtask

  // check that the edge saw one flop of the pair cleared and the other not
  function automatic void check_pair_apart(input logic sync_q, input logic copy, input string pair);
    if (!(sync_q === 1'b0 && copy === 1'b1) && !(sync_q === 1'b1 && copy === 1'b0))
      fail($sformatf("%s pair at %b%b after the edge, one flop at 1 expected", pair, sync_q, copy));
  endfunction

  real pclk_rise;

  always @(posedge pclk)
    pclk_rise = $realtime;

  // prst_n alone with the core's request pair cleared apart
  task automatic prst_skew(input bit sync_late);
    real asserted;
    before_clk_rise();
    if (dut.u_ctl_core.u_req_sync.q !== 1'b1 || dut.u_ctl_core.req_seen !== 1'b1)
      fail($sformatf("request pair at %b%b before prst_n, 11 needed", dut.u_ctl_core.u_req_sync.q,
                     dut.u_ctl_core.req_seen));
    if (sync_late)
      force dut.u_ctl_core.u_req_sync.q = 1'b1;
    else
      force dut.u_ctl_core.req_seen = 1'b1;
    prst_n = 1'b0;
    asserted = $realtime;
    #(1.5 * SKEW);
    check_pair_apart(dut.u_ctl_core.u_req_sync.q, dut.u_ctl_core.req_seen, "request");
    #(0.5 * SKEW);
    if (sync_late) begin
      force dut.u_ctl_core.u_req_sync.q = 1'b0;
      release dut.u_ctl_core.u_req_sync.q;
    end else begin
      force dut.u_ctl_core.req_seen = 1'b0;
      release dut.u_ctl_core.req_seen;
    end
    check_edge_inside(asserted, clk_rise, "clk");
    #60.0;
    prst_n = 1'b1;
    $display("[%0t] prst_n released", $time);
  endtask

  // rst_n alone with the front end's completion pair cleared apart
  task automatic rst_skew(input bit sync_late);
    real asserted;
    before_pclk_rise();
    if (dut.u_ctl_frontend.u_done_sync.q !== 1'b1 || dut.u_ctl_frontend.done_seen !== 1'b1)
      fail($sformatf("completion pair at %b%b before rst_n, 11 needed", dut.u_ctl_frontend.u_done_sync.q,
                     dut.u_ctl_frontend.done_seen));
    if (sync_late)
      force dut.u_ctl_frontend.u_done_sync.q = 1'b1;
    else
      force dut.u_ctl_frontend.done_seen = 1'b1;
    core_reset(1'b1);
    asserted = $realtime;
    #(1.5 * SKEW);
    check_pair_apart(dut.u_ctl_frontend.u_done_sync.q, dut.u_ctl_frontend.done_seen, "completion");
    #(0.5 * SKEW);
    if (sync_late) begin
      force dut.u_ctl_frontend.u_done_sync.q = 1'b0;
      release dut.u_ctl_frontend.u_done_sync.q;
    end else begin
      force dut.u_ctl_frontend.done_seen = 1'b0;
      release dut.u_ctl_frontend.done_seen;
    end
    check_edge_inside(asserted, pclk_rise, "pclk");
  endtask

  // trst_n alone with the BIST controller's start pair cleared apart; with
  // mask_late the TAP's mask also clears after the edge
  task automatic trst_skew(input bit sync_late, input bit mask_late);
    real asserted;
    before_clk_rise();
    if (dut.u_bist.u_start_sync.q !== 1'b1 || dut.u_bist.start_seen !== 1'b1)
      fail($sformatf("start pair at %b%b before trst_n, 11 needed", dut.u_bist.u_start_sync.q,
                     dut.u_bist.start_seen));
    if (mask_late)
      force dut.u_tap.mask = MACRO0;
    if (sync_late)
      force dut.u_bist.u_start_sync.q = 1'b1;
    else
      force dut.u_bist.start_seen = 1'b1;
    trst_n = 1'b0;
    asserted = $realtime;
    #(1.5 * SKEW);
    check_pair_apart(dut.u_bist.u_start_sync.q, dut.u_bist.start_seen, "start");
    #(0.5 * SKEW);
    if (sync_late) begin
      force dut.u_bist.u_start_sync.q = 1'b0;
      release dut.u_bist.u_start_sync.q;
    end else begin
      force dut.u_bist.start_seen = 1'b0;
      release dut.u_bist.start_seen;
    end
    if (mask_late) begin
      force dut.u_tap.mask = 20'h0;
      release dut.u_tap.mask;
    end
    check_edge_inside(asserted, clk_rise, "clk");
    #150.0;
    trst_n = 1'b1;
    $display("[%0t] trst_n released", $time);
  endtask

  function automatic string late_name(input bit sync_late, input string copy);
    return sync_late ? "synchronizer output late" : {copy, " late"};
  endfunction

  // prst_n alone after a CLEAR write, with the port idle
  task automatic case_request(input bit sync_late);
    string order;
    int accesses_before;
    order = late_name(sync_late, "req_seen");
    $display("[%0t] request pair, %s", $time, order);
    reset_all();
    wait_locked("after reset");
    reg_write(REG_SHIFT, {16'h0, SHIFT_VALUE});
    reg_write(REG_INT_COUNT, {16'h0, COUNT_VALUE});
    reg_write(REG_CLEAR, 32'hF);
    wait_locked("after the CLEAR write");
    accesses_before = core_accesses;
    fork
      watch_stream({"prst_n, ", order});
      prst_skew(sync_late);
    join
    if (core_accesses != accesses_before)
      fail($sformatf("the core carried out %0d accesses after prst_n with the port idle",
                     core_accesses - accesses_before));
    reg_read(REG_CTRL, 32'h0000000F, "CTRL");
    reg_read(REG_SHIFT, {16'h0, SHIFT_VALUE}, "SHIFT");
    reg_read(REG_INT_COUNT, {16'h0, COUNT_VALUE}, "INT_COUNT");
    reg_read(REG_FRAME_ERR, 32'h0, "FRAME_ERR");
    reg_read(REG_INT_STATUS, 32'h0, "INT_STATUS");
  endtask

  // rst_n alone while a SHIFT write is pending
  task automatic case_completion(input bit sync_late);
    string order;
    real send_edge;
    real next_rise;
    real delta;
    real released;
    int accesses_before;
    int acks_before;
    int accesses_at_release;
    int accesses_at_ack;
    logic [31:0] rdata;
    logic err;
    int waited;
    order = late_name(sync_late, "done_seen");
    $display("[%0t] completion pair, %s", $time, order);
    reset_all();
    reg_write(REG_INT_COUNT, {16'h0, COUNT_VALUE});
    reg_write(REG_ID, 32'h0, 1'b1);
    reg_read(REG_INT_COUNT, {16'h0, COUNT_VALUE}, "INT_COUNT");

    // Pick a request whose toggle reaches the core late in a clk cycle.
    // The front end takes the request at the next pclk edge and sends it at
    // the one after, and the core takes it at the third clk edge after that.
    // With more than 5.4 ns to the first clk edge the core has not taken it
    // 50 ps before the following pclk edge, where rst_n is asserted.
    do begin
      @(negedge pclk);
      send_edge = $realtime + 3.0 * PCLK_HALF;
      next_rise = clk_rise;
      while (next_rise < send_edge + 0.001)
        next_rise += CLK_PERIOD;
      delta = next_rise - send_edge;
    end while (!(delta > 5.7 && delta < 7.0));
    accesses_before = core_accesses;
    acks_before = acks;
    ctl_write = 1'b1;
    ctl_addr = REG_SHIFT;
    ctl_wdata = {16'h0, SHIFT_VALUE};
    ctl_req = 1'b1;
    $display("[%0t] SHIFT write requested, first clk edge %0.3f ns after its send edge", $time, delta);

    fork
      begin
        #(3.5 * PCLK_HALF);
        rst_skew(sync_late);
        if (core_accesses != accesses_before)
          fail("the core carried out the request before rst_n, so the pending state was not reached");
        #150.0;
        core_reset(1'b0);
        released = $realtime;
        accesses_at_release = core_accesses;
        $display("[%0t] rst_n released", $time);
      end
      begin
        waited = 0;
        do begin
          @(negedge pclk);
          waited++;
        end while (ctl_ack !== 1'b1 && waited < PORT_TIMEOUT);
        rdata = ctl_rdata;
        err = ctl_err;
        accesses_at_ack = core_accesses;
        if (ctl_ack !== 1'b1)
          fail("no acknowledge for the pending SHIFT write");
        ctl_req = 1'b0;
        waited = 0;
        do begin
          @(negedge pclk);
          waited++;
        end while (ctl_ack !== 1'b0 && waited < PORT_TIMEOUT);
      end
    join

    if (ack_time < released + 3.0 * CLK_PERIOD)
      fail($sformatf("ctl_ack rose at %0.3f ns, before the core left reset (rst_n released at %0.3f ns)", ack_time,
                     released));
    if (accesses_at_ack - accesses_at_release != 1)
      fail($sformatf("%0d accesses carried out after rst_n before the acknowledge, 1 expected",
                     accesses_at_ack - accesses_at_release));
    if (acks - acks_before != 1)
      fail($sformatf("%0d acknowledges for the pending SHIFT write", acks - acks_before));
    if (rdata !== 32'h0 || err !== 1'b0)
      fail($sformatf("SHIFT write acknowledged with ctl_rdata 0x%08h ctl_err %b, expected 0 and 0", rdata, err));
    else
      $display("[%0t] SHIFT write acknowledged after the core left reset", $time);
    reg_read(REG_SHIFT, {16'h0, SHIFT_VALUE}, "SHIFT");
    reg_read(REG_INT_COUNT, 32'h1, "INT_COUNT");
    reg_read(REG_CTRL, 32'h0000000F, "CTRL");
    if (core_accesses - accesses_at_ack != 3)
      fail($sformatf("%0d accesses for 3 reads after the SHIFT write", core_accesses - accesses_at_ack));
  endtask

  // trst_n alone after a BIST run of macro 0, with integrations running
  task automatic case_start(input bit sync_late, input bit mask_late);
    string order;
    logic [39:0] status;
    order = late_name(sync_late, "start_seen");
    if (mask_late)
      order = {order, ", mask late"};
    $display("[%0t] start pair, %s", $time, order);
    reset_all();
    tap_idle();
    wait_locked("after reset");
    bist_run(MACRO0);
    reg_write(REG_INT_COUNT, INT_SPECTRA);
    reg_write(REG_INT_START, 32'hF);
    wait_locked("after the BIST run");
    reg_read(REG_INT_STATUS, 32'h0000000F, "INT_STATUS");
    fork
      watch_stream({"trst_n, ", order});
      begin
        trst_skew(sync_late, mask_late);
        tap_idle();
        read_bist_status(status);
        if (status !== {20'h0, MACRO0})
          fail($sformatf("BIST_STATUS 0x%010h after trst_n, expected 0x%010h", status, {20'h0, MACRO0}));
        else
          $display("[%0t] BIST_STATUS still 0x%010h", $time, status);
        reg_read(REG_INT_STATUS, 32'h0000000F, "INT_STATUS");
      end
    join
    reg_read(REG_INT_STATUS, 32'h0000000F, "INT_STATUS");
  endtask

  // Hold the resets high for the first 200 ns, so that the synchronizers
  // release once and the first assertion is an edge in two-state simulators.
  initial begin
    void'($value$plusargs("case=%s", test_case));
    $display("reset skew bench: case %s, clk %0.3f ns, pclk %0.1f ns, tck %0.1f ns, clears %0.0f ps apart",
             test_case, CLK_PERIOD, 2.0 * PCLK_HALF, 2.0 * TCK_HALF, 2000.0 * SKEW);
    #200.0;
    case (test_case)
      "request": begin
        case_request(1'b0);
        case_request(1'b1);
      end
      "completion": begin
        case_completion(1'b0);
        case_completion(1'b1);
      end
      "start": begin
        case_start(1'b0, 1'b0);
        case_start(1'b1, 1'b0);
        case_start(1'b0, 1'b1);
      end
      default:
        fail($sformatf("unknown case %s", test_case));
    endcase
    finish_run();
  end

endmodule
