deliberate test bug: the clear branch of stalled_q is removed, so a write of
CONTROL no longer clears CORE_STATUS[12] and only the core reset does.

diff -ru a/rtl/rxdsp_core_regs.sv b/rtl/rxdsp_core_regs.sv
--- a/rtl/rxdsp_core_regs.sv
+++ b/rtl/rxdsp_core_regs.sv
@@ -205,8 +205,6 @@
       stalled_q <= 1'b0;
     end else if (pass_waiting) begin
       stalled_q <= 1'b1;
-    end else if (register_write && cmd_addr_q == ADDR_CONTROL) begin
-      stalled_q <= 1'b0;
     end
   end
 
