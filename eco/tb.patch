--- a/tb/rxdsp_tb.sv
+++ b/tb/rxdsp_tb.sv
@@ -19,6 +19,9 @@
   localparam int MAX_ERRORS = 20;
   localparam int TRANSFER_LIMIT = 3000;
   localparam logic [39:0] POINT_BITS_MASK = 40'h1F_FFFF_FFFF;
+  localparam logic [3:0]  DESIGN_REVISION = 4'd1;
+  localparam logic [3:0]  DESIGN_LANES = 4'd5;
+  localparam logic [31:0] STALLED = 32'h0000_1000;
 
   // ports, and host_clock, on which the host side of the bench runs
   logic        clk_sa = 1'b0;
@@ -978,12 +981,15 @@
     read_register(ADDR_CONFIG, value);
     if (value[3:0] != 4'd5 && value[3:0] != 4'd6)
       fail($sformatf("CONFIG gives %0d lanes, expected 5 or 6", value[3:0]));
+    if (value[11:8] != DESIGN_REVISION || value[3:0] != DESIGN_LANES)
+      fail($sformatf("CONFIG reads 0x%08h, expected revision %0d and %0d lanes", value, DESIGN_REVISION, DESIGN_LANES));
     expect_register(ADDR_CLK_SEL, 32'h1, 32'h0, "CLK_SEL after reset");
     expect_register(ADDR_POINT_COUNT, 32'hFFFF, 32'h0, "POINT_COUNT after reset");
     expect_register(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL after reset");
     expect_register(ADDR_FREQ, '1, 32'h0, "FREQ after reset");
     expect_register(ADDR_SETUP, 32'h001F_0F07, 32'h0, "SETUP after reset");
     expect_register(ADDR_CORE_STATUS, 32'h0FFF, 32'h0, "CORE_STATUS after reset");
+    expect_register(ADDR_CORE_STATUS, STALLED, 32'h0, "stalled bit after reset");
     for (int harmonic_m1 = 0; harmonic_m1 < 8; harmonic_m1++)
       expect_register(ADDR_PSI + 12'(harmonic_m1), '1, 32'h0, "PSI after reset");
 
@@ -1054,6 +1060,7 @@
     expect_register(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL");
     wait_points(2);
     expect_register(ADDR_CORE_STATUS, 32'h2, 32'h2, "CORE_STATUS busy during points");
+    expect_register(ADDR_CORE_STATUS, STALLED, 32'h0, "stalled bit with the host keeping up");
     stop_and_drain();
     last = done_number.size() - 1;
     if (last < 0) begin
@@ -1132,6 +1139,7 @@
     logic [15:0] started_early;
     start_case("workload", 0);
     wait_points(1);
+    expect_register(ADDR_CORE_STATUS, STALLED, 32'h0, "stalled bit with the host keeping up");
 
     // stall across two points
     ready_mode = READY_LOW;
@@ -1146,6 +1154,7 @@
       fail("result_valid is low during a stall");
     ready_mode = READY_HIGH;
     wait_points(3);
+    expect_register(ADDR_CORE_STATUS, STALLED, STALLED, "stalled bit three points after a stall");
 
     // take harmonic 1 of a point, then stall
     ready_mode = READY_STALL_AFTER_FIRST;
@@ -1154,6 +1163,7 @@
     ready_mode = READY_HIGH;
     wait_points(3);
     stop_and_drain();
+    expect_register(ADDR_CORE_STATUS, STALLED, 32'h0, "stalled bit after the CONTROL write of the stop");
   endtask
 
   task automatic test_ready();
@@ -1334,6 +1344,7 @@
     finals = last_results_seen;
     ready_mode = READY_HIGH;
     expect_register(ADDR_POINT_COUNT, 32'hFFFF, 32'h0, "POINT_COUNT in the first cycle after the host reset");
+    expect_register(ADDR_CORE_STATUS, STALLED, STALLED, "stalled bit after a host reset with the FIFO full");
     wait_points(2);
     check_first_after(reset_time, in_progress, 1, "host reset with the FIFO full");
     stop_and_drain();
@@ -1653,12 +1664,15 @@
       return;
     end
     expect_register(ADDR_ID, '1, ID_VALUE, "ID in test mode");
+    expect_register(ADDR_CONFIG, 32'h0F0F, {20'b0, DESIGN_REVISION, 4'b0, DESIGN_LANES}, "CONFIG in test mode");
+    expect_register(ADDR_CORE_STATUS, STALLED, 32'h0, "stalled bit after reset in test mode");
     expect_register(ADDR_HOST_STATUS, 32'h7, 32'h2, "HOST_STATUS in test mode");
     expect_register(ADDR_CLK_SEL, 32'h1, 32'h0, "CLK_SEL in test mode");
     write_register(ADDR_FREQ, 32'h2468_ACE1);
     expect_register(ADDR_FREQ, '1, 32'h2468_ACE1, "FREQ in test mode");
     start_case("short", 0);
     wait_points(2);
+    expect_register(ADDR_CORE_STATUS, STALLED, 32'h0, "stalled bit in test mode with the host keeping up");
 
     // CLK_SEL = 1 opens side B's select logic, and clk_core goes on as clk_scan
     switch_clock(1'b1, 1'b1);
@@ -1719,6 +1733,164 @@
     expect_register(ADDR_POINT_COUNT, 32'hFFFF, 32'(points_completed), "POINT_COUNT with the functional clocks running");
   endtask
 
+  // CORE_STATUS[12], the stalled bit of revision 1
+
+  // Hold result_ready low and read CORE_STATUS back to back until the stalled
+  // bit rises. The FIFO, the output register and the entries reserved for
+  // passes in flight leave room for at least five more passes once the host
+  // stops, so a rise before that is a fault. The bit must rise while the pass
+  // still waits, and every read after the first 1 must give 1 again.
+  task automatic stall_until_set(string what);
+    logic [31:0] value;
+    real         core_period;
+    real         stopped;
+    int          reads;
+    core_period = test_mode ? host_period : sa_period;
+    ready_mode = READY_LOW;
+    stopped = $realtime;
+    reads = 0;
+    forever begin
+      read_register(ADDR_CORE_STATUS, value);
+      reads++;
+      if (value[12] === 1'b1)
+        break;
+      if (value[12] !== 1'b0) begin
+        fail($sformatf("%s: CORE_STATUS reads 0x%08h", what, value));
+        return;
+      end
+      if ($realtime - stopped > 16 * RECORD_WORDS * core_period) begin
+        fail($sformatf("%s: CORE_STATUS[12] still 0 after %0d reads with result_ready low", what, reads));
+        return;
+      end
+    end
+    if (ack_time - stopped < 5 * RECORD_WORDS * core_period)
+      fail($sformatf("%s: CORE_STATUS[12] rose %0.0f core cycles after result_ready fell, before any pass could wait", what,
+                     (ack_time - stopped) / core_period));
+    note($sformatf("%s: CORE_STATUS[12] rose %0.0f core cycles after result_ready fell, at read %0d", what,
+                   (ack_time - stopped) / core_period, reads));
+
+    for (int read = 0; read < 4; read++)
+      expect_register(ADDR_CORE_STATUS, STALLED | 32'h1, STALLED | 32'h1, {what, ": CORE_STATUS while a pass waits"});
+    if (result_valid !== 1'b1)
+      fail({what, ": result_valid is low while a pass waits"});
+  endtask
+
+  // Stop the ADC and let the sequencer go idle with run still 1, since the
+  // CONTROL write of a stop would clear the stalled bit.
+  task automatic idle_running();
+    int quiet;
+    adc_running = 1'b0;
+    poll_register(ADDR_CORE_STATUS, 32'h3, 32'h1, 2000, "sequencer idle with the ADC stopped");
+    quiet = 0;
+    while (quiet < 40) begin
+      @(posedge host_clock);
+      quiet = result_valid === 1'b1 ? 0 : quiet + 1;
+    end
+    if (current_results.size() != 0) begin
+      fail($sformatf("point %0d ended after %0d results", expected_point, current_results.size()));
+      current_results.delete();
+    end
+  endtask
+
+  // both resets, asserted together and released as at power-on
+  task automatic reset_as_at_power_on();
+    adc_running = 1'b0;
+    ready_mode = READY_HIGH;
+    @(posedge host_clock);
+    #(DRIVE_DELAY + 0.37);
+    rst_host_n = 1'b0;
+    note_host_reset();
+    rst_core_n = 1'b0;
+    note_core_reset();
+    #(RESET_NS * 2.3);
+    rst_host_n = 1'b1;
+    #(RESET_NS * 0.61);
+    rst_core_n = 1'b1;
+    core_reset_end = $realtime;
+    #(RESET_NS * 8.0);
+    start_up();
+  endtask
+
+  // The sequence runs after test_backpressure in functional operation and
+  // after test_scan in scan capture (+test_mode), where the functional clocks
+  // now toggle as well. A point of the short case is one pass, which keeps
+  // the part on the 50 ns clk_scan short.
+  task automatic test_stalled();
+    logic [31:0] info_before;
+    logic [31:0] info_after;
+    logic [11:0] phase_address;
+
+    // The test before us leaves the stalled bit set or cleared, CONTROL and
+    // the commit count written and the points numbered on, so we give both
+    // resets again first. The checks after reset then hold whatever ran
+    // before, and a direct run of +test=stalled takes the same path.
+    reset_as_at_power_on();
+
+    // after reset
+    expect_register(ADDR_CONFIG, 32'h0F0F, {20'b0, DESIGN_REVISION, 4'b0, DESIGN_LANES}, "CONFIG");
+    expect_register(ADDR_CORE_STATUS, STALLED, 32'h0, "stalled bit after reset");
+
+    // points with the host keeping up
+    start_case(test_mode ? "short" : "workload", 0);
+    wait_points(2);
+    expect_register(ADDR_CORE_STATUS, STALLED | 32'h1, 32'h1, "stalled bit with the host keeping up");
+
+    // a pass waits, then a CONTROL write while it still waits
+    stall_until_set("first stall");
+    read_register(ADDR_POINT_INFO, info_before);
+    write_register(ADDR_CONTROL, {31'(random_word()), 1'b1});
+    expect_register(ADDR_CORE_STATUS, STALLED | 32'h1, STALLED | 32'h1, "CONTROL write while a pass waits");
+    read_register(ADDR_POINT_INFO, info_after);
+    if (info_after[15:0] != info_before[15:0] || result_valid !== 1'b1)
+      fail($sformatf("the wait did not last across the CONTROL write: POINT_INFO went from 0x%08h to 0x%08h", info_before,
+                     info_after));
+
+    // kept through later points
+    ready_mode = READY_HIGH;
+    for (int point = 0; point < 2; point++) begin
+      wait_points(1);
+      expect_register(ADDR_CORE_STATUS, STALLED | 32'h1, STALLED | 32'h1, "stalled bit in the points after a stall");
+    end
+
+    // writes of other core addresses leave it alone
+    commit_set(0);
+    phase_address = ADDR_PHASE_TABLE + 12'({set_setup[0][20:16], 3'b0});
+    write_table(phase_address, table_shadow[phase_address]);
+    write_register(ADDR_CLK_SEL, 32'h0);
+    write_register(ADDR_CORE_STATUS, ~STALLED & 32'(random_word()));
+    write_register(12'h106, '1);
+    expect_register(ADDR_CORE_STATUS, STALLED | 32'h1, STALLED | 32'h1, "stalled bit after writes of other core addresses");
+
+    // a CONTROL write with the host keeping up clears it
+    write_register(ADDR_CONTROL, {31'(random_word()), 1'b1});
+    expect_register(ADDR_CORE_STATUS, STALLED | 32'h1, 32'h1, "stalled bit after a CONTROL write");
+    wait_points(1);
+    expect_register(ADDR_CORE_STATUS, STALLED | 32'h1, 32'h1, "stalled bit a point after a CONTROL write");
+
+    // set again, then kept across a host reset
+    stall_until_set("second stall");
+    ready_mode = READY_HIGH;
+    wait_points(1);
+    idle_running();
+    expect_register(ADDR_CORE_STATUS, STALLED | 32'h3, STALLED | 32'h1, "stalled bit with the sequencer idle");
+    reset_after_edge(1'b0, 1'b1, RESET_NS);
+    expect_register(ADDR_CORE_STATUS, STALLED | 32'h1, STALLED | 32'h1, "stalled bit after a host reset");
+    adc_running = 1'b1;
+    wait_points(1);
+    expect_register(ADDR_CORE_STATUS, STALLED | 32'h1, STALLED | 32'h1, "stalled bit a point after a host reset");
+
+    // cleared by a core reset
+    idle_running();
+    reset_after_edge(1'b1, 1'b0, RESET_NS);
+    expect_register(ADDR_CORE_STATUS, STALLED | 32'h1, 32'h0, "stalled bit after a core reset");
+    adc_running = 1'b1;
+    restart_after_core_reset();
+    wait_points(1);
+    expect_register(ADDR_CORE_STATUS, STALLED | 32'h1, 32'h1, "stalled bit a point after a core reset");
+    stop_and_drain();
+    expect_register(ADDR_CORE_STATUS, STALLED, 32'h0, "stalled bit after the stop");
+  endtask
+
   // main
 
   initial begin : watchdog
@@ -1785,7 +1957,10 @@
     case (test_name)
       "workload": test_workload();
       "regs": test_regs();
-      "backpressure": test_backpressure();
+      "backpressure": begin
+        test_backpressure();
+        test_stalled();
+      end
       "ready": test_ready();
       "reset_core": test_reset_core();
       "reset_host": test_reset_host();
@@ -1794,7 +1969,11 @@
       "commit": test_commit();
       "gaps": test_gaps();
       "cases": test_cases();
-      "scan": test_scan();
+      "scan": begin
+        test_scan();
+        test_stalled();
+      end
+      "stalled": test_stalled();
       default: fail({"unknown test ", test_name});
     endcase
     note($sformatf("%0d points and %0d tails checked, %0d results skipped", points_completed, tails_checked, skipped_results));
