# rxdsp-compact sign-off: revision 2's RTL on the cost-down receiver's smaller
# L (2,502.4 um square), with a floorplan of its own

include = "signoff/rxdsp.limits.toml"
design = "designs/rxdsp-compact.json"

[files]
synth = "build/flow-compact/synth/rxdsp.v"
def = "build/flow-compact/def/6_final.def"
gds = "build/flow-compact/orfs/results/sky130hd/rxdsp/base/6_final.gds"

# The slot: a 2,502.4 um square, 40 x 62.56 um where rxdsp's is 45, which
# is 79.0% of rxdsp's 7,925,351 um2. The locked limit stays beside it.
[[goal]]
figure = "die_area_um2"
max = 6262100
# 2,502.4 x 2,502.4 um is 6,262,006 um2

# rxdsp-r2's power goals, not relaxed: against rxdsp's release 1.2 sign-off
# run s22 (156.242 mW, of which 102.539 mW in the SRAMs and 53.703 mW in
# the cells). The block's figure rests on the SRAMs' typical-only view, so
# it is an estimate; the cells' share does not.
[[goal]]
figure = "power_mw"
max = 140.6
# 90% of 156.242 mW is 140.618 mW

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 51.01
# 95% of 53.703 mW is 51.018 mW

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
lef = "build/flow-compact/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow-compact/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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
# printed by flow/power_sources.py from build/flow-compact/def/2_floorplan.def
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
  ["met5", 5.00, 2426.24], ["met5", 5.00, 2453.44], ["met5", 5.00, 2480.64], ["met5", 141.22, 5.00],
  ["met5", 141.22, 2499.52], ["met5", 412.62, 5.00], ["met5", 412.62, 2499.52], ["met5", 684.02, 5.00],
  ["met5", 684.02, 2499.52], ["met5", 955.42, 5.00], ["met5", 955.42, 2499.52], ["met5", 1226.82, 5.00],
  ["met5", 1226.82, 2499.52], ["met5", 1498.22, 5.00], ["met5", 1769.62, 5.00], ["met5", 2041.02, 5.00],
  ["met5", 2312.42, 5.00], ["met5", 2497.40, 32.64], ["met5", 2497.40, 59.84], ["met5", 2497.40, 87.04],
  ["met5", 2497.40, 114.24], ["met5", 2497.40, 141.44], ["met5", 2497.40, 168.64], ["met5", 2497.40, 195.84],
  ["met5", 2497.40, 223.04], ["met5", 2497.40, 250.24], ["met5", 2497.40, 277.44], ["met5", 2497.40, 304.64],
  ["met5", 2497.40, 331.84], ["met5", 2497.40, 359.04], ["met5", 2497.40, 386.24], ["met5", 2497.40, 413.44],
  ["met5", 2497.40, 440.64], ["met5", 2497.40, 467.84], ["met5", 2497.40, 495.04], ["met5", 2497.40, 522.24],
  ["met5", 2497.40, 549.44], ["met5", 2497.40, 576.64], ["met5", 2497.40, 603.84], ["met5", 2497.40, 631.04],
  ["met5", 2497.40, 658.24], ["met5", 2497.40, 685.44], ["met5", 2497.40, 712.64], ["met5", 2497.40, 739.84],
  ["met5", 2497.40, 767.04], ["met5", 2497.40, 794.24], ["met5", 2497.40, 821.44], ["met5", 2497.40, 848.64],
  ["met5", 2497.40, 875.84], ["met5", 2497.40, 903.04], ["met5", 2497.40, 930.24], ["met5", 2497.40, 957.44],
  ["met5", 2497.40, 984.64], ["met5", 2497.40, 1011.84], ["met5", 2497.40, 1039.04], ["met5", 2497.40, 1066.24],
  ["met5", 2497.40, 1093.44], ["met5", 2497.40, 1120.64], ["met5", 2497.40, 1147.84], ["met5", 2497.40, 1175.04],
  ["met5", 2497.40, 1202.24], ["met5", 2497.40, 1229.44],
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
  ["met5", 127.65, 5.00], ["met5", 127.65, 2499.52], ["met5", 399.05, 5.00], ["met5", 399.05, 2499.52],
  ["met5", 670.45, 5.00], ["met5", 670.45, 2499.52], ["met5", 941.85, 5.00], ["met5", 941.85, 2499.52],
  ["met5", 1213.25, 5.00], ["met5", 1213.25, 2499.52], ["met5", 1484.65, 5.00], ["met5", 1756.05, 5.00],
  ["met5", 2027.45, 5.00], ["met5", 2298.85, 5.00], ["met5", 2497.40, 19.04], ["met5", 2497.40, 46.24],
  ["met5", 2497.40, 73.44], ["met5", 2497.40, 100.64], ["met5", 2497.40, 127.84], ["met5", 2497.40, 155.04],
  ["met5", 2497.40, 182.24], ["met5", 2497.40, 209.44], ["met5", 2497.40, 236.64], ["met5", 2497.40, 263.84],
  ["met5", 2497.40, 291.04], ["met5", 2497.40, 318.24], ["met5", 2497.40, 345.44], ["met5", 2497.40, 372.64],
  ["met5", 2497.40, 399.84], ["met5", 2497.40, 427.04], ["met5", 2497.40, 454.24], ["met5", 2497.40, 481.44],
  ["met5", 2497.40, 508.64], ["met5", 2497.40, 535.84], ["met5", 2497.40, 563.04], ["met5", 2497.40, 590.24],
  ["met5", 2497.40, 617.44], ["met5", 2497.40, 644.64], ["met5", 2497.40, 671.84], ["met5", 2497.40, 699.04],
  ["met5", 2497.40, 726.24], ["met5", 2497.40, 753.44], ["met5", 2497.40, 780.64], ["met5", 2497.40, 807.84],
  ["met5", 2497.40, 835.04], ["met5", 2497.40, 862.24], ["met5", 2497.40, 889.44], ["met5", 2497.40, 916.64],
  ["met5", 2497.40, 943.84], ["met5", 2497.40, 971.04], ["met5", 2497.40, 998.24], ["met5", 2497.40, 1025.44],
  ["met5", 2497.40, 1052.64], ["met5", 2497.40, 1079.84], ["met5", 2497.40, 1107.04], ["met5", 2497.40, 1134.24],
  ["met5", 2497.40, 1161.44], ["met5", 2497.40, 1188.64], ["met5", 2497.40, 1215.84], ["met5", 2497.40, 1243.04],
]

# faults that the project's own checks must catch
[[fault]]
name = "clock_mux_overlap"
patch = "tests/cases/faults/clock_mux_overlap.patch"
command = "scripts/switchover/run.sh --report build/reports-compact/switchover_fault.rpt"
says = "switchover: FAIL"

# The fault's copy of the project holds no sign-off parasitics, so the check
# reads the flow's own extraction of the routed layout at each corner.
[[fault]]
name = "late_clock_arm"
build = "python3 tests/cases/faults/stretch_clock_net.py build/flow-compact/timing/6_final/func_a.ss.spef clk_core_north 50"
command = "scripts/clock_skew.sh --def build/flow-compact/def/6_final.def --views build/flow-compact/views --spef ss_100C_1v60=build/flow-compact/timing/6_final/func_a.ss.spef --spef tt_025C_1v80=build/flow-compact/timing/6_final/func_a.tt.spef --spef ff_n40C_1v95=build/flow-compact/timing/6_final/func_a.ff.spef --jobs 3 --report build/reports-compact/clock_skew_fault.rpt"
says = "clock_skew: FAIL"
needs = [
  "build/flow-compact/def/6_final.def",
  "build/flow-compact/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
  "build/flow-compact/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef",
  "build/flow-compact/timing/6_final/func_a.ss.spef",
  "build/flow-compact/timing/6_final/func_a.tt.spef",
  "build/flow-compact/timing/6_final/func_a.ff.spef",
]
