deliberate test bug: the stalled flag is read at CORE_STATUS[13] instead of
[12], so [12] always reads 0 and the flag shows in a reserved bit.

diff -ru a/rtl/rxdsp_core_regs.sv b/rtl/rxdsp_core_regs.sv
--- a/rtl/rxdsp_core_regs.sv
+++ b/rtl/rxdsp_core_regs.sv
@@ -156,7 +156,7 @@
       end
       ADDR_CORE_STATUS: begin
         register_rdata[11:0] = {last_point_sequence, committed_q.sequence_number, side, capturing, busy, run_q};
-        register_rdata[12] = stalled_q;
+        register_rdata[13] = stalled_q;
       end
       ADDR_POINT_INFO: register_rdata = {first_point_of_sequence, point_number};
       default: begin
