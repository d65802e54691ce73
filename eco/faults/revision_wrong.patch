deliberate test bug: the CONFIG read no longer drives the design revision,
so CONFIG[11:8] reads 0 again as on revision 0.

diff -ru a/rtl/rxdsp_host_port.sv b/rtl/rxdsp_host_port.sv
--- a/rtl/rxdsp_host_port.sv
+++ b/rtl/rxdsp_host_port.sv
@@ -141,10 +141,7 @@
     local_rdata = '0;
     case (addr_q)
       ADDR_ID: local_rdata = ID_VALUE;
-      ADDR_CONFIG: begin
-        local_rdata[3:0] = 4'(LANES);
-        local_rdata[11:8] = REVISION;
-      end
+      ADDR_CONFIG: local_rdata[3:0] = 4'(LANES);
       ADDR_CLK_SEL: local_rdata[0] = clk_sel_q;
       ADDR_HOST_STATUS: local_rdata[2:0] = {gate_b_synced, gate_a_synced, core_in_reset};
       ADDR_POINT_COUNT: local_rdata[15:0] = point_count_q;
