Release 1.3: the bench expects ID to read 0x47524602, written as a literal
rather than taken from the package.

--- a/tb/grouper_tb.sv
+++ b/tb/grouper_tb.sv
@@ -691,7 +691,8 @@
     end else begin
       case (addr)
         REG_ID: begin
-          exp_data = ID_VALUE;
+          // a literal, so that a wrong revision byte in the RTL is caught
+          exp_data = 32'h4752_4602;
           exp_err = write;
         end
         REG_CTRL: begin
