Release 1.3: ID reads the mask revision 0x02 in its low byte, with the
upper 24 bits of ID_VALUE from the package.

--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -32,6 +32,9 @@
   input  logic [127:0] host_rdata
 );
 
+  // mask revision, read as the low byte of ID (0x01 before release 1.3)
+  localparam logic [7:0] MASK_REVISION = 8'h02;
+
   logic [7:0] ctrl;
   logic [3:0] frame_err;
 
@@ -61,7 +64,7 @@
     register_value = 32'd0;
     case (access_addr)
       REG_ID: begin
-        register_value = ID_VALUE;
+        register_value = {ID_VALUE[31:8], MASK_REVISION};
         read_only      = 1'b1;
       end
       REG_CTRL: begin
