# rxdsp-eco1 sign-off: CORE_STATUS[12] and CONFIG[11:8] = 1 made from spare
# cells in metal only on rxdsp's routed base (eco/rxdsp-eco1.changes)

include = "signoff/rxdsp.limits.toml"
design = "designs/rxdsp-eco1.json"

# synth is the patched RTL's synthesis, the reference for equivalence
[files]
synth = "build/flow-eco1/synth/rxdsp.v"
def = "build/flow-eco1/def/6_final.def"
gds = "build/flow-eco1/orfs/results/sky130hd/rxdsp/base/6_final.gds"

# The base layers and the clock tree are rxdsp's, and the change routes on
# met1 to met3 only, so met4, via3, met5 and via4 are rxdsp's masks.
[frozen]
start = "build/flow/def/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["met4", "via3", "met5", "via4"]
reason = "a metal-only change from spare cells: the front-end layers, the upper two metals and their vias are the base's masks"

# The change list connects 26 nets and takes spare inputs off the tie nets of
# four clusters, so 30 nets are routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30

# modes
[[mode]]
name = "func_a"
sdc = ["constraints/func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# SRAMs, with the flow's copies of their LEFs, which carry antenna gate areas
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow-eco1/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow-eco1/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAMs' Liberty sets 0.04 ns on address and mask pins, which no cell meets, and the SDC holds them to 0.75 ns"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_host_n"]
modes = ["func_a", "func_b"]
reason = "asynchronous reset pins into two-stage synchronizers in every domain: the core reset clears the core at once, two synchronizers hold reg_ack and result_valid low at once, and every other clear asserts and releases on the clock of the domain that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.request_q*", "u_core_regs.ack_q*"]
reason = "four-phase request and acknowledge of the register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_host.held_write_q*", "u_host.held_addr_q*", "u_host.held_wdata_q*"]
reason = "write flag, address and data held from before the request until the acknowledge falls"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.rdata_q*"]
reason = "read data held while the acknowledge is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.toggle_q*"]
reason = "point-done toggle, once a point"

[[crossing]]
scheme = "synchroniser"
from = ["u_result_fifo.write_gray_q*", "u_result_fifo.read_gray_q*"]
reason = "Gray-coded FIFO pointers, one bit a step"

[[crossing]]
scheme = "qualified"
from = ["u_result_fifo.storage_q*"]
reason = "FIFO words, written before the write pointer shows them and kept until the read pointer passes"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.open_a_q*", "u_clock_mux.open_b_q*"]
gated_by = ["u_host.clk_sel_q*"]
reason = "gate state of each side of the clock mux, into the other side, HOST_STATUS and the core's running side"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.clk_sel_q*"]
gated_by = ["u_clock_mux.open_a_q*", "u_clock_mux.open_b_q*"]
reason = "CLK_SEL into each side of the clock mux, where it meets the other side's gate state"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and the scan_out gates are added after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock trees"

# supply, fed on met5 at the floorplan's supply pins along the west and south
# edges, the north end of the north arm and the east end of the east arm
[power]
sources.VPWR = [
  ["met5", 5.00, 32.64], ["met5", 5.00, 59.84], ["met5", 5.00, 87.04], ["met5", 5.00, 114.24],
  ["met5", 5.00, 141.44], ["met5", 5.00, 168.64], ["met5", 5.00, 195.84], ["met5", 5.00, 223.04],
  ["met5", 5.00, 250.24], ["met5", 5.00, 277.44], ["met5", 5.00, 304.64], ["met5", 5.00, 331.84],
  ["met5", 5.00, 359.04], ["met5", 5.00, 386.24], ["met5", 5.00, 413.44], ["met5", 5.00, 440.64],
  ["met5", 5.00, 467.84], ["met5", 5.00, 495.04], ["met5", 5.00, 522.24], ["met5", 5.00, 549.44],
  ["met5", 5.00, 576.64], ["met5", 5.00, 603.84], ["met5", 5.00, 631.04], ["met5", 5.00, 658.24],
  ["met5", 5.00, 685.44], ["met5", 5.00, 712.64], ["met5", 5.00, 739.84], ["met5", 5.00, 767.04],
  ["met5", 5.00, 794.24], ["met5", 5.00, 821.44], ["met5", 5.00, 848.64], ["met5", 5.00, 875.84],
  ["met5", 5.00, 903.04], ["met5", 5.00, 930.24], ["met5", 5.00, 957.44], ["met5", 5.00, 984.64],
  ["met5", 5.00, 1011.84], ["met5", 5.00, 1039.04], ["met5", 5.00, 1066.24], ["met5", 5.00, 1093.44],
  ["met5", 5.00, 1120.64], ["met5", 5.00, 1147.84], ["met5", 5.00, 1175.04], ["met5", 5.00, 1202.24],
  ["met5", 5.00, 1229.44], ["met5", 5.00, 1256.64], ["met5", 5.00, 1283.84], ["met5", 5.00, 1311.04],
  ["met5", 5.00, 1338.24], ["met5", 5.00, 1365.44], ["met5", 5.00, 1392.64], ["met5", 5.00, 1419.84],
  ["met5", 5.00, 1447.04], ["met5", 5.00, 1474.24], ["met5", 5.00, 1501.44], ["met5", 5.00, 1528.64],
  ["met5", 5.00, 1555.84], ["met5", 5.00, 1583.04], ["met5", 5.00, 1610.24], ["met5", 5.00, 1637.44],
  ["met5", 5.00, 1664.64], ["met5", 5.00, 1691.84], ["met5", 5.00, 1719.04], ["met5", 5.00, 1746.24],
  ["met5", 5.00, 1773.44], ["met5", 5.00, 1800.64], ["met5", 5.00, 1827.84], ["met5", 5.00, 1855.04],
  ["met5", 5.00, 1882.24], ["met5", 5.00, 1909.44], ["met5", 5.00, 1936.64], ["met5", 5.00, 1963.84],
  ["met5", 5.00, 1991.04], ["met5", 5.00, 2018.24], ["met5", 5.00, 2045.44], ["met5", 5.00, 2072.64],
  ["met5", 5.00, 2099.84], ["met5", 5.00, 2127.04], ["met5", 5.00, 2154.24], ["met5", 5.00, 2181.44],
  ["met5", 5.00, 2208.64], ["met5", 5.00, 2235.84], ["met5", 5.00, 2263.04], ["met5", 5.00, 2290.24],
  ["met5", 5.00, 2317.44], ["met5", 5.00, 2344.64], ["met5", 5.00, 2371.84], ["met5", 5.00, 2399.04],
  ["met5", 5.00, 2426.24], ["met5", 5.00, 2453.44], ["met5", 5.00, 2480.64], ["met5", 5.00, 2507.84],
  ["met5", 5.00, 2535.04], ["met5", 5.00, 2562.24], ["met5", 5.00, 2589.44], ["met5", 5.00, 2616.64],
  ["met5", 5.00, 2643.84], ["met5", 5.00, 2671.04], ["met5", 5.00, 2698.24], ["met5", 5.00, 2725.44],
  ["met5", 5.00, 2752.64], ["met5", 5.00, 2779.84], ["met5", 5.00, 2807.04], ["met5", 141.22, 5.00],
  ["met5", 141.22, 2810.20], ["met5", 412.62, 5.00], ["met5", 412.62, 2810.20], ["met5", 684.02, 5.00],
  ["met5", 684.02, 2810.20], ["met5", 955.42, 5.00], ["met5", 955.42, 2810.20], ["met5", 1226.82, 5.00],
  ["met5", 1226.82, 2810.20], ["met5", 1498.22, 5.00], ["met5", 1769.62, 5.00], ["met5", 2041.02, 5.00],
  ["met5", 2312.42, 5.00], ["met5", 2583.82, 5.00], ["met5", 2810.20, 32.64], ["met5", 2810.20, 59.84],
  ["met5", 2810.20, 87.04], ["met5", 2810.20, 114.24], ["met5", 2810.20, 141.44], ["met5", 2810.20, 168.64],
  ["met5", 2810.20, 195.84], ["met5", 2810.20, 223.04], ["met5", 2810.20, 250.24], ["met5", 2810.20, 277.44],
  ["met5", 2810.20, 304.64], ["met5", 2810.20, 331.84], ["met5", 2810.20, 359.04], ["met5", 2810.20, 386.24],
  ["met5", 2810.20, 413.44], ["met5", 2810.20, 440.64], ["met5", 2810.20, 467.84], ["met5", 2810.20, 495.04],
  ["met5", 2810.20, 522.24], ["met5", 2810.20, 549.44], ["met5", 2810.20, 576.64], ["met5", 2810.20, 603.84],
  ["met5", 2810.20, 631.04], ["met5", 2810.20, 658.24], ["met5", 2810.20, 685.44], ["met5", 2810.20, 712.64],
  ["met5", 2810.20, 739.84], ["met5", 2810.20, 767.04], ["met5", 2810.20, 794.24], ["met5", 2810.20, 821.44],
  ["met5", 2810.20, 848.64], ["met5", 2810.20, 875.84], ["met5", 2810.20, 903.04], ["met5", 2810.20, 930.24],
  ["met5", 2810.20, 957.44], ["met5", 2810.20, 984.64], ["met5", 2810.20, 1011.84], ["met5", 2810.20, 1039.04],
  ["met5", 2810.20, 1066.24], ["met5", 2810.20, 1093.44], ["met5", 2810.20, 1120.64], ["met5", 2810.20, 1147.84],
  ["met5", 2810.20, 1175.04], ["met5", 2810.20, 1202.24], ["met5", 2810.20, 1229.44], ["met5", 2810.20, 1256.64],
  ["met5", 2810.20, 1283.84], ["met5", 2810.20, 1311.04], ["met5", 2810.20, 1338.24], ["met5", 2810.20, 1365.44],
  ["met5", 2810.20, 1392.64],
]
sources.VGND = [
  ["met5", 5.00, 19.04], ["met5", 5.00, 46.24], ["met5", 5.00, 73.44], ["met5", 5.00, 100.64],
  ["met5", 5.00, 127.84], ["met5", 5.00, 155.04], ["met5", 5.00, 182.24], ["met5", 5.00, 209.44],
  ["met5", 5.00, 236.64], ["met5", 5.00, 263.84], ["met5", 5.00, 291.04], ["met5", 5.00, 318.24],
  ["met5", 5.00, 345.44], ["met5", 5.00, 372.64], ["met5", 5.00, 399.84], ["met5", 5.00, 427.04],
  ["met5", 5.00, 454.24], ["met5", 5.00, 481.44], ["met5", 5.00, 508.64], ["met5", 5.00, 535.84],
  ["met5", 5.00, 563.04], ["met5", 5.00, 590.24], ["met5", 5.00, 617.44], ["met5", 5.00, 644.64],
  ["met5", 5.00, 671.84], ["met5", 5.00, 699.04], ["met5", 5.00, 726.24], ["met5", 5.00, 753.44],
  ["met5", 5.00, 780.64], ["met5", 5.00, 807.84], ["met5", 5.00, 835.04], ["met5", 5.00, 862.24],
  ["met5", 5.00, 889.44], ["met5", 5.00, 916.64], ["met5", 5.00, 943.84], ["met5", 5.00, 971.04],
  ["met5", 5.00, 998.24], ["met5", 5.00, 1025.44], ["met5", 5.00, 1052.64], ["met5", 5.00, 1079.84],
  ["met5", 5.00, 1107.04], ["met5", 5.00, 1134.24], ["met5", 5.00, 1161.44], ["met5", 5.00, 1188.64],
  ["met5", 5.00, 1215.84], ["met5", 5.00, 1243.04], ["met5", 5.00, 1270.24], ["met5", 5.00, 1297.44],
  ["met5", 5.00, 1324.64], ["met5", 5.00, 1351.84], ["met5", 5.00, 1379.04], ["met5", 5.00, 1406.24],
  ["met5", 5.00, 1433.44], ["met5", 5.00, 1460.64], ["met5", 5.00, 1487.84], ["met5", 5.00, 1515.04],
  ["met5", 5.00, 1542.24], ["met5", 5.00, 1569.44], ["met5", 5.00, 1596.64], ["met5", 5.00, 1623.84],
  ["met5", 5.00, 1651.04], ["met5", 5.00, 1678.24], ["met5", 5.00, 1705.44], ["met5", 5.00, 1732.64],
  ["met5", 5.00, 1759.84], ["met5", 5.00, 1787.04], ["met5", 5.00, 1814.24], ["met5", 5.00, 1841.44],
  ["met5", 5.00, 1868.64], ["met5", 5.00, 1895.84], ["met5", 5.00, 1923.04], ["met5", 5.00, 1950.24],
  ["met5", 5.00, 1977.44], ["met5", 5.00, 2004.64], ["met5", 5.00, 2031.84], ["met5", 5.00, 2059.04],
  ["met5", 5.00, 2086.24], ["met5", 5.00, 2113.44], ["met5", 5.00, 2140.64], ["met5", 5.00, 2167.84],
  ["met5", 5.00, 2195.04], ["met5", 5.00, 2222.24], ["met5", 5.00, 2249.44], ["met5", 5.00, 2276.64],
  ["met5", 5.00, 2303.84], ["met5", 5.00, 2331.04], ["met5", 5.00, 2358.24], ["met5", 5.00, 2385.44],
  ["met5", 5.00, 2412.64], ["met5", 5.00, 2439.84], ["met5", 5.00, 2467.04], ["met5", 5.00, 2494.24],
  ["met5", 5.00, 2521.44], ["met5", 5.00, 2548.64], ["met5", 5.00, 2575.84], ["met5", 5.00, 2603.04],
  ["met5", 5.00, 2630.24], ["met5", 5.00, 2657.44], ["met5", 5.00, 2684.64], ["met5", 5.00, 2711.84],
  ["met5", 5.00, 2739.04], ["met5", 5.00, 2766.24], ["met5", 5.00, 2793.44], ["met5", 127.65, 5.00],
  ["met5", 127.65, 2810.20], ["met5", 399.05, 5.00], ["met5", 399.05, 2810.20], ["met5", 670.45, 5.00],
  ["met5", 670.45, 2810.20], ["met5", 941.85, 5.00], ["met5", 941.85, 2810.20], ["met5", 1213.25, 5.00],
  ["met5", 1213.25, 2810.20], ["met5", 1484.65, 5.00], ["met5", 1756.05, 5.00], ["met5", 2027.45, 5.00],
  ["met5", 2298.85, 5.00], ["met5", 2570.25, 5.00], ["met5", 2810.20, 19.04], ["met5", 2810.20, 46.24],
  ["met5", 2810.20, 73.44], ["met5", 2810.20, 100.64], ["met5", 2810.20, 127.84], ["met5", 2810.20, 155.04],
  ["met5", 2810.20, 182.24], ["met5", 2810.20, 209.44], ["met5", 2810.20, 236.64], ["met5", 2810.20, 263.84],
  ["met5", 2810.20, 291.04], ["met5", 2810.20, 318.24], ["met5", 2810.20, 345.44], ["met5", 2810.20, 372.64],
  ["met5", 2810.20, 399.84], ["met5", 2810.20, 427.04], ["met5", 2810.20, 454.24], ["met5", 2810.20, 481.44],
  ["met5", 2810.20, 508.64], ["met5", 2810.20, 535.84], ["met5", 2810.20, 563.04], ["met5", 2810.20, 590.24],
  ["met5", 2810.20, 617.44], ["met5", 2810.20, 644.64], ["met5", 2810.20, 671.84], ["met5", 2810.20, 699.04],
  ["met5", 2810.20, 726.24], ["met5", 2810.20, 753.44], ["met5", 2810.20, 780.64], ["met5", 2810.20, 807.84],
  ["met5", 2810.20, 835.04], ["met5", 2810.20, 862.24], ["met5", 2810.20, 889.44], ["met5", 2810.20, 916.64],
  ["met5", 2810.20, 943.84], ["met5", 2810.20, 971.04], ["met5", 2810.20, 998.24], ["met5", 2810.20, 1025.44],
  ["met5", 2810.20, 1052.64], ["met5", 2810.20, 1079.84], ["met5", 2810.20, 1107.04], ["met5", 2810.20, 1134.24],
  ["met5", 2810.20, 1161.44], ["met5", 2810.20, 1188.64], ["met5", 2810.20, 1215.84], ["met5", 2810.20, 1243.04],
  ["met5", 2810.20, 1270.24], ["met5", 2810.20, 1297.44], ["met5", 2810.20, 1324.64], ["met5", 2810.20, 1351.84],
  ["met5", 2810.20, 1379.04], ["met5", 2810.20, 1406.24],
]

# faults that the project's own checks must catch
[[fault]]
name = "clock_mux_overlap"
patch = "tests/cases/faults/clock_mux_overlap.patch"
command = "scripts/switchover/run.sh --report build/reports-eco1/switchover_fault.rpt"
says = "switchover: FAIL"

# The fault's copy of the project holds no sign-off parasitics, so the check
# reads the flow's own extraction of the routed layout at each corner.
[[fault]]
name = "late_clock_arm"
build = "python3 tests/cases/faults/stretch_clock_net.py build/flow-eco1/timing/6_final/func_a.ss.spef clk_core_north 50"
command = "scripts/clock_skew.sh --spef ss_100C_1v60=build/flow-eco1/timing/6_final/func_a.ss.spef --spef tt_025C_1v80=build/flow-eco1/timing/6_final/func_a.tt.spef --spef ff_n40C_1v95=build/flow-eco1/timing/6_final/func_a.ff.spef --jobs 3 --report build/reports-eco1/clock_skew_fault.rpt"
says = "clock_skew: FAIL"
needs = [
  "build/flow-eco1/def/6_final.def",
  "build/flow-eco1/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
  "build/flow-eco1/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef",
  "build/flow-eco1/timing/6_final/func_a.ss.spef",
  "build/flow-eco1/timing/6_final/func_a.tt.spef",
  "build/flow-eco1/timing/6_final/func_a.ff.spef",
]
