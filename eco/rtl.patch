diff -ruN a/rtl/rxdsp.sv b/rtl/rxdsp.sv
--- a/rtl/rxdsp.sv
+++ b/rtl/rxdsp.sv
@@ -227,6 +227,7 @@
   logic [3:0]  last_point_sequence;
   logic [15:0] first_point_of_sequence;
   logic        busy;
+  logic        pass_waiting;
 
   rxdsp_sequencer #(
     .LANES(LANES)
@@ -254,7 +255,8 @@
     .point_number(point_number),
     .last_point_sequence(last_point_sequence),
     .first_point_of_sequence(first_point_of_sequence),
-    .busy(busy)
+    .busy(busy),
+    .pass_waiting(pass_waiting)
   );
 
   // lanes
@@ -483,6 +485,7 @@
     .point_number(point_number),
     .last_point_sequence(last_point_sequence),
     .first_point_of_sequence(first_point_of_sequence),
+    .pass_waiting(pass_waiting),
     .psi_valid(psi_valid),
     .psi_harmonic_m1(psi_harmonic_m1),
     .psi_value(psi_value),
diff -ruN a/rtl/rxdsp_core_regs.sv b/rtl/rxdsp_core_regs.sv
--- a/rtl/rxdsp_core_regs.sv
+++ b/rtl/rxdsp_core_regs.sv
@@ -35,6 +35,7 @@
   input  logic [15:0] point_number,
   input  logic [3:0]  last_point_sequence,
   input  logic [15:0] first_point_of_sequence,
+  input  logic        pass_waiting,
 
   input  logic        psi_valid,
   input  logic [2:0]  psi_harmonic_m1,
@@ -57,6 +58,7 @@
   logic [31:0]         cmd_wdata_q;
   logic [31:0]         rdata_q;
   logic                run_q;
+  logic                stalled_q;
   logic [31:0]         freq_shadow_q;
   logic [2:0]          harmonics_m1_shadow_q;
   logic [3:0]          freq_point_shadow_q;
@@ -152,7 +154,10 @@
         register_rdata[11:8] = freq_point_shadow_q;
         register_rdata[20:16] = grid_shadow_q;
       end
-      ADDR_CORE_STATUS: register_rdata[11:0] = {last_point_sequence, committed_q.sequence_number, side, capturing, busy, run_q};
+      ADDR_CORE_STATUS: begin
+        register_rdata[11:0] = {last_point_sequence, committed_q.sequence_number, side, capturing, busy, run_q};
+        register_rdata[12] = stalled_q;
+      end
       ADDR_POINT_INFO: register_rdata = {first_point_of_sequence, point_number};
       default: begin
         if (cmd_addr_q[11:3] == ADDR_PSI[11:3]) begin
@@ -192,6 +197,19 @@
     end
   end
 
+  // stalled flag
+  // A waiting pass wins over a CONTROL write in the same cycle, to avoid
+  // losing a stall that lands with the clear.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stalled_q <= 1'b0;
+    end else if (pass_waiting) begin
+      stalled_q <= 1'b1;
+    end else if (register_write && cmd_addr_q == ADDR_CONTROL) begin
+      stalled_q <= 1'b0;
+    end
+  end
+
   // committed settings
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/rxdsp_host_port.sv b/rtl/rxdsp_host_port.sv
--- a/rtl/rxdsp_host_port.sv
+++ b/rtl/rxdsp_host_port.sv
@@ -157,7 +157,10 @@
     local_rdata = '0;
     case (addr_q)
       ADDR_ID: local_rdata = ID_VALUE;
-      ADDR_CONFIG: local_rdata[3:0] = 4'(LANES);
+      ADDR_CONFIG: begin
+        local_rdata[3:0] = 4'(LANES);
+        local_rdata[11:8] = REVISION;
+      end
       ADDR_CLK_SEL: local_rdata[0] = clk_sel_q;
       ADDR_HOST_STATUS: local_rdata[2:0] = {gate_b_synced, gate_a_synced, core_in_reset};
       ADDR_POINT_COUNT: local_rdata[15:0] = point_count_q;
diff -ruN a/rtl/rxdsp_pkg.sv b/rtl/rxdsp_pkg.sv
--- a/rtl/rxdsp_pkg.sv
+++ b/rtl/rxdsp_pkg.sv
@@ -54,4 +54,7 @@
 
   localparam logic [31:0] ID_VALUE = 32'h5258_4453;
 
+  // design revision in CONFIG[11:8]
+  localparam logic [3:0] REVISION = 4'd1;
+
 endpackage
diff -ruN a/rtl/rxdsp_sequencer.sv b/rtl/rxdsp_sequencer.sv
--- a/rtl/rxdsp_sequencer.sv
+++ b/rtl/rxdsp_sequencer.sv
@@ -35,7 +35,8 @@
   output logic [15:0] point_number,
   output logic [3:0]  last_point_sequence,
   output logic [15:0] first_point_of_sequence,
-  output logic        busy
+  output logic        busy,
+  output logic        pass_waiting
 );
 
   // pairs of the next pass
@@ -73,6 +74,7 @@
 
   assign pass_due = point_open && (!read_en || read_last);
   assign pass_start = pass_due && credit_ok;
+  assign pass_waiting = pass_due && !credit_ok;
 
   // The next point's settings reach us the cycle after its swap, and its first pass starts a
   // cycle later, so we swap while the last pass still has two reads to go.
