# rxdsp constraints, for the implementation or for one sign-off mode

# The flow reads this file alone and gets every clock at once, with test_mode
# and scan_en free. The sign-off files set rxdsp_mode and then read it.
if {![info exists rxdsp_mode]} {
  set rxdsp_mode implementation
}
set functional [expr {$rxdsp_mode ne "scan_shift"}]
set scan [expr {$rxdsp_mode in {implementation scan_shift}}]
set core_clock [expr {$rxdsp_mode eq "func_b" ? "clk_sb" : "clk_sa"}]

# clk_sa runs at 90 MHz, or at 100 MHz in the rxdsp-100 grade, whose files set
# this period before they read this one.
if {![info exists sample_a_period]} {
  set sample_a_period 11.111
}

# clocks
if {$functional} {
  create_clock -name clk_sa -period $sample_a_period [get_ports clk_sa]
  create_clock -name clk_sb -period 15.625 [get_ports clk_sb]
  create_clock -name clk_host -period 20.0 [get_ports clk_host]
}
if {$scan} {
  create_clock -name clk_scan -period 50.0 [get_ports clk_scan]
}
foreach clock [all_clocks] {
  set_clock_uncertainty -setup [expr {0.03 * [get_property $clock period]}] $clock
  set_clock_uncertainty -hold 0.05 $clock
}

if {$rxdsp_mode eq "implementation"} {
  # clk_scan reaches registers only through the test muxes, where the static
  # test_mode picks it or the functional clock, so the two never meet.
  set_clock_groups -logically_exclusive -group {clk_sa clk_sb clk_host} -group clk_scan
}

# test pins
if {$functional && !$scan} {
  # test_mode and scan_en are low in functional operation.
  set_case_analysis 0 [get_ports {test_mode scan_en}]

  # scan_in feeds only scan data pins, which a low scan_en shuts off.
  set_case_analysis 0 [get_ports scan_in*]
}
if {!$functional} {
  # test_mode picks clk_scan at every test mux and takes each reset pin past
  # its synchronizer.
  set_case_analysis 1 [get_ports test_mode]

  # The resets stay released through shift and capture.
  set_case_analysis 1 [get_ports {rst_core_n rst_host_n}]
}

# clock mux
if {$rxdsp_mode eq "func_b"} {
  # clk_core runs on clk_sb, so side A's gate is closed.
  set_disable_timing -from CLK -to GCLK [get_cells u_clock_mux.u_gate_a.u_cell]
} else {
  # Side B's gate is closed while clk_core runs on clk_sa, and always in test
  # mode. The implementation closes the core on clk_sa alone, whose period is
  # the shorter, and side B's own registers stay on clk_sb.
  set_disable_timing -from CLK -to GCLK [get_cells u_clock_mux.u_gate_b.u_cell]
}

# drive and load of every port
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their delays carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_*]

# slew
# The SRAMs' Liberty limits address and mask pins to 0.04 ns, which no cell
# meets. OpenSTA takes no limit on a pin, so we hold the whole design to
# 0.75 ns, which the sign-off applies to those pins in place of Liberty's.
set_max_transition 0.75 [current_design]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

if {$functional} {
  # samples, 40% of the sample clock's period late, where 6.25 ns of clk_sb
  # rounds up to 6.3
  set sample_clock [at_mean_arrival $core_clock]
  set sample_a_delay [format %.3f [expr {0.4 * $sample_a_period}]]
  set sample_delay [dict get [list clk_sa $sample_a_delay clk_sb 6.3] $core_clock]
  set sample_inputs [get_ports sample_*]
  set_input_delay {*}$sample_clock -max $sample_delay $sample_inputs
  set_input_delay {*}$sample_clock -min 0.5 $sample_inputs

  # register port and result stream on clk_host
  set host_clock [at_mean_arrival clk_host]
  set host_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* result_ready}]
  set host_outputs [get_ports {reg_ack reg_rdata* result_valid result_data*}]
  set_input_delay {*}$host_clock -max 9.0 $host_inputs
  set_input_delay {*}$host_clock -min 0.0 $host_inputs
  set_output_delay {*}$host_clock -max 9.0 $host_outputs
  set_output_delay {*}$host_clock -min 0.0 $host_outputs
}

if {$scan} {
  # every port on clk_scan, beside the functional budgets in the implementation
  set scan_clock [at_mean_arrival clk_scan]
  set scan_inputs [get_ports {sample_* reg_req reg_write reg_addr* reg_wdata* result_ready scan_en scan_in*}]
  set_input_delay {*}$scan_clock -max 10.0 -add_delay $scan_inputs
  set_input_delay {*}$scan_clock -min 0.5 -add_delay $scan_inputs
  set_output_delay {*}$scan_clock -max 10.0 -add_delay [all_outputs]
  set_output_delay {*}$scan_clock -min 0.0 -add_delay [all_outputs]
}

# Crossings between the functional clocks. Each ends at a two-stage
# synchronizer or at registers that a synchronized signal loads. Its wires and
# logic are held to one clk_sa period, whatever the clocks at its ends, and it
# has no hold check. In the implementation the same paths on clk_scan keep
# both checks, since a capture cycle clocks both ends from one edge.
if {$functional} {
  set crossing_delay $sample_a_period

  # resets
  # Both reset pins are asynchronous. In functional mode each reaches only
  # the first two flops of its reset synchronizers, at their clear pins where
  # they assert at once and at the first flop's data pin where they assert
  # on a clock edge. In the implementation the same bound also covers the
  # test bypass to every register.
  set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_host_n}]
  set_false_path -hold -from [get_ports {rst_core_n rst_host_n}]

  # register handshake
  # The host's request is a four-phase level into a synchronizer.
  set request_sync [get_pins u_core_regs.u_sync_request.stage1_q*/D]
  set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk_host] -to $request_sync
  set_false_path -hold -from [get_clocks clk_host] -to $request_sync

  # Write flag, address and data are held from before the request rises until
  # the acknowledge has fallen, and the core loads them after its synchronizer.
  set held_command [get_cells {u_host.held_write_q* u_host.held_addr_q* u_host.held_wdata_q*}]
  set_max_delay $crossing_delay -ignore_clock_latency -from $held_command -to [get_clocks $core_clock]
  set_false_path -hold -from $held_command -to [get_clocks $core_clock]

  # The core's acknowledge is a four-phase level into a synchronizer.
  set ack_sync [get_pins u_host.u_sync_core_ack.stage1_q*/D]
  set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks $core_clock] -to $ack_sync
  set_false_path -hold -from [get_clocks $core_clock] -to $ack_sync

  # Read data are held while the acknowledge is high, and the host loads them
  # after its synchronizer.
  set read_data [get_cells u_core_regs.rdata_q*]
  set_max_delay $crossing_delay -ignore_clock_latency -from $read_data -to [get_clocks clk_host]
  set_false_path -hold -from $read_data -to [get_clocks clk_host]

  # point done
  # The point-done toggle changes once a point, into the host's synchronizer.
  set toggle_sync [get_pins u_host.u_sync_point_done.stage1_q*/D]
  set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks $core_clock] -to $toggle_sync
  set_false_path -hold -from [get_clocks $core_clock] -to $toggle_sync

  # result FIFO
  # The write pointer is Gray coded and moves one bit a write.
  set write_pointer_sync [get_pins u_result_fifo.g_write_sync*.u_sync.stage1_q*/D]
  set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks $core_clock] -to $write_pointer_sync
  set_false_path -hold -from [get_clocks $core_clock] -to $write_pointer_sync

  # The read pointer is Gray coded and moves one bit a read.
  set read_pointer_sync [get_pins u_result_fifo.g_read_sync*.u_sync.stage1_q*/D]
  set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk_host] -to $read_pointer_sync
  set_false_path -hold -from [get_clocks clk_host] -to $read_pointer_sync

  # A FIFO word is written before the write pointer that shows it, and stays
  # until the read pointer has passed it.
  set fifo_words [get_cells u_result_fifo.storage_q*]
  set_max_delay $crossing_delay -ignore_clock_latency -from $fifo_words -to [get_clocks clk_host]
  set_false_path -hold -from $fifo_words -to [get_clocks clk_host]

  # clock mux
  # CLK_SEL and side B's gate state are levels into side A's synchronizer.
  set side_a_sync [get_pins u_clock_mux.u_sync_a.stage1_q*/D]
  set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks {clk_host clk_sb}] -to $side_a_sync
  set_false_path -hold -from [get_clocks {clk_host clk_sb}] -to $side_a_sync

  # CLK_SEL and side A's gate state are levels into side B's synchronizer.
  set side_b_sync [get_pins u_clock_mux.u_sync_b.stage1_q*/D]
  set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks {clk_host clk_sa}] -to $side_b_sync
  set_false_path -hold -from [get_clocks {clk_host clk_sa}] -to $side_b_sync

  # Both gate states reach HOST_STATUS through synchronizers.
  set gate_state_sync [get_pins {u_host.u_sync_gate_a.stage1_q*/D u_host.u_sync_gate_b.stage1_q*/D}]
  set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks {clk_sa clk_sb}] -to $gate_state_sync
  set_false_path -hold -from [get_clocks {clk_sa clk_sb}] -to $gate_state_sync

  # Side B's gate state tells the core its running side through a
  # synchronizer. In func_b both ends run on clk_sb and the path is timed in
  # full, with the hold that the flow repairs on clk_scan.
  if {$core_clock ne "clk_sb"} {
    set side_sync [get_pins u_side_sync.stage1_q*/D]
    set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks clk_sb] -to $side_sync
    set_false_path -hold -from [get_clocks clk_sb] -to $side_sync
  }

  # scan chains
  # Once the chains are stitched, a chain that passes between clock trees
  # does so through a lockup latch. With scan_en low such a path carries
  # nothing, and on the functional clocks it is bounded like a crossing.
  set lockups [get_pins -quiet scan_lockup_*/Q]
  if {[llength $lockups]} {
    set_max_delay $crossing_delay -ignore_clock_latency -through $lockups -to [get_clocks {clk_sa clk_sb clk_host}]
    set_false_path -hold -through $lockups -to [get_clocks {clk_sa clk_sb clk_host}]
  }
}
