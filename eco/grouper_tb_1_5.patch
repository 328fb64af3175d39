Release 1.5: the bench expects ID to read 0x47524604 and checks the four
CLIP registers at 0x009 to 0x00C against its own count of the clipped
words that each integration writes, in every read and in the new clip run.
Applies to release 1.4's patched bench.

--- a/tb/grouper_tb.sv
+++ b/tb/grouper_tb.sv
@@ -13,6 +13,14 @@
   localparam int FILE_SPECTRA = FILE_LINES / NUM_BINS;
   localparam int MAX_REPORTS = 20;
   localparam logic [19:0] ALL_MACROS = 20'hFFFFF;
+  localparam logic [11:0] REG_CLIP = 12'h009;
+  localparam logic [11:0] LAST_REG = 12'h00C;
+  localparam int CLIP_HOLD = 65535;
+
+  // A clip count may lag its bin at the clean port by the word's write and
+  // 3 cycles more. The interface does not give the write's latency, so up
+  // to 13 cycles are allowed for it.
+  localparam int CLIP_LAG = 16;
 
   // ports
   logic        clk = 1'b0;
@@ -146,8 +154,96 @@
   end
 
   // reference models
+  // the integrator with its count of clipped words and their history
+  class clip_integrator extends integrator_model;
+    int clips;
+    bit ended_seen;
+    longint change_edge [$];
+    int change_count [$];
+    int near_full_scale [int];
+
+    function new(int name);
+      super.new(name);
+      clear_count();
+    endfunction
+
+    static function bit at_full_scale(int part);
+      return part >= 16 * 2047 || part <= -16 * 2047;
+    endfunction
+
+    function void clear_count();
+      clips = 0;
+      ended_seen = 1'b0;
+      change_edge.delete();
+      change_count.delete();
+      change_edge.push_back(0);
+      change_count.push_back(0);
+    endfunction
+
+    function void reset();
+      super.reset();
+      clear_count();
+    endfunction
+
+    function void start(int count_in, int shift_in);
+      super.start(count_in, shift_in);
+      clear_count();
+    endfunction
+
+    // drop the counts of the words that the stop leaves unwritten
+    function void stop(longint hold_edge);
+      super.stop(hold_edge);
+      while (change_edge.size() > 1 && change_edge[$] >= hold_edge - 5) begin
+        void'(change_edge.pop_back());
+        void'(change_count.pop_back());
+      end
+      clips = change_count[$];
+    endfunction
+
+    function void step(bit valid, bit first, int re, int im, longint seen_edge);
+      bit clipped;
+      super.step(valid, first, re, im, seen_edge);
+      if (recent.size() == 0 || recent[$].at_edge != seen_edge || !recent[$].wrote)
+        return;
+      if (re >= 16 * 2046 || re <= -16 * 2046)
+        near_full_scale[re] = near_full_scale.exists(re) ? near_full_scale[re] + 1 : 1;
+      if (im >= 16 * 2046 || im <= -16 * 2046)
+        near_full_scale[im] = near_full_scale.exists(im) ? near_full_scale[im] + 1 : 1;
+      clipped = at_full_scale(re) || at_full_scale(im);
+
+      // the first word of an integration, also after a restart, sets the count
+      if (bin == 0 && spectrum == 1)
+        clips = clipped;
+      else if (clipped && clips < CLIP_HOLD)
+        clips++;
+      if (clips == change_count[$])
+        return;
+      change_edge.push_back(seen_edge);
+      change_count.push_back(clips);
+      if (change_edge.size() > 256) begin
+        void'(change_edge.pop_front());
+        void'(change_count.pop_front());
+      end
+    endfunction
+
+    // a count that the model held at some clean-port edge from first to last
+    function bit held_between(logic [31:0] value, longint first, longint last);
+      int from;
+      if ($isunknown(value) || value[31:16] != 16'h0)
+        return 1'b0;
+      from = 0;
+      for (int i = 0; i < change_edge.size(); i++)
+        if (change_edge[i] <= first)
+          from = i;
+      for (int i = from; i < change_edge.size() && (i == from || change_edge[i] <= last); i++)
+        if (change_count[i] == int'(value[15:0]))
+          return 1'b1;
+      return 1'b0;
+    endfunction
+  endclass
+
   partition_model parts [4];
-  integrator_model integs [4];
+  clip_integrator integs [4];
 
   initial begin
     for (int lane = 0; lane < 4; lane++) begin
@@ -223,6 +319,12 @@
   bit       skip_first [4];
   bit       stop_after_spectrum [4];
   bit       full_scale [4];
+  bit       pattern_on [4];
+  int       pattern_main_re [4][NUM_BINS];
+  int       pattern_main_im [4][NUM_BINS];
+  int       pattern_ref_re [4][NUM_BINS];
+  int       pattern_ref_im [4][NUM_BINS];
+  realtime  last_bin_time [4];
 
   initial begin
     for (int lane = 0; lane < 4; lane++)
@@ -315,6 +417,14 @@
           item.m_re[lane] = next_bin[lane] % 2 ? 2047 : -2048;
           item.m_im[lane] = next_bin[lane] % 2 ? -2048 : 2047;
         end
+        if (pattern_on[lane]) begin
+          item.m_re[lane] = pattern_main_re[lane][next_bin[lane]];
+          item.m_im[lane] = pattern_main_im[lane][next_bin[lane]];
+          item.r_re[lane] = pattern_ref_re[lane][next_bin[lane]];
+          item.r_im[lane] = pattern_ref_im[lane][next_bin[lane]];
+        end
+        if (next_bin[lane] == NUM_BINS - 1)
+          last_bin_time[lane] = $realtime;
         next_bin[lane]++;
         if (next_bin[lane] == NUM_BINS) begin
           next_bin[lane] = 0;
@@ -643,6 +753,7 @@
     bit exp_err;
     bit check_data;
     bit any_uncertain;
+    bit check_clip;
 
     // windows of an effect that lands somewhere between request and acknowledge
     if (write && (addr == REG_CTRL || addr == REG_SHIFT))
@@ -677,6 +788,7 @@
     exp_err = 1'b0;
     exp_data = 32'h0;
     check_data = !write;
+    check_clip = 1'b0;
     if (addr >= RESID_BASE && addr < RESID_BASE + 12'h400) begin
       lane = (addr - RESID_BASE) / NUM_BINS;
       bin = (addr - RESID_BASE) % NUM_BINS;
@@ -692,7 +804,7 @@
       case (addr)
         REG_ID: begin
           // a literal, so that a wrong revision byte in the RTL is caught
-          exp_data = 32'h4752_4603;
+          exp_data = 32'h4752_4604;
           exp_err = write;
         end
         REG_CTRL: begin
@@ -735,6 +847,11 @@
             exp_data[8 + i] = integs[i].aborted;
           end
         end
+        REG_CLIP, REG_CLIP + 12'd1, REG_CLIP + 12'd2, REG_CLIP + 12'd3: begin
+          exp_err = write;
+          check_data = 1'b0;
+          check_clip = !write;
+        end
         default:
           exp_err = 1'b1;
       endcase
@@ -755,6 +872,22 @@
       fail($sformatf("%s 0x%03h refused with ctl_rdata 0x%08h", write ? "write" : "read", addr, rdata));
     if (check_data && !exp_err && rdata !== exp_data)
       fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h", addr, rdata, exp_data));
+
+    // an ended integration's count is final, a running one's may lag
+    if (!write && addr == REG_INT_STATUS && err === 1'b0)
+      for (int i = 0; i < 4; i++)
+        if (rdata[4 + i] === 1'b1 || rdata[8 + i] === 1'b1)
+          integs[i].ended_seen = 1'b1;
+    if (check_clip && err === 1'b0) begin
+      lane = addr - REG_CLIP;
+      if (integs[lane].ended_seen) begin
+        if (rdata !== 32'(integs[lane].clips))
+          fail($sformatf("read CLIP of IF%0d after its end: 0x%08h, the model counts 0x%08h", lane, rdata,
+                         integs[lane].clips));
+      end else if (!integs[lane].held_between(rdata, ctl_req_cycle - CLIP_LAG, ctl_ack_cycle)) begin
+        fail($sformatf("read CLIP of IF%0d: 0x%08h, the model counts 0x%08h", lane, rdata, integs[lane].clips));
+      end
+    end
   endtask
 
   task automatic reg_write(input logic [11:0] addr, input logic [31:0] wdata);
@@ -773,6 +906,11 @@
     reg_read(addr, rdata);
   endtask
 
+  task automatic check_clips();
+    for (int lane = 0; lane < 4; lane++)
+      reg_check(REG_CLIP + 12'(lane));
+  endtask
+
   // INT_STATUS and FRAME_ERR are compared only where the models have been steady
   task automatic wait_integrations(input logic [3:0] lanes, input int limit_cycles);
     logic [31:0] rdata;
@@ -794,6 +932,7 @@
     end
     repeat (20) @(posedge clk);
     reg_check(REG_INT_STATUS);
+    check_clips();
   endtask
 
   // TAP host and a tracker of the controller
@@ -1240,6 +1379,7 @@
     for (int lane = 0; lane < 4; lane++)
       full_scale[lane] = 1'b0;
     reg_check(REG_INT_STATUS);
+    check_clips();
     for (int lane = 0; lane < 4; lane++)
       for (int offset = -4; offset <= 6; offset++)
         reg_check(RESID_BASE + 12'(lane * NUM_BINS + (integs[lane].stopped_bin + offset) % NUM_BINS));
@@ -1313,10 +1453,10 @@
     logic err;
     logic [19:0] failed;
     logic [11:0] unmapped [8];
-    unmapped = '{12'h009, 12'h00F, 12'h100, 12'h3FF, 12'h800, 12'hABC, 12'hF00, 12'hFFF};
+    unmapped = '{12'h00D, 12'h00F, 12'h100, 12'h3FF, 12'h800, 12'hABC, 12'hF00, 12'hFFF};
 
     $display("regs: reset values");
-    for (int addr = 0; addr <= 8; addr++)
+    for (int addr = 0; addr <= LAST_REG; addr++)
       reg_check(12'(addr));
 
     $display("regs: read and write");
@@ -1349,6 +1489,8 @@
     reg_write(REG_ID, 32'h0);
     reg_write(REG_FRAME_ERR, 32'hF);
     reg_write(REG_INT_STATUS, 32'hFFF);
+    for (int lane = 0; lane < 4; lane++)
+      reg_write(REG_CLIP + 12'(lane), 32'hFFFF_FFFF);
     reg_check(REG_ID);
     reg_check(REG_FRAME_ERR);
     reg_check(REG_INT_STATUS);
@@ -1358,7 +1500,7 @@
       expect_access(1'b1, unmapped[i], 32'hFFFF_FFFF, rdata, err);
       expect_access(1'b0, unmapped[i], 32'h0, rdata, err);
     end
-    for (int addr = 0; addr <= 8; addr++)
+    for (int addr = 0; addr <= LAST_REG; addr++)
       reg_check(12'(addr));
 
     $display("regs: residual memories");
@@ -1387,7 +1529,7 @@
     core_reset_assert();
     #100.0;
     core_reset_release();
-    for (int addr = 0; addr <= 8; addr++)
+    for (int addr = 0; addr <= LAST_REG; addr++)
       reg_check(12'(addr));
     reg_check(RESID_BASE + 12'h21E);
 
@@ -1759,7 +1901,7 @@
       core_reset_release();
       $display("[%0t] reset_core: released at bin %0d", $time, next_bin[0]);
       reg_check(REG_INT_COUNT);
-      for (int addr = 0; addr <= 8; addr++)
+      for (int addr = 0; addr <= LAST_REG; addr++)
         reg_check(12'(addr));
       repeat (2) wait_spectrum_end(0);
     end
@@ -2034,7 +2176,7 @@
     fork
       begin
         expect_access(1'b0, REG_ID, 32'h0, rdata, err);
-        for (int addr = 0; addr <= 8; addr++)
+        for (int addr = 0; addr <= LAST_REG; addr++)
           reg_check(12'(addr));
       end
       begin
@@ -2066,6 +2208,462 @@
     repeat (3) wait_spectrum_end(0);
   endtask
 
+  // clip: the clip counters against the model's count of clipped words
+  // Main and reference parts of the test values. With the weight word at 0
+  // a part cleans to 16 times its main part. With the weight word at 2 a
+  // reference part of 128 moves it down by a sixteenth and -128 up by a
+  // sixteenth, and a full-scale reference part pushes it into saturation.
+  int value_main [14] = '{2047, 2047, 2047, 2047, -2047, -2047, -2047, -2048, -2048, 2046, -2046, 2046, -2047, 0};
+  int value_ref [14] = '{0, 128, -128, -2048, 0, -128, 128, 2047, 0, 0, 0, -2048, 2047, 0};
+
+  // values clipped at either weight, and values clipped at neither
+  int clipped_values [8] = '{0, 2, 3, 4, 6, 7, 8, 12};
+  int plain_values [3] = '{9, 10, 13};
+
+  function automatic void pattern_bin(int lane, int bin, int re_value, int im_value);
+    pattern_main_re[lane][bin] = value_main[re_value];
+    pattern_ref_re[lane][bin] = value_ref[re_value];
+    pattern_main_im[lane][bin] = value_main[im_value];
+    pattern_ref_im[lane][bin] = value_ref[im_value];
+  endfunction
+
+  // every pair of values, with 16 more plain bins on each IF than on the one before
+  function automatic void pattern_pairs();
+    for (int lane = 0; lane < 4; lane++)
+      for (int bin = 0; bin < NUM_BINS; bin++)
+        if (bin < NUM_BINS - 16 * lane)
+          pattern_bin(lane, bin, (bin + 5 * lane) % 14, (bin / 14 + 3 * lane) % 14);
+        else
+          pattern_bin(lane, bin, 13, 13);
+  endfunction
+
+  // every bin clipped, in the real part, the imaginary part or both
+  function automatic void pattern_clipped();
+    for (int lane = 0; lane < 4; lane++)
+      for (int bin = 0; bin < NUM_BINS; bin++)
+        case (bin % 3)
+          0: pattern_bin(lane, bin, clipped_values[(bin + lane) % 8], plain_values[bin / 3 % 3]);
+          1: pattern_bin(lane, bin, plain_values[bin / 3 % 3], clipped_values[(bin + lane) % 8]);
+          default: pattern_bin(lane, bin, clipped_values[(bin + lane) % 8], clipped_values[(bin / 3 + lane) % 8]);
+        endcase
+  endfunction
+
+  // bin 0 clipped on IF0 and IF1 only, then 199 plain bins and 56 clipped ones
+  function automatic void pattern_restart();
+    for (int lane = 0; lane < 4; lane++)
+      for (int bin = 0; bin < NUM_BINS; bin++)
+        if (bin == 0)
+          pattern_bin(lane, bin, lane < 2 ? clipped_values[lane] : 13, 13);
+        else if (bin < 200)
+          pattern_bin(lane, bin, plain_values[bin % 3], plain_values[bin / 3 % 3]);
+        else
+          pattern_bin(lane, bin, clipped_values[bin % 8], plain_values[bin % 3]);
+  endfunction
+
+  // one update at shift 0 from M = 1 and R = 2047 sets the weight word to 2
+  function automatic void pattern_adapt();
+    for (int lane = 0; lane < 4; lane++)
+      for (int bin = 0; bin < NUM_BINS; bin++) begin
+        pattern_main_re[lane][bin] = 1;
+        pattern_main_im[lane][bin] = 0;
+        pattern_ref_re[lane][bin] = 2047;
+        pattern_ref_im[lane][bin] = 0;
+      end
+  endfunction
+
+  // clipped bins of one spectrum of a lane's pattern, cleaned with a real weight word
+  function automatic int pattern_clips(int lane, int weight);
+    int count;
+    int re;
+    int im;
+    count = 0;
+    for (int bin = 0; bin < NUM_BINS; bin++) begin
+      clean(pattern_main_re[lane][bin], pattern_main_im[lane][bin], pattern_ref_re[lane][bin],
+            pattern_ref_im[lane][bin], weight, 0, re, im);
+      if (clip_integrator::at_full_scale(re) || clip_integrator::at_full_scale(im))
+        count++;
+    end
+    return count;
+  endfunction
+
+  // the model's counts against the pattern's, so that the model itself is checked
+  task automatic check_model_clips(input string label, input int spectra, input int weight);
+    for (int lane = 0; lane < 4; lane++) begin
+      $display("clip: %s, IF%0d counted %0d clipped words", label, lane, integs[lane].clips);
+      if (integs[lane].clips != spectra * pattern_clips(lane, weight))
+        fail($sformatf("%s: the model counts %0d on IF%0d, the pattern gives %0d", label, integs[lane].clips, lane,
+                       spectra * pattern_clips(lane, weight)));
+    end
+  endtask
+
+  // poll INT_STATUS until the integrations have ended, then read their counts at once
+  task automatic wait_final_clips(input logic [3:0] lanes, input int limit_cycles);
+    logic [31:0] rdata;
+    logic err;
+    bit ok;
+    longint deadline;
+    deadline = cycle + limit_cycles;
+    forever begin
+      ctl_access(1'b0, REG_INT_STATUS, 32'h0, rdata, err, ok);
+      if (!ok)
+        return;
+      if ((rdata[3:0] & lanes) == 0 && ((rdata[7:4] | rdata[11:8]) & lanes) == lanes)
+        break;
+      if (cycle > deadline) begin
+        fail($sformatf("integrations 0x%h not ended, INT_STATUS 0x%08h", lanes, rdata));
+        return;
+      end
+      repeat (40) @(posedge clk);
+    end
+    for (int lane = 0; lane < 4; lane++)
+      if (lanes[lane])
+        integs[lane].ended_seen = 1'b1;
+    for (int lane = 0; lane < 4; lane++)
+      if (lanes[lane])
+        reg_check(REG_CLIP + 12'(lane));
+    reg_check(REG_INT_STATUS);
+  endtask
+
+  task automatic tap_reset_idle();
+    trst_n = 1'b0;
+    #100.0;
+    trst_n = 1'b1;
+    tap_mask = '0;
+    tap_to_idle();
+  endtask
+
+  // Wait for a pclk edge at the phase to clk of the last one taken, so
+  // that each cycle that a stream starts later moves it against a request
+  // by one cycle. The clocks drift apart by about 0.3 ns a step, because
+  // their half periods are rounded to the time precision. When the phase
+  // crosses a rising clk edge, carry moves the stream start by the cycle
+  // that the count of clk edges gains or loses.
+  realtime clk_rise_time;
+
+  always @(posedge clk)
+    clk_rise_time = $realtime;
+
+  task automatic wait_pclk_phase(inout real phase, inout int carry);
+    real now;
+    real distance;
+    for (int tries = 0; tries < 32; tries++) begin
+      @(pclk);
+      now = $realtime - clk_rise_time;
+      if (phase < 0.0) begin
+        if (now > clk_period_ns / 8.0 && now < clk_period_ns * 7.0 / 8.0) begin
+          phase = now;
+          return;
+        end
+        continue;
+      end
+      distance = now > phase ? now - phase : phase - now;
+      if (distance > clk_period_ns / 2.0)
+        distance = clk_period_ns - distance;
+      if (distance < clk_period_ns / 16.0) begin
+        if (now - phase > clk_period_ns / 2.0)
+          carry++;
+        else if (phase - now > clk_period_ns / 2.0)
+          carry--;
+        phase = now;
+        return;
+      end
+    end
+    fail("no pclk edge at the phase of the sweep");
+  endtask
+
+  // INT_START around the last writes of one spectrum on each IF, the IFs
+  // STAGGER cycles apart, each step one cycle later against the request
+  localparam int STAGGER = 9;
+
+  function automatic real cycles_after_last_bin(realtime at, int lane);
+    return (at - last_bin_time[lane]) / clk_period_ns - LATENCY - 0.5;
+  endfunction
+
+  task automatic clip_start_sweep(input int spectra);
+    real phase;
+    int carry;
+    int lead;
+    realtime request;
+    realtime acknowledge;
+    phase = -1.0;
+    carry = 0;
+    lead = int'($ceil((NUM_BINS + LATENCY + 6) * clk_period_ns / 20.0));
+    reg_write(REG_INT_COUNT, spectra);
+    reg_write(REG_INT_START, 32'hF);
+    wait_bins(SETTLE + LATENCY);
+    for (int step = 0; step <= STAGGER; step++) begin
+      wait_pclk_phase(phase, carry);
+      fork
+        begin
+          repeat (step + 1 + carry) @(posedge clk);
+          for (int lane = 0; lane < 4; lane++) begin
+            stream_start(4'(1 << lane));
+            stop_after_spectrum[lane] = 1'b1;
+            repeat (STAGGER) @(posedge clk);
+          end
+        end
+        begin
+          repeat (lead - 1) @(negedge pclk);
+          reg_write(REG_INT_START, 32'hF);
+          request = ctl_req_time;
+          acknowledge = ack_rise_time;
+        end
+      join
+      wait (lane_on == 4'h0);
+      drain();
+      $display("[%0t] clip: step %0d, request %.1f (IF3) to %.1f (IF0) and acknowledge %.1f to %.1f cycles after the last bin left",
+               $time, step, cycles_after_last_bin(request, 3), cycles_after_last_bin(request, 0),
+               cycles_after_last_bin(acknowledge, 3), cycles_after_last_bin(acknowledge, 0));
+      check_clips();
+      reg_check(REG_INT_STATUS);
+    end
+  endtask
+
+  // INT_START around an empty-mask BIST start, which ends every integration
+  // without holding the stream; either order of the two is legal
+  task automatic clip_abort_sweep();
+    logic [31:0] rdata;
+    logic err;
+    bit ok;
+    int armed;
+    int ended;
+    armed = 0;
+    ended = 0;
+    reg_write(REG_INT_COUNT, 32'd2);
+    for (int offset = -16; offset <= 16; offset++) begin
+      reg_write(REG_INT_START, 32'hF);
+      wait_bins(SETTLE + LATENCY);
+      stream_start(4'hF);
+      wait_lane_bin(0, 130);
+      fork
+        bist_start(20'h0, 1'b0);
+        begin
+          wait (tap_state == SHIFT_DR);
+          #((NUM_MACROS + 1) * 50.0 + offset * clk_period_ns + 0.9);
+          reg_write(REG_INT_START, 32'hF);
+        end
+      join
+      for (int lane = 0; lane < 4; lane++)
+        stop_after_spectrum[lane] = 1'b1;
+      wait (lane_on == 4'h0);
+      drain();
+
+      // follow the order that the block shows
+      ctl_access(1'b0, REG_INT_STATUS, 32'h0, rdata, err, ok);
+      for (int lane = 0; lane < 4; lane++)
+        if (rdata[lane] === 1'b1 && rdata[8 + lane] === 1'b0) begin
+          armed++;
+          if (!integs[lane].busy())
+            integs[lane].start(shadow_int_count, shadow_int_shift);
+        end else if (rdata[lane] === 1'b0 && rdata[8 + lane] === 1'b1) begin
+          ended++;
+          if (integs[lane].busy())
+            integs[lane].abort();
+        end
+      $display("[%0t] clip: INT_START %0d cycles from Update-DR, INT_STATUS 0x%03h", $time, offset, rdata[11:0]);
+      reg_check(REG_INT_STATUS);
+      check_clips();
+    end
+    $display("clip: %0d IFs armed after the BIST start, %0d aborted with it", armed, ended);
+    if (armed == 0 || ended == 0)
+      fail("the sweep did not put INT_START on both sides of the BIST start");
+  endtask
+
+  task automatic run_clip();
+    logic [19:0] failed;
+    int spectra;
+    int seen;
+    longint deadline;
+    int values [10];
+
+    // hold the weights at 0 from the clearing spectrum on
+    $display("clip: weight words at 0, every pair of parts at, below and beyond 2047.0");
+    reg_write(REG_CTRL, 32'h0000_0000);
+    reg_write(REG_INT_COUNT, 32'd2);
+    wait_bins(SETTLE + 4);
+    pattern_pairs();
+    for (int lane = 0; lane < 4; lane++)
+      pattern_on[lane] = 1'b1;
+    stream_start(4'hF);
+    wait_lane_bin(0, 60);
+    reg_write(REG_INT_START, 32'hF);
+    wait_final_clips(4'hF, 4000);
+    check_model_clips("weight words at 0", 2, 0);
+
+    $display("[%0t] clip: writes to CLIP, prst_n and trst_n keep the counts", $time);
+    for (int lane = 0; lane < 4; lane++) begin
+      reg_write(REG_CLIP + 12'(lane), 32'hFFFF_FFFF);
+      reg_write(REG_CLIP + 12'(lane), 32'h0000_0000);
+    end
+    check_clips();
+    port_reset_idle();
+    check_clips();
+    tap_reset_idle();
+    check_clips();
+
+    // set the weights through one update in each parity, then stop adapting
+    $display("[%0t] clip: weight words at 2, parts a sixteenth either side of 2047.0 and saturated", $time);
+    wait_lane_bin(0, 60);
+    reg_write(REG_SHIFT, 32'h0000_0000);
+    reg_write(REG_CTRL, 32'h0000_000F);
+    wait_spectrum_end(0);
+    pattern_adapt();
+    wait_spectrum_end(0);
+    wait_lane_bin(0, 60);
+    reg_write(REG_CTRL, 32'h0000_0000);
+    wait_spectrum_end(0);
+    pattern_pairs();
+    wait_lane_bin(0, 60);
+    reg_write(REG_INT_COUNT, 32'd1);
+    reg_write(REG_INT_START, 32'hF);
+    wait_final_clips(4'hF, 4000);
+    check_model_clips("weight words at 2", 1, 2);
+
+    // check that every part either side of full scale was integrated
+    values = '{32736, 32751, 32752, 32753, 32767, -32768, -32753, -32752, -32751, -32736};
+    foreach (values[i]) begin
+      seen = 0;
+      for (int lane = 0; lane < 4; lane++)
+        if (integs[lane].near_full_scale.exists(values[i]))
+          seen += integs[lane].near_full_scale[values[i]];
+      $display("clip: %0d integrated parts at 0x%04h", seen, 16'(values[i]));
+      if (seen == 0)
+        fail($sformatf("no integrated part at 0x%04h", 16'(values[i])));
+    end
+
+    $display("[%0t] clip: a first at bin 100 of an integration's second spectrum", $time);
+    wait_spectrum_end(0);
+    pattern_restart();
+    wait_lane_bin(0, 60);
+    reg_write(REG_INT_COUNT, 32'd2);
+    reg_write(REG_INT_START, 32'hF);
+    repeat (2) wait_spectrum_end(0);
+    wait_lane_bin(0, 20);
+    for (int lane = 0; lane < 4; lane++)
+      early_first_at[lane] = 100;
+    wait (early_first_at[0] < 0);
+    wait_lane_bin(0, 60);
+    for (int lane = 0; lane < 4; lane++)
+      if (integs[lane].clips != (lane < 2 ? 1 : 0))
+        fail($sformatf("the model counts %0d on IF%0d after the restart", integs[lane].clips, lane));
+    check_clips();
+    wait_final_clips(4'hF, 4000);
+    check_model_clips("after the restart", 2, 2);
+
+    $display("[%0t] clip: 257 spectra of clipped bins on every IF, holding at %0d", $time, CLIP_HOLD);
+    wait_spectrum_end(0);
+    pattern_clipped();
+    wait_lane_bin(0, 60);
+    reg_write(REG_INT_COUNT, 32'd257);
+    reg_write(REG_INT_START, 32'hF);
+    spectra = 0;
+    deadline = cycle + 260 * NUM_BINS;
+    while (!integs[0].done && cycle < deadline) begin
+      wait_spectrum_end(0);
+      spectra++;
+      if (spectra % 32 == 0)
+        check_clips();
+      if (spectra == 64) begin
+        $display("[%0t] clip: prst_n in mid-count", $time);
+        port_reset_idle();
+        check_clips();
+      end
+      if (spectra == 96) begin
+        $display("[%0t] clip: trst_n in mid-count", $time);
+        tap_reset_idle();
+        check_clips();
+      end
+      if (spectra == 128) begin
+        $display("[%0t] clip: writes to CLIP in mid-count", $time);
+        for (int lane = 0; lane < 4; lane++)
+          reg_write(REG_CLIP + 12'(lane), 32'h0);
+        check_clips();
+      end
+      if (spectra == 256) begin
+        $display("[%0t] clip: reads as the counts reach the hold", $time);
+        wait_lane_bin(0, 180);
+        repeat (4) check_clips();
+      end
+    end
+    wait_final_clips(4'hF, 2000);
+    for (int lane = 0; lane < 4; lane++)
+      if (integs[lane].clips != CLIP_HOLD)
+        fail($sformatf("the model counts %0d on IF%0d after %0d spectra", integs[lane].clips, lane, spectra));
+
+    $display("[%0t] clip: INT_START in each cycle around the last writes of a finishing integration", $time);
+    realign();
+    clip_start_sweep(1);
+    $display("[%0t] clip: INT_START in each cycle around the last writes of the first of two spectra", $time);
+    clip_start_sweep(2);
+    $display("[%0t] clip: INT_START in each cycle around an empty-mask BIST start", $time);
+    clip_abort_sweep();
+
+    // stop an integration of clipped bins, whose count is then its number of words
+    $display("[%0t] clip: a BIST run ends an integration in its second spectrum", $time);
+    reg_write(REG_INT_COUNT, 32'd3);
+    reg_write(REG_INT_START, 32'hF);
+    wait_bins(SETTLE + LATENCY);
+    stream_start(4'hF);
+    wait_lane_bin(0, 100);
+    bist_start(20'h00001, 1'b1);
+    wait (bist_active || cycle > bist_until + 20);
+    if (!bist_active)
+      fail("no BIST hold seen on the stream");
+    lane_on = '0;
+    wait_final_clips(4'hF, 2000);
+    for (int lane = 0; lane < 4; lane++) begin
+      $display("clip: IF%0d stopped after bin %0d, %0d words counted", lane, integs[lane].stopped_bin,
+               integs[lane].clips);
+      if (integs[lane].clips != NUM_BINS * (integs[lane].spectrum - 1) + integs[lane].stopped_bin + 1)
+        fail($sformatf("the model counts %0d on IF%0d, stopped after bin %0d", integs[lane].clips, lane,
+                       integs[lane].stopped_bin));
+    end
+
+    $display("[%0t] clip: INT_START during the BIST run", $time);
+    reg_write(REG_INT_START, 32'hF);
+    check_clips();
+    reg_check(REG_INT_STATUS);
+    bist_wait(20'h00001, failed, 20000);
+    bist_over();
+    if (failed != 0)
+      fail($sformatf("BIST fail bits 0x%05h", failed));
+    stream_start(4'hF);
+    wait_final_clips(4'hF, 4000);
+    check_model_clips("after the BIST run", 3, 0);
+
+    $display("[%0t] clip: rst_n in mid-count with a CLIP read pending", $time);
+    wait_lane_bin(0, 60);
+    reg_write(REG_INT_START, 32'hF);
+    wait_spectrum_end(0);
+    wait_lane_bin(0, 100);
+    fork
+      reg_check(REG_CLIP + 12'd1);
+      begin
+        wait (ctl_req === 1'b1);
+        #(2 * clk_period_ns + 0.7);
+        core_reset_assert();
+        #100.0;
+        core_reset_release();
+      end
+    join
+    check_clips();
+
+    $display("[%0t] clip: rst_n alone in mid-count, an access in the first cycle after it", $time);
+    wait_lane_bin(0, 60);
+    reg_write(REG_INT_START, 32'hF);
+    repeat (2) wait_spectrum_end(0);
+    wait_lane_bin(0, 100);
+    check_clips();
+    core_reset_assert();
+    #100.0;
+    core_reset_release();
+    reg_check(REG_CLIP);
+    check_clips();
+    reg_check(REG_INT_STATUS);
+    wait_spectrum_end(0);
+    check_clips();
+  endtask
+
   // watchdog
   initial begin
     int limit_us;
@@ -2098,6 +2696,7 @@
       "reset_port": run_reset_port();
       "reset_tap": run_reset_tap();
       "reset_all": run_reset_all();
+      "clip": run_clip();
       default: fail($sformatf("unknown test %s", test));
     endcase
     drain();
