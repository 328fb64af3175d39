Release 1.4: the bench expects ID to read 0x47524603. Applies to release
1.3's patched bench.

--- a/tb/grouper_tb.sv
+++ b/tb/grouper_tb.sv
@@ -692,7 +692,7 @@
       case (addr)
         REG_ID: begin
           // a literal, so that a wrong revision byte in the RTL is caught
-          exp_data = 32'h4752_4602;
+          exp_data = 32'h4752_4603;
           exp_err = write;
         end
         REG_CTRL: begin
