Release 1.4: ID reads the mask revision 0x03 in its low byte. Applies to
release 1.3's patched register file.

--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -32,8 +32,9 @@
   input  logic [127:0] host_rdata
 );
 
-  // mask revision, read as the low byte of ID (0x01 before release 1.3)
-  localparam logic [7:0] MASK_REVISION = 8'h02;
+  // mask revision, read as the low byte of ID (0x01 before release 1.3,
+  // 0x02 in release 1.3)
+  localparam logic [7:0] MASK_REVISION = 8'h03;
 
   logic [7:0] ctrl;
   logic [3:0] frame_err;
