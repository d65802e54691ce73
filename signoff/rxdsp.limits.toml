# Slaney-RXDSP block limits, from the specification
kind = "block"
kit = "sky130hd"

# planned 38,000 cells; a ceiling of twice that
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# all eight SRAMs counted as active
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0

# clocks: setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "clk_sa"
modes = ["func_a", "func_b"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.33333]

[[timing.clock]]
name = "clk_sb"
modes = ["func_a", "func_b"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.46875]

[[timing.clock]]
name = "clk_host"
modes = ["func_a", "func_b"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk_scan"
modes = ["scan_shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# clk_core, where the constraints name the mux output as a clock of its own
[[timing.clock]]
name = "clk_core"
modes = ["func_a"]
period_ns = 11.111
uncertainty_ns = [0.05, 0.33333]
optional = true

[[timing.clock]]
name = "clk_core"
modes = ["func_b"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.46875]
optional = true

# samples: 40% of the selected sample clock's period, 0.5 ns minimum
[[timing.port]]
name = "sample_*"
modes = ["func_a"]
input_ns = [0.5, 4.444]

[[timing.port]]
name = "sample_*"
modes = ["func_b"]
input_ns = [0.5, 6.3]

# results and register port on clk_host: 9 ns input and output delay
[[timing.port]]
name = "result_*"
modes = ["func_a", "func_b"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "reg_*"
modes = ["func_a", "func_b"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# every clocked port in shift, on clk_scan
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.5, 10.0]
output_ns = [0.0, 10.0]

# every port: driven and loaded as inside the receiver ASIC
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# point time for eight harmonics: 'FIGURE point_cycles N' from the workload
[[goal]]
figure = "bench_point_cycles"
max = 4300

# outline at RTL freeze: the L's core at 45% starting utilization from the
# first synthesis (488,936 um2 of scan flops and cells, 2,182,482 um2 of
# SRAMs) gives a bounding square of 2,813.3 um, 2,815.2 um on whole rows
[[goal]]
figure = "die_area_um2"
max = 7925400
