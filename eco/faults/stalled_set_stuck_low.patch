deliberate test bug: the sequencer's pass_waiting is tied off at the core
registers' input, so the set term never reaches stalled_q and
CORE_STATUS[12] stays 0 however long passes wait for room in the result FIFO.

diff -ru a/rtl/rxdsp.sv b/rtl/rxdsp.sv
--- a/rtl/rxdsp.sv
+++ b/rtl/rxdsp.sv
@@ -456,7 +456,7 @@
     .point_number(point_number),
     .last_point_sequence(last_point_sequence),
     .first_point_of_sequence(first_point_of_sequence),
-    .pass_waiting(pass_waiting),
+    .pass_waiting(1'b0),
     .psi_valid(psi_valid),
     .psi_harmonic_m1(psi_harmonic_m1),
     .psi_value(psi_value),
