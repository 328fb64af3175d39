Release 1.5: four read-only CLIP registers at 0x009 to 0x00C count the
clipped words of each IF, and ID reads the mask revision 0x04. Applies to
release 1.4's patched register file.

--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -29,12 +29,20 @@
   output logic [3:0]   host_write,
   output logic [7:0]   host_addr,
   output logic [31:0]  host_wdata,
-  input  logic [127:0] host_rdata
+  input  logic [127:0] host_rdata,
+  input  logic [3:0]   clip_count,
+  input  logic [3:0]   clip_load
 );
 
   // mask revision, read as the low byte of ID (0x01 before release 1.3,
-  // 0x02 in release 1.3)
-  localparam logic [7:0] MASK_REVISION = 8'h03;
+  // 0x02 in release 1.3, 0x03 in release 1.4)
+  localparam logic [7:0] MASK_REVISION = 8'h04;
+
+  // clip counters of IF 0 to 3, from release 1.5
+  localparam logic [11:0] REG_CLIP0 = 12'h009;
+  localparam logic [11:0] REG_CLIP1 = 12'h00A;
+  localparam logic [11:0] REG_CLIP2 = 12'h00B;
+  localparam logic [11:0] REG_CLIP3 = 12'h00C;
 
   logic [7:0] ctrl;
   logic [3:0] frame_err;
@@ -58,6 +66,7 @@
   logic        mapped;
   logic        read_only;
   logic [31:0] register_value;
+  logic [15:0] clip_bins [4];
 
   always_comb begin
     mapped         = is_register;
@@ -94,6 +103,22 @@
         register_value = {20'd0, int_aborted, int_done, int_busy};
         read_only      = 1'b1;
       end
+      REG_CLIP0: begin
+        register_value = {16'd0, clip_bins[0]};
+        read_only      = 1'b1;
+      end
+      REG_CLIP1: begin
+        register_value = {16'd0, clip_bins[1]};
+        read_only      = 1'b1;
+      end
+      REG_CLIP2: begin
+        register_value = {16'd0, clip_bins[2]};
+        read_only      = 1'b1;
+      end
+      REG_CLIP3: begin
+        register_value = {16'd0, clip_bins[3]};
+        read_only      = 1'b1;
+      end
       default: begin
         mapped = 1'b0;
       end
@@ -294,4 +319,83 @@
     end
   end
 
+  logic [3:0] clip_counted;
+  logic [3:0] clip_loaded;
+
+  // take the integrators' clip strobes
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip_counted <= 4'd0;
+      clip_loaded  <= 4'd0;
+    end else begin
+      clip_counted <= clip_count;
+      clip_loaded  <= clip_load;
+    end
+  end
+
+  // Count the clipped words of each IF, holding at 65535. A load sets the
+  // count to 0, or to 1 when it comes with a counted word. Each byte has its
+  // own clock gate, so that no gate drives more than eight flops.
+  for (genvar lane = 0; lane < 4; lane++) begin : g_clip
+    logic        enable;
+    logic [15:0] next;
+    logic        clk_low;
+    logic        clk_high;
+    logic [7:0]  count_low;
+    logic [7:0]  count_high;
+    logic        low_full;
+    logic        saturated;
+
+    // A count at 65535 loads itself again, which keeps the compare off the
+    // clock gates' enable
+    assign clip_bins[lane] = {count_high, count_low};
+    assign enable = clip_loaded[lane] || clip_counted[lane];
+    assign next   = clip_loaded[lane] ? {15'd0, clip_counted[lane]} :
+                    saturated ? clip_bins[lane] :
+                    {count_high + 8'(low_full), count_low + 8'd1};
+
+    clock_gate u_gate_low (
+      .clk         (clk),
+      .enable      (enable),
+      .test_enable (scan_en),
+      .gated_clk   (clk_low)
+    );
+
+    clock_gate u_gate_high (
+      .clk         (clk),
+      .enable      (enable),
+      .test_enable (scan_en),
+      .gated_clk   (clk_high)
+    );
+
+    always_ff @(posedge clk_low or negedge rst_n) begin
+      if (!rst_n) begin
+        count_low <= 8'd0;
+      end else begin
+        count_low <= next[7:0];
+      end
+    end
+
+    always_ff @(posedge clk_high or negedge rst_n) begin
+      if (!rst_n) begin
+        count_high <= 8'd0;
+      end else begin
+        count_high <= next[15:8];
+      end
+    end
+
+    // Keep the low byte's carry (count_low at 0xFF) and the hold at 65535
+    // in registers of their own, so that no carry ripples through all
+    // sixteen bits
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        low_full  <= 1'b0;
+        saturated <= 1'b0;
+      end else if (enable) begin
+        low_full  <= !clip_loaded[lane] && (saturated || count_low == 8'hFE);
+        saturated <= !clip_loaded[lane] && (saturated || clip_bins[lane] == 16'hFFFE);
+      end
+    end
+  end
+
 endmodule
