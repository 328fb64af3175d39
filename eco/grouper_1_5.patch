Release 1.5: the integrators' clip strobes reach the register file.
Applies to the frozen file.

--- a/rtl/grouper.sv
+++ b/rtl/grouper.sv
@@ -385,6 +385,8 @@
   logic [7:0]   host_addr;
   logic [31:0]  host_wdata;
   logic [127:0] host_rdata;
+  logic [3:0]   clip_count;
+  logic [3:0]   clip_load;
 
   reg_file u_reg_file (
     .clk          (clk),
@@ -414,7 +416,9 @@
     .host_write   (host_write),
     .host_addr    (host_addr),
     .host_wdata   (host_wdata),
-    .host_rdata   (host_rdata)
+    .host_rdata   (host_rdata),
+    .clip_count   (clip_count),
+    .clip_load    (clip_load)
   );
 
   logic        start_toggle;
@@ -521,7 +525,9 @@
     .a_dout     (a_dout0),
     .b_men      (b_men0),
     .b_addr     (b_addr0),
-    .b_din      (b_din0)
+    .b_din      (b_din0),
+    .clip_count (clip_count[0]),
+    .clip_load  (clip_load[0])
   );
 
   sram_2p_256x32 u_mem_resid0 (
@@ -611,7 +617,9 @@
     .a_dout     (a_dout1),
     .b_men      (b_men1),
     .b_addr     (b_addr1),
-    .b_din      (b_din1)
+    .b_din      (b_din1),
+    .clip_count (clip_count[1]),
+    .clip_load  (clip_load[1])
   );
 
   sram_2p_256x32 u_mem_resid1 (
@@ -701,7 +709,9 @@
     .a_dout     (a_dout2),
     .b_men      (b_men2),
     .b_addr     (b_addr2),
-    .b_din      (b_din2)
+    .b_din      (b_din2),
+    .clip_count (clip_count[2]),
+    .clip_load  (clip_load[2])
   );
 
   sram_2p_256x32 u_mem_resid2 (
@@ -791,7 +801,9 @@
     .a_dout     (a_dout3),
     .b_men      (b_men3),
     .b_addr     (b_addr3),
-    .b_din      (b_din3)
+    .b_din      (b_din3),
+    .clip_count (clip_count[3]),
+    .clip_load  (clip_load[3])
   );
 
   sram_2p_256x32 u_mem_resid3 (
