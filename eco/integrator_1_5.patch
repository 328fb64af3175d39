Release 1.5: each integrator flags the bins at full scale and sends the
register file a count strobe with each clipped word that it writes and a
load strobe at a start and at a restart. Applies to the frozen file.

--- a/rtl/integrator.sv
+++ b/rtl/integrator.sv
@@ -25,7 +25,9 @@
   input  logic [31:0] a_dout,
   output logic        b_men,
   output logic [7:0]  b_addr,
-  output logic [31:0] b_din
+  output logic [31:0] b_din,
+  output logic        clip_count,
+  output logic        clip_load
 );
 
   typedef enum logic [1:0] {
@@ -199,6 +201,14 @@
   logic       stage4_last;
   logic [7:0] stage4_addr;
   logic       write_last;
+  logic       stage1_clip;
+  logic       stage2_clip;
+  logic       stage3_clip;
+  logic       stage4_clip;
+  logic       stage1_first;
+  logic       stage2_first;
+  logic       stage3_first;
+  logic       stage4_first;
 
   // carry the bin beside the squarer; a start or stop drops it
   always_ff @(posedge clk or negedge rst_n) begin
@@ -240,6 +250,19 @@
     stage4_addr <= stage3_addr;
   end
 
+  // Flag a part at a magnitude of 2047.0 or more (0x7FF0 to 0x8010), and
+  // the bin that begins an integration or restarts it
+  always_ff @(posedge clk) begin
+    stage1_clip  <= (in_re >= 16'h7FF0 && in_re <= 16'h8010) || (in_im >= 16'h7FF0 && in_im <= 16'h8010);
+    stage2_clip  <= stage1_clip;
+    stage3_clip  <= stage2_clip;
+    stage4_clip  <= stage3_clip;
+    stage1_first <= boundary && !take_add;
+    stage2_first <= stage1_first;
+    stage3_first <= stage2_first;
+    stage4_first <= stage3_first;
+  end
+
   assign final_write = write_last;
 
   logic pipe_read;
@@ -336,4 +359,25 @@
     end
   end
 
+  logic write_clip;
+  logic write_first;
+
+  // Count a clipped word in the cycle that the memory takes it, and load
+  // the count at a start (with 0) or with the first word of a restarted
+  // integration (with its own count). Both strobes pass the same registers
+  // to the register file, so a start is never overtaken by a dropped word.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_clip  <= 1'b0;
+      write_first <= 1'b0;
+      clip_count  <= 1'b0;
+      clip_load   <= 1'b0;
+    end else begin
+      write_clip  <= pipe_write && stage4_clip;
+      write_first <= pipe_write && stage4_first;
+      clip_count  <= write_clip && !mem_block && !start;
+      clip_load   <= start || write_first;
+    end
+  end
+
 endmodule
