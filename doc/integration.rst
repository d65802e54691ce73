rxdsp integration
=================

``rxdsp`` is the harmonic receiver back end of the network analyzer, placed
in the receiver ASIC as one hard block. It is a flat sky130hd layout with
eight SRAM macros, routed on met1 to met4, with its supplies on met5. The top
level supplies four clocks, two resets, the five sample streams of the ADC
interface, the host's register port and result stream, and the scan pins.
The ports and registers are in the interface specification (rxdsp
interface).

The block comes in two designs, and the top can take either. ``rxdsp`` is
release 1.0, with sample clock A at 90 MHz. ``rxdsp-100`` is the same block
with sample clock A at 100 MHz, built from the same RTL. The two share the
outline, the pins, the supply points and the names of the hand-off files,
and each has its own hand-off folder and manifest. The figures of rxdsp come
from layout run r30 and sign-off run s5, the build of release 1.0, and those
of rxdsp-100 from layout run r31 and sign-off run s7.

Outline
-------

The block is an L. Its bounding square is 2,815.2 um on a side, with the
origin at the southwest corner, and the ADC interface fills the notch cut
out of its northeast corner. All coordinates below are in um, in the
block's own frame.

=========================  ======================
Corner of the L            Coordinates
=========================  ======================
southwest                  (0, 0)
southeast                  (2,815.2, 0)
east arm, north end        (2,815.2, 1,408.96)
notch, inner corner        (1,407.6, 1,408.96)
north arm, east end        (1,407.6, 2,815.2)
northwest                  (0, 2,815.2)
=========================  ======================

The notch is 1,407.6 um wide and 1,406.24 um high, since its south edge lies
on the row grid. The LEF abstract gives the bounding square as the macro's
size, the L as an OVERLAP shape, and obstructions on li1 and met1 to met5
over the L only, so the notch is free on every layer. The GDS holds no shape
in the notch, and its outline on the boundary layer is the L. sky130's
technology LEF has no OVERLAP layer, so the top's technology LEF needs
``LAYER OVERLAP TYPE OVERLAP ;`` for a tool to read the OVERLAP shape;
without it only the obstructions keep the top's cells and wires out of the
L.

Die area in the DEF
~~~~~~~~~~~~~~~~~~~

The routed DEF keeps the bounding square, ( 0 0 ) ( 2815200 2815200 ), as
its ``DIEAREA``, with the notch closed to placement and to met1 to met5. The
layout tool accepts an L-shaped die area and keeps it through the floorplan,
and OpenROAD, the GDS merge and the sign-off's early check all read it, but
the tool's rule check then takes everything outside the L for an obstruction
and marks a short at each of the 73 sample and clock pins on the notch's
edges, which are the pins the top must reach. The L is therefore stated by
the LEF and the GDS, not by the DEF.

Pins
----

The signal pins lie on the west and south edges and on the two edges of the
notch, next to the clock mux at the notch's inner corner. Coordinates are
pin centres, read from the routed DEF of run r30. The routed DEF of run r31
has the same pins, the supply pins included. A bus runs from the bit given
first to the bit given last.

===========  =============================  =========  =====  ======================  ===========
Edge         Pins, in order along the edge  Direction  Layer  Span                    Shape (um)
===========  =============================  =========  =====  ======================  ===========
west         result_valid                   out        met3   y 912.90                2.0 x 0.3
west         result_ready                   in         met3   y 916.98                2.0 x 0.3
west         result_data[39:0]              out        met3   y 921.06 to 1,076.78    2.0 x 0.3
west         reg_write                      in         met3   y 1,080.86              2.0 x 0.3
west         reg_wdata[31:0]                in         met3   y 1,084.94 to 1,208.70  2.0 x 0.3
west         reg_req                        in         met3   y 1,212.78              2.0 x 0.3
west         reg_rdata[31:0]                out        met3   y 1,216.86 to 1,340.62  2.0 x 0.3
west         reg_addr[11:0]                 in         met3   y 1,344.70 to 1,388.90  2.0 x 0.3
west         reg_ack                        out        met3   y 1,392.98              2.0 x 0.3
west         rst_core_n, rst_host_n         in         met3   y 1,397.06, 1,401.14    2.0 x 0.3
west         clk_host                       in         met3   y 1,405.22              2.0 x 0.3
notch west   clk_sa                         in         met3   y 1,412.70              2.0 x 0.3
notch west   sample_valid                   in         met3   y 1,416.78              2.0 x 0.3
notch west   sample_a1[0:13]                in         met3   y 1,420.86 to 1,473.22  2.0 x 0.3
notch west   sample_b1[0:13]                in         met3   y 1,476.62 to 1,528.98  2.0 x 0.3
notch south  clk_sb                         in         met2   x 1,411.51              0.14 x 3.72
notch south  sample_a2[0:13]                in         met2   x 1,415.65 to 1,467.63  0.14 x 3.72
notch south  sample_b2[0:13]                in         met2   x 1,471.77 to 1,523.75  0.14 x 3.72
notch south  sample_comb[0:13]              in         met2   x 1,527.43 to 1,579.41  0.14 x 3.72
south        clk_scan                       in         met2   x 1,411.51              0.14 x 2.0
south        test_mode, scan_en             in         met2   x 1,415.65, 1,419.79    0.14 x 2.0
south        scan_in[0:5]                   in         met2   x 1,423.47 to 1,443.71  0.14 x 2.0
south        scan_out[0:5]                  out        met2   x 1,447.39 to 1,467.63  0.14 x 2.0
===========  =============================  =========  =====  ======================  ===========

The notch-west pins run from x = 1,405.6 to 1,407.6, and the notch-south
pins from y = 1,405.24 to 1,408.96, so each ends on the notch's edge and can
be reached from inside the notch. The west and south pins start at the
block's outer edge.

Supplies
--------

VPWR and VGND enter on met5 at the block's outer edges only, never on the
notch's edges. Along the west and east edges the pins sit on the ends of
the horizontal met5 straps, and along the south and north edges on short
met5 stubs. These are the points at which sign-off's IR analysis feeds the
block (the power sources of its sign-off configuration). It held every one
of them at the ideal supply, so the top must join each of them to its grid.

==========================  =====  ======  ===================================  ==========
Edge                        Net    Points  Positions                            Shape (um)
==========================  =====  ======  ===================================  ==========
west, x 0 to 10             VGND   103     y = 19.04 to 2,793.44, every 27.2    10 x 1.6
west, x 0 to 10             VPWR   103     y = 32.64 to 2,807.04, every 27.2    10 x 1.6
east, x 2,805.2 to 2,815.2  VGND   52      y = 19.04 to 1,406.24, every 27.2    10 x 1.6
east, x 2,805.2 to 2,815.2  VPWR   51      y = 32.64 to 1,392.64, every 27.2    10 x 1.6
south, y 0 to 10            VGND   10      x = 127.65 to 2,570.25, every 271.4  1.6 x 10
south, y 0 to 10            VPWR   10      x = 141.22 to 2,583.82, every 271.4  1.6 x 10
north, y 2,809.44 to top    VGND   5       x = 127.65 to 1,213.25, every 271.4  1.6 x 5.76
north, y 2,809.44 to top    VPWR   5       x = 141.22 to 1,226.82, every 271.4  1.6 x 5.76
==========================  =====  ======  ===================================  ==========

The specification's limit of 3% static IR drop on each rail covers the
whole way from the chip's supply to the block's cells, so the block's own
drop and the top's drop to the block's pins add up. For rxdsp, sign-off
run s5 measured 0.41% (7.4 mV) inside the block on VGND and 0.39% (7.0 mV)
on VPWR, as a share of the 1.80 V supply of the typical corner (tt_025C_1v80)
at which it computed the block's 155.4 mW of the workload. That leaves the
top 2.59%, or 46 mV at 1.80 V, from its supply to the block's met5 pins on
each rail, with the block drawing about 86 mA. The
power and the drop are estimates, since each SRAM is counted at the 8 mW
of the specification and at what its typical-only Liberty gives.

Clocks and modes
----------------

The top supplies the four clocks below. ``clk_core`` is internal. It is the
output of the glitch-free clock mux at the notch's inner corner, which runs
it on ``clk_sa`` or ``clk_sb`` as CLK_SEL selects, and on ``clk_scan`` in
test mode.

========  ====================  ==========  ===========  ===============================
Clock     Pin                   Period      Frequency    Modes
========  ====================  ==========  ===========  ===============================
clk_sa    notch west, met3      11.111 ns   90 MHz       func_a, func_b
clk_sa    notch west, met3      10.000 ns   100 MHz      func_a100 (rxdsp-100 only)
clk_sb    notch south, met2     15.625 ns   64 MHz       func_a100, func_a, func_b
clk_host  west, met3            20 ns       50 MHz       func_a100, func_a, func_b
clk_scan  south, met2           50 ns       20 MHz       scan_shift
========  ====================  ==========  ===========  ===============================

rxdsp is signed off in three modes, and rxdsp-100 on its one routed
database in four, its own func_a100 and the same three with the 90 MHz
limits. The hand-off has one constraints file for each mode. In every mode
the block's own constraints carry 3% of the period as setup uncertainty
(0.300 ns on clk_sa in func_a100), 50 ps of hold uncertainty, and an
on-chip variation of 5% early and late.

==========  ======================================================  ==============
Mode        Pins and registers                                      clk_core
==========  ======================================================  ==============
func_a100   test_mode 0, scan_en 0, scan_in 0, CLK_SEL 0            clk_sa, 10 ns
func_a      test_mode 0, scan_en 0, scan_in 0, CLK_SEL 0            clk_sa
func_b      test_mode 0, scan_en 0, scan_in 0, CLK_SEL 1            clk_sb
scan_shift  test_mode 1, scan_en 1, rst_core_n 1, rst_host_n 1      clk_scan
==========  ======================================================  ==============

In scan_shift the constraints hold test_mode and both resets by case
analysis and time scan_en as an input on clk_scan. Every port then has a
budget of 10 ns on clk_scan.

For rxdsp-100, setup binds in func_a100 at every corner and hold binds at
ff, where all four modes share one worst path. Sign-off run s7 gives, in ns:

==========  ========  ========  ========  ========  ========  ========
Mode        Setup ss  Setup tt  Setup ff  Hold ss   Hold tt   Hold ff
==========  ========  ========  ========  ========  ========  ========
func_a100   0.358     3.246     3.713     0.365     0.232     0.125
func_a      1.436     3.768     4.235     0.365     0.232     0.125
func_b      4.437     4.783     4.929     0.365     0.232     0.125
scan_shift  20.749    22.026    22.512    0.252     0.232     0.125
==========  ========  ========  ========  ========  ========  ========

The worst setup path at ss runs in a lane's correlator, from its negated
sine register to the low partial product of Q (u_lane[1]). func_a has the
same worst path with 1.078 ns more. For rxdsp, sign-off run s5 gives setup
slacks at ss of 0.730 ns in func_a, 4.478 ns in func_b and 21.165 ns in
scan_shift, and hold slacks of 0.136 ns at ff and 0.320 ns at ss.

The timing models carry the block's clock insertion as the clock tree path
of each clock pin, from the pin to the registers. The top's clock trees
should allow for it, and the top must time the block with propagated
clocks, since with ideal clocks OpenSTA takes this insertion back off every
arc of the model. Figures at zero slew on the pin, from the shortest to the
longest clock tree path of each model, for rxdsp from run r30 and for
rxdsp-100 from run r31 (the rising edge):

=========  ========  ==========  =======================  =======================
Design     Clock     Model       ss_100C_1v60 (ns)        ff_n40C_1v95 (ns)
=========  ========  ==========  =======================  =======================
rxdsp      clk_sa    func_a      2.905 to 3.198           1.041 to 1.185
rxdsp      clk_sb    func_b      2.914 to 3.207           1.062 to 1.191
rxdsp      clk_host  func_a      1.750 to 1.816           0.652 to 0.689
rxdsp      clk_scan  scan_shift  3.997 to 4.420           1.426 to 1.615
rxdsp-100  clk_sa    func_a100   2.860 to 3.135           1.002 to 1.166
rxdsp-100  clk_sb    func_b      2.874 to 3.149           1.066 to 1.174
rxdsp-100  clk_host  func_a100   1.616 to 1.659           0.620 to 0.645
rxdsp-100  clk_scan  scan_shift  3.693 to 3.962           1.298 to 1.459
=========  ========  ==========  =======================  =======================

Switching the sample clock
~~~~~~~~~~~~~~~~~~~~~~~~~~

The host switches between the sample clocks through the register port, as
the interface specification (rxdsp interface), section "Changing the sample
clock", prescribes. It writes CONTROL.run = 0, switches the ADC interface
to the new clock and writes CLK_SEL, waits until HOST_STATUS shows the new
side running and the old side stopped, and writes CONTROL.run = 1. The old
clock must keep running until the switch has completed, because the mux
closes the old side on that clock, and the switch never completes if it has
stopped. A write of CLK_SEL is acknowledged only once the mux has settled.

===============  ====  =====================================================
Register         Bit   Meaning
===============  ====  =====================================================
CLK_SEL          0     sample clock, 0 for clk_sa, 1 for clk_sb
HOST_STATUS      0     core in reset
HOST_STATUS      1     side A running
HOST_STATUS      2     side B running
CORE_STATUS      3     running side as the core sees it, 0 for A, 1 for B
===============  ====  =====================================================

A switch completes within 8 cycles of the slower clock. clk_core's pulses
follow each source's own to within a few picoseconds. clk_sa's low pulse at
clk_core is narrower than at the pin, with or without a switch, which is the
one target of the block that stays open. In rxdsp (run r30) it is 3.0 ps
short of 5.5555 ns at ss and 4.3 ps at ff. In rxdsp-100 (run r31, with the
parasitics of s7) it is 4.9945 ns at ss and 4.9969 ns at ff, 5.5 and 3.1 ps
short of 5.000 ns. Its slowest switch takes 5.80 cycles of clk_sb on the
RTL and 5.43 on the routed netlist.
``switchover_rtl.rpt``, ``switchover_ss.rpt`` and ``switchover_ff.rpt`` in
each hand-off folder give the measured figures.

Resets
~~~~~~

Both resets are active low and asserted asynchronously, and each must stay
low for at least 100 ns, which covers three cycles of clk_host (rxdsp
interface, section "Resets"). rst_core_n clears the core, the clock mux,
CLK_SEL and both sides of every crossing, and stops clk_core while it is
low. rst_host_n clears the host domain and both sides of every crossing
while the core keeps running. After rst_core_n the mux opens side A, so
clk_sa must run when the core leaves reset.

Timing at the boundary
----------------------

The constraints files give the budgets that the block was signed off
against. Inputs and outputs count from the mean arrival of their clock at
the block's registers, which each file names by a register's clock pin
(``-reference_pin``). The timing models give the resulting setup and hold at
each input pin and the clock-to-output of each output, relative to the clock
at the block's pin.

=============================================  ==========  ========  ========
Ports                                          Clock       Max (ns)  Min (ns)
=============================================  ==========  ========  ========
sample inputs (func_a100)                      clk_sa      4.000     0.5
sample inputs (func_a)                         clk_sa      4.444     0.5
sample inputs (func_b)                         clk_sb      6.3       0.5
register port inputs and result_ready          clk_host    9.0       0.0
reg_ack, reg_rdata, result_valid, result_data  clk_host    9.0       0.0
inputs (scan_shift)                            clk_scan    10.0      0.5
outputs (scan_shift)                           clk_scan    10.0      0.0
=============================================  ==========  ========  ========

At 100 MHz the input delay of 4.000 ns leaves 6.000 ns of the cycle for a
sample inside the block, against 6.667 ns at 90 MHz.

rst_core_n and rst_host_n are asynchronous. They are held to one clk_sa
period of the mode from the pin (10.000 ns in func_a100), with no hold
check. The crossings inside the block have the same bound.

Hold at the block's outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A model's early and late delays of an arc are the same, since it leaves out
the block's on-chip variation, so its clock-to-output lies above the block's
own early-derated arrival. The check of the views compares the two at every
output at the fast corner. In run r30 the fast models lie above by at most
0.075 ns in func_a and func_b (on result_data[34], 1.492 ns against
1.417 ns) and 0.136 ns in scan_shift (on scan_out[1]). In run r31 of
rxdsp-100 they lie above by at most 0.071 ns in func_a100, func_a and func_b
(on result_data[30], 1.404 ns against 1.333 ns) and 0.119 ns in scan_shift
(on scan_out[2], 2.358 ns against 2.238 ns). For either design the top must
therefore keep a hold margin of 0.08 ns on every path that starts at a
functional output of the block, and 0.14 ns in scan shift, or apply the block's own derates (0.95
early, 1.05 late) to the model's arcs, which closes the same gap and covers
the late side as well.

SRAM estimates
--------------

The SRAMs have a typical-only Liberty view, which serves every corner with
a 10% derate on the macros' delays. Every setup and hold figure of a path
through a macro inside the block, the block's power and its IR drop are
therefore estimates. No port of the block reaches a macro without a
register between them, so the models' arcs at the pins do not rest on the
macros' view.

Hand-off files
--------------

``make views`` builds the files below into one folder, with a manifest
(``manifest.txt``) that gives each file's size, checksum and contents and
the runs that made them. Both designs use the same file names, so the top
reads either folder the same way:

=========  ===============================  ======================================
Design     Command                          Folder
=========  ===============================  ======================================
rxdsp      ``make views``                   ``build/flow/views_out``
rxdsp-100  ``make SIGNOFF_NAME=rxdsp-100    ``build/flow-100/views_out``
           views``
=========  ===============================  ======================================

The files of release 1.0 come from layout run r30 and sign-off run s5, and
those of rxdsp-100 from layout run r31 and sign-off run s7. Release 1.1 built both
folders again from a clean checkout (layout runs r33 and r34, sign-off runs
s9 and s10), whose routed layouts equal r30 and r31 byte for byte, and
built them once more from commit ``b0e386a`` (layout runs r35 and r36,
sign-off runs s14 and s15), with the same layouts and a mended testbench. rxdsp-100's
folder holds a model and a constraints file of func_a100 besides those of
the other three modes.

==================================  ==============================================  ===============  ===============
File                                Contents                                        rxdsp            rxdsp-100
==================================  ==============================================  ===============  ===============
rxdsp.gds                           layout, standard cells and SRAMs merged         r30              r31
rxdsp.lef                           abstract: L outline, pins, obstructions         r30              r31
rxdsp_MODE_CORNER.lib               timing model of func_a100 (rxdsp-100 only),     r30, s5          r31, s7
                                    func_a and func_b at ss, ff and tt, and of
                                    scan_shift at ss and ff
rxdsp_MODE.sdc                      constraints of each mode, stand-alone           r30, s5          r31, s7
rxdsp.v                             netlist without supply pins or physical cells   r30              r31
rxdsp_pg.v                          netlist with supply pins and every cell         r30              r31
rxdsp_ss_100C_1v60.spef             parasitics at ss, maximum RC                    s5               s7
rxdsp_ff_n40C_1v95.spef             parasitics at ff, minimum RC                    s5               s7
rxdsp_tt_025C_1v80.spef             parasitics at tt, nominal RC                    s5               s7
switchover_rtl.rpt                  clock switchover on the RTL                     make switchover  make switchover
switchover_ss.rpt                   clock switchover on the routed netlist at ss    r30              r31, s7
switchover_ff.rpt                   clock switchover on the routed netlist at ff    r30              r31, s7
check.txt                           verdicts of the views' own checks               r30, s5          r31, s7
==================================  ==============================================  ===============  ===============

Every check of rxdsp-100's views passed on r31: the LEF's size, 214 pins
and supplies, all twelve models against the block's 214 pins, the four
constraints files on the routed netlist, and the hold comparison above. The
L checks found the LEF's OVERLAP equal to the L's 5,945,927.6 um2 with the
73 notch-edge pins reachable, and no GDS shape in the notch. Each check
refused its broken copy, as for rxdsp.

The models and constraints of each design rest on its own layout and
extraction. The SPEF names the antenna diodes, fill and taps that ``rxdsp.v``
leaves out, so a timer reading the two together warns about those cells.
``rxdsp_pg.v`` holds them, and OpenSTA reads it with the SPEF without a
warning (the fill and tap cells become black boxes).
