rxdsp integration
=================

``rxdsp`` is the harmonic receiver back end of the network analyzer, placed
in the receiver ASIC as one hard block. It is a flat sky130hd layout with
eight SRAM macros, routed on met1 to met4, with its supplies on met5. The top
level supplies four clocks, two resets, the five sample streams of the ADC
interface, the host's register port and result stream, and the scan pins.
The ports and registers are in the interface specification (rxdsp
interface).

The block comes in six designs, and the top can take any of them.
``rxdsp`` is the release at 90 MHz on sample clock A. ``rxdsp-100`` is the
same block with sample clock A at 100 MHz, built from the same RTL.
``rxdsp-eco1`` is rxdsp's routed layout changed in metal only: it adds the
stalled bit CORE_STATUS[12] and reads revision 1 at CONFIG[11:8] (section
"Revisions and spare cells"). ``rxdsp-r2`` is revision 2, a full-mask
revision with rxdsp-eco1's function in RTL, the clocks of the tables' SRAM
ports gated, and a layout of its own for lower power. ``rxdsp-compact`` is
revision 2 on a smaller L (section "rxdsp-compact (release 1.4)"), and
``rxdsp-grid64`` is revision 3, with 64 grid settings in its phase table
(section "rxdsp-grid64 (release 1.5)"). All but rxdsp-compact share the
outline, the pins and the supply points. All six share the names of the
hand-off files, and each has its own hand-off folder and manifest.

Since release 1.2, rxdsp and rxdsp-100 carry spare cells in their base
layers, so their layouts are not those of releases 1.0 and 1.1. Each figure
below names the run that made it. Those of release 1.2 come from layout runs
r44 (rxdsp), r45 (rxdsp-100) and r46 (rxdsp-eco1) and sign-off runs s22 to
s24, and those of release 1.3 from r57 to r60 and s38 to s41 (rxdsp-r2 is
r60 and s41). Release 1.4's rebuilds r82 to r85 (s58 to s61) and release
1.5's r108 to r111 (s66 to s69) equal those layouts byte for byte, and
release 1.5's hand-off folders come from the latter. Figures that name r30, r31, s5 or s7 were measured on the layouts of
releases 1.0 and 1.1 and were not measured again on release 1.2's.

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
ff, where all four modes share one worst path. Sign-off run s23 (release
1.2, layout r45) gives, in ns:

==========  ========  ========  ========  ========  ========  ========
Mode        Setup ss  Setup tt  Setup ff  Hold ss   Hold tt   Hold ff
==========  ========  ========  ========  ========  ========  ========
func_a100   0.195     3.128     3.547     0.314     0.224     0.129
func_a      1.272     3.650     4.070     0.314     0.224     0.129
func_b      4.416     4.763     4.913     0.314     0.224     0.129
scan_shift  20.938    21.926    22.342    0.205     0.224     0.129
==========  ========  ========  ========  ========  ========  ========

The worst setup path at ss runs in the error-term stage, from a step
register to the sum of port 0's multiplier
(``u_error.stage_step[1][0]`` to ``u_error.g_port[0].u_multiplier.sum_i[41]``);
func_a has the same worst path with 1.078 ns more. In release 1.1 (s7) the
worst path ran in a lane's correlator with 0.358 ns. For rxdsp, sign-off run
s22 (layout r44) gives setup slacks at ss of 0.945 ns in func_a, 4.387 ns in
func_b and 21.412 ns in scan_shift, and hold slacks of 0.130 ns at ff and
0.273 ns at ss. rxdsp-eco1's are given under "Revisions and spare cells".

The timing models carry the block's clock insertion as the clock tree path
of each clock pin, from the pin to the registers. The top's clock trees
should allow for it, and the top must time the block with propagated
clocks, since with ideal clocks OpenSTA takes this insertion back off every
arc of the model. The shortest and longest clock tree path that each model
gives for the rising edge, for rxdsp from run r44 and for rxdsp-100 from run
r45 (release 1.2), without the block's on-chip variation:

=========  ========  ==========  =======================  =======================
Design     Clock     Model       ss_100C_1v60 (ns)        ff_n40C_1v95 (ns)
=========  ========  ==========  =======================  =======================
rxdsp      clk_sa    func_a      2.727 to 3.075           0.988 to 1.141
rxdsp      clk_sb    func_b      2.735 to 3.083           1.011 to 1.147
rxdsp      clk_host  func_a      1.479 to 1.588           0.567 to 0.608
rxdsp      clk_scan  scan_shift  3.490 to 3.832           1.265 to 1.416
rxdsp-100  clk_sa    func_a100   2.777 to 3.082           0.978 to 1.126
rxdsp-100  clk_sb    func_b      2.792 to 3.094           1.031 to 1.134
rxdsp-100  clk_host  func_a100   1.486 to 1.519           0.574 to 0.601
rxdsp-100  clk_scan  scan_shift  3.595 to 3.892           1.272 to 1.418
=========  ========  ==========  =======================  =======================

rxdsp-eco1's models (run r46) give rxdsp's paths to within 1 ps, since
its clock tree is rxdsp's: clk_sa in func_a 2.727 to 3.076 ns at ss, clk_scan
3.490 to 3.833 ns at ss.

Switching the sample clock
~~~~~~~~~~~~~~~~~~~~~~~~~~

The host switches between the sample clocks through the register port, as
the interface specification (rxdsp interface), section "Changing the sample
clock", prescribes. It writes CONTROL.run = 0, switches the ADC interface
to the new clock and writes CLK_SEL, waits until HOST_STATUS shows the new
side running and the old side stopped, and writes CONTROL.run = 1. The old
clock must keep running until the switch has completed, because the mux
closes the old side on that clock, and the switch never completes if it has
stopped. A write of CLK_SEL is held only until any switch that an earlier
write started has completed, so its reg_ack comes before the switch that it
starts is done. That switch has completed once HOST_STATUS shows the new side
running and the old side stopped, and only then may the old clock stop.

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
one target of the block that stays open (own check after sign-off runs s22
to s24):

==========  =======  ======================  ======================  ==========
Design      Run      ss_100C_1v60 (ns)       ff_n40C_1v95 (ns)       Target
==========  =======  ======================  ======================  ==========
rxdsp       r44      5.5525                  5.5531                  5.5555
rxdsp-eco1  r46      5.5525                  5.5531                  5.5555
rxdsp-100   r45      4.9935                  4.9963                  5.000
==========  =======  ======================  ======================  ==========

rxdsp's and rxdsp-eco1's are no worse than release 1.1's (5.5525 and
5.5512 ns); rxdsp-100's are 1.0 and 0.6 ps worse than release 1.1's
(4.9945 and 4.9969 ns), since the spare placement changed the routes
between the chain's fixed cells. The slowest switch takes 6.06 cycles of
clk_sb on the RTL and 5.71 on the routed netlist in rxdsp and rxdsp-eco1,
and 5.80 and 5.43 in rxdsp-100. ``switchover_rtl.rpt``,
``switchover_ss.rpt`` and ``switchover_ff.rpt`` in each hand-off folder
give the measured figures.

Resets
~~~~~~

Both resets are active low and asynchronous at the pins, and each must stay
low for at least 100 ns (rxdsp interface, section "Resets"). rst_core_n
clears the core, the clock mux, CLK_SEL and both sides of every crossing,
and stops clk_core while it is low. rst_host_n clears the host domain and
both sides of every crossing while the core keeps running, and reg_req must
be low while it is low. The core and the clock mux are cleared at once.
Every other clear takes place on edges of the running clock of the domain
that it clears, by the third edge after the pin falls, which the 100 ns
cover. result_valid falls at once with either pin, and reg_ack with
rst_host_n. After rst_core_n the mux opens side A, so clk_sa must run when
the core leaves reset.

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
output at the fast corner. In run r44 of rxdsp (and its rebuild r82) the fast models lie above
by at most 0.075 ns in func_a and func_b (on reg_rdata[2], 1.489 ns against
1.415 ns) and 0.128 ns in scan_shift (on scan_out[0], 2.527 ns against
2.399 ns). In run r45 of rxdsp-100 (and r83) they lie above by at most 0.068 ns in
func_a100, func_a and func_b (on result_data[35], 1.358 ns against
1.290 ns) and 0.121 ns in scan_shift (on scan_out[5], 2.392 ns against
2.271 ns). In run r46 of rxdsp-eco1 (and r84) they lie above by the same 0.075 ns
in func_a and func_b and 0.128 ns in scan_shift (2.528 ns against
2.399 ns). In run r60 of rxdsp-r2 (and r85) they lie above by at most 0.086 ns in
func_a and func_b (on result_data[14], 1.710 ns against 1.624 ns) and
0.125 ns in scan_shift (on scan_out[4], 2.459 ns against 2.335 ns). For
any design the top must therefore keep a hold margin of 0.09 ns on every
path that starts at a functional output of the block, and 0.14 ns in scan
shift, or apply the block's own derates (0.95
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

Revisions and spare cells
-------------------------

CONFIG[11:8] gives the revision of the layout, and software should read it
before it uses CORE_STATUS[12] (interface specification, section "Design
revisions"):

============  ========  ================  ==========================================
Design        Revision  CORE_STATUS[12]   Layout
============  ========  ================  ==========================================
rxdsp         0         always 0          release 1.2 base, 90 MHz
rxdsp-100     0         always 0          release 1.2 base, 100 MHz
rxdsp-eco1    1         stalled           rxdsp's base layers, metals changed
rxdsp-r2      2         stalled           full-mask revision, 90 MHz
rxdsp-grid64  3         stalled           full-mask revision, 64 grid settings
============  ========  ================  ==========================================

CORE_STATUS[12] reads 1 once a pass has had to wait for room in the result
FIFO, and a core reset or any write of CONTROL clears it; the host reset
leaves it alone. Its register is the spare flop ``spare_c03_flop0``, which keeps
its name in rxdsp-eco1's netlist and stands for the RTL's
``u_core_regs.stalled_q``, on clk_core and the synchronized core reset. **It is in no scan chain.** The six chains of
rxdsp-eco1 are rxdsp's, flop for flop, so a scan pattern set of rxdsp
applies unchanged, and the stalled register neither loads nor unloads in
scan shift. Its value after scan is not defined until the next core reset
or CONTROL write, and ATPG should treat it as an uncontrolled, unobserved
register.

rxdsp-eco1 has rxdsp's pins, outline, supplies and clock tree. Its cells,
placement and every layer up to the first metal are rxdsp's, and met4,
via3, met5 and via4 are unchanged, so the masks that differ are li1 to met3
and the vias between them. Its hand-off LEF is compared with rxdsp's by
``make SIGNOFF_NAME=rxdsp-eco1 views`` (file ``lef_compare.txt`` in its
folder): the macro's class and size, all
214 pins with their directions, uses, shapes and antenna figures, and the
obstructions of every layer are the same. The one difference in the file is
the order of the pins: the supply pins VGND and VPWR stand first in
rxdsp-eco1's abstract and last in rxdsp's, which LEF leaves free.

On rxdsp-r2 CORE_STATUS[12] is the RTL's ``u_core_regs.stalled_q``, an
ordinary scan flop in one of the six chains, so a scan pattern set must be
generated for rxdsp-r2's own netlist; rxdsp's does not apply. Its chains
hold one more flop than rxdsp's and are ordered by rxdsp-r2's placement.
The clock of each table SRAM port passes a clock gate that opens only in a
cycle that accesses the port and is held open by scan_en, which software
cannot see. rxdsp-r2 has rxdsp's outline, pins and supply points, and
carries 51 spare clusters of its own.

Spare cells
~~~~~~~~~~~

Both bases hold 50 clusters of spare cells, 648 cells, for later metal-only
changes. Each cluster has two inverters, two NAND2, two NOR2, an a21oi, an
o21ai, a mux2, an xor2 and a buf_4, all of drive 2 or more, a conb_1 whose
low output ties every spare input, and, except for the two clusters c00 and
c01 behind the outer buffer bands, one sdfrtp_1 flop on its domain's
ungated clock and synchronized reset (clk_host for c02, clk_core for the
others). Every logic cell lies within 250 um of a cluster. Spare flops are
in no scan chain. rxdsp-eco1 uses ten cells of c02, c03 and c38, which the
spare map of rxdsp-eco1 would list as connected; the map below is the
bases'.

The spare map (document "Spare cell map") lists every cluster of rxdsp's
routed layout with its position, the unit beside it and its clock, and
every cell with its placement. ``make doc/spare_map.rst`` writes it with
``scripts/spare_map.tcl`` from the routed DEF and names the DEF's checksum
in its header, so a later ECO writes it again from the layout that it
changes and compares the checksum first. rxdsp-100 has 50 clusters of the
same contents in places of its own; the same script writes its map from
``build/flow-100/def/6_final.def`` (environment ``DEF_FILE`` and
``MAP_FILE``), which the repository does not hold.

Hand-off files
--------------

``make views`` builds the files below into one folder, with a manifest
(``manifest.txt``) that gives each file's size, checksum and contents and
the runs that made them. All six designs use the same file names, so the
top reads any folder the same way:

=============  ==========================================  ================================
Design         Command                                     Folder
=============  ==========================================  ================================
rxdsp          ``make views``                              ``build/flow/views_out``
rxdsp-100      ``make SIGNOFF_NAME=rxdsp-100 views``       ``build/flow-100/views_out``
rxdsp-eco1     ``make SIGNOFF_NAME=rxdsp-eco1 views``      ``build/flow-eco1/views_out``
rxdsp-r2       ``make SIGNOFF_NAME=rxdsp-r2 views``        ``build/flow-r2/views_out``
rxdsp-compact  ``make SIGNOFF_NAME=rxdsp-compact views``   ``build/flow-compact/views_out``
rxdsp-grid64   ``make SIGNOFF_NAME=rxdsp-grid64 views``    ``build/flow-grid64/views_out``
=============  ==========================================  ================================

rxdsp-eco1's folder also holds ``lef_compare.txt``, the comparison of its
abstract with rxdsp's. Release 1.2's files come from commit ``daa6157``:
rxdsp's from layout run r44 and sign-off run s22, rxdsp-100's from r45 and
s23, and rxdsp-eco1's from r46 and s24. Release 1.3 rebuilt those three
layouts byte for byte and built rxdsp-r2's folder from commit ``f79470f``,
layout run r60 and sign-off run s41. Release 1.4 rebuilt all four layouts
byte for byte and built all five folders from commit ``8c09cdd``:
rxdsp's from layout run r82 and sign-off run s58, rxdsp-100's from r83
and s59, rxdsp-eco1's from r84 and s60, rxdsp-r2's from r85 and s61, and
rxdsp-compact's from r86 and s62 (section "rxdsp-compact (release
1.4)"). r82 to r85 equal r44, r45, r46 and r60 byte for byte, and their
folders' checks give the figures of release 1.2's and 1.3's folders.
Release 1.5 rebuilt all five layouts byte for byte and built all six
folders from commit ``01e0fa2``, from layout runs r108 to r113 and
sign-off runs s66 to s71 in the order of the table below, which names
these runs. The five released designs' abstracts and netlists equal
release 1.4's byte for byte, and their GDS files differ from release
1.4's only in the dates in their records. rxdsp-100's folder holds a model and
a constraints file of func_a100 besides those of the other three modes.

==================================  ==============================================  ==========  ==========  ============  ==========  =============  ============
File                                Contents                                        rxdsp       rxdsp-100   rxdsp-eco1    rxdsp-r2    rxdsp-compact  rxdsp-grid64
==================================  ==============================================  ==========  ==========  ============  ==========  =============  ============
rxdsp.gds                           layout, standard cells and SRAMs merged         r108        r109        r110          r111        r112           r113
rxdsp.lef                           abstract: L outline, pins, obstructions         r108        r109        r110          r111        r112           r113
rxdsp_MODE_CORNER.lib               timing model of func_a100 (rxdsp-100 only),     r108, s66   r109, s67   r110, s68     r111, s69   r112, s70      r113, s71
                                    func_a and func_b at ss, ff and tt, and of
                                    scan_shift at ss and ff
rxdsp_MODE.sdc                      constraints of each mode, stand-alone           r108, s66   r109, s67   r110, s68     r111, s69   r112, s70      r113, s71
rxdsp.v                             netlist without supply pins or physical cells   r108        r109        r110          r111        r112           r113
rxdsp_pg.v                          netlist with supply pins and every cell         r108        r109        r110          r111        r112           r113
rxdsp_ss_100C_1v60.spef             parasitics at ss, maximum RC                    s66         s67         s68           s69         s70            s71
rxdsp_ff_n40C_1v95.spef             parasitics at ff, minimum RC                    s66         s67         s68           s69         s70            s71
rxdsp_tt_025C_1v80.spef             parasitics at tt, nominal RC                    s66         s67         s68           s69         s70            s71
switchover_rtl.rpt                  clock switchover on the RTL                     RTL         RTL         patched RTL   RTL         RTL            patched RTL
switchover_ss.rpt                   clock switchover on the routed netlist at ss    r108, s66   r109, s67   r110, s68     r111, s69   r112, s70      r113, s71
switchover_ff.rpt                   clock switchover on the routed netlist at ff    r108, s66   r109, s67   r110, s68     r111, s69   r112, s70      r113, s71
check.txt                           verdicts of the views' own checks               r108, s66   r109, s67   r110, s68     r111, s69   r112, s70      r113, s71
lef_compare.txt                     rxdsp-eco1's abstract against rxdsp's           -           -           r110, r108    -           -              -
==================================  ==============================================  ==========  ==========  ============  ==========  =============  ============

Every check of the three folders passed on release 1.2's build, of
rxdsp-r2's on release 1.3's, of all five on release 1.4's and of all six
on release 1.5's: the LEF's
size, 214 pins and supplies, every model against the block's 214 pins, each
constraints file on the routed netlist, and the hold comparison above. The
L checks found the 73 notch-edge pins reachable in each LEF and no GDS shape
in the notch. ``make views-bad``, ``make check-lef-notch-bad``,
``make check-gds-notch-bad`` and, for rxdsp-eco1, ``make compare-lef-bad``
saw each check refuse its broken copy in each design, rxdsp-r2's and
rxdsp-compact's included, and in release 1.5's build in rxdsp-grid64.

The models and constraints of each design rest on its own layout and
extraction. The SPEF names the antenna diodes, fill and taps that ``rxdsp.v``
leaves out, so a timer reading the two together warns about those cells.
``rxdsp_pg.v`` holds them, and OpenSTA reads it with the SPEF without a
warning (the fill and tap cells become black boxes).

rxdsp-compact (release 1.4)
---------------------------

``rxdsp-compact`` is revision 2 (rxdsp-r2's function, registers and scan)
on a smaller L for the cost-down receiver ASIC. Its figures come from
layout run r81 and sign-off run s57, the trial build from commit
``cbcc8e8``'s flow. Release 1.4's clean build of commit ``8c09cdd`` gave
the same routed DEF byte for byte (layout run r86) and SIGNOFF PASS with
the release bars and the same figures (s62).

Slot and notch: the bounding square is 2,502.4 um on a side (40 x
62.56 um), 6,262,006 um2, 79.0% of rxdsp's, with the origin at the
southwest corner. The notch for the ADC interface is the northeast square
from (1,251.2, 1,251.2) to (2,502.4, 2,502.4), so the corners of the L are
(0, 0), (2,502.4, 0), (2,502.4, 1,251.2), (1,251.2, 1,251.2),
(1,251.2, 2,502.4) and (0, 2,502.4). The GDS has no shape in the notch
(``make SIGNOFF_NAME=rxdsp-compact check-gds-notch`` after s57 and after
s62).

Pins, with rxdsp's names, order and 4 um pitch, from r81's routed DEF
(centres, in um):

=============  ====  ==============================================================
Edge           Pins  Positions
=============  ====  ==============================================================
notch west     30    x = 1,248.4; y from 1,254.94 (clk_sa) to 1,371.22 (sample_b1[13]):
                     clk_sa, sample_valid, sample_a1, sample_b1
notch south    43    y = 1,248.4; x from 1,255.11 (clk_sb) to 1,423.01
                     (sample_comb[13]): clk_sb, sample_a2, sample_b2, sample_comb
west           124   x = 1.0; y from 1,254.94 (clk_host) to 1,747.26 (result_valid):
                     the host port, the result stream and the resets
south          15    y = 1.0; x from 1,662.21 (scan_out[5]) to 1,718.33 (clk_scan):
                     the scan and test pins, from the comb buffer's east halo
=============  ====  ==============================================================

Supply: VPWR and VGND enter on met5 at the outer edges only, as on rxdsp:
every 27.2 um along the west edge and the east arm's east end, and every
271.4 um along the south edge and the north arm's north end; none on the
notch edges. The sign-off configuration ``signoff/rxdsp-compact.toml``
lists every point, as ``flow/power_sources.py`` prints them from the
floorplan. s57 read 0.36% of static drop on VGND and 0.35% on VPWR at
139.7 mW (an estimate, on the SRAMs' typical-only view).

Hand-off folder: ``make SIGNOFF_NAME=rxdsp-compact views`` builds it in
``build/flow-compact/views_out``, with the file names and checks of the
other designs (table above), from layout run r86 and sign-off run s62. Its
abstract states the smaller L: ``SIZE 2502.4 BY 2502.4`` and an
``OVERLAP`` polygon on the six corners above; the obstructions cover the L
only. On release 1.4's build every view check passed (``check.txt``: the
LEF's size, its 214 pins shape for shape against the routed DEF and its
two supplies; the eight timing models' pins; the three stand-alone
constraint files; the models' hold arrivals within 0.053 ns in func_a and
func_b and 0.132 ns in scan_shift of the block's own). The notch check of
the LEF passed (size, outline, obstructions, no pin in the notch, the 73
notch pins on its edges and reachable, routing layers open inside the L),
and the GDS notch check found no shape in the notch. ``views-bad``,
``check-lef-notch-bad`` and ``check-gds-notch-bad`` refused their broken
copies on the same build (a renamed pin in a model, the square abstract
with 3 failures, a shape drawn in the notch). rxdsp-compact's abstract is
not compared with rxdsp's, since its outline differs.

rxdsp-grid64 (release 1.5)
--------------------------

``rxdsp-grid64`` is revision 3 for the instrument model that steps the
harmonic phase reference over 64 grid settings. It has rxdsp-r2's function,
with the phase table doubled to 512 words in the same 2 KB SRAM as the other
seven, on rxdsp's outline with rxdsp's pins and supply points, so the
tables of the sections above on outline, pins, supplies, clocks and resets
hold for it unchanged. Its figures come from layout run r106 and sign-off
run s65 (SIGNOFF OPEN, with power and IR drop judged by the project's own
check; record "rxdsp-grid64 layout"), and release 1.5's build gave them
again (r113 with the same routed DEF, s71).

Registers and revisions: CONFIG[11:8] reads 3 and CONFIG[12] reads 1, which
tells software that the phase table holds 64 grid settings. The grid
setting is SETUP[21:16], and PHASE covers 0x800-0x9FF with the word address
{grid[5:0], k-1[2:0]}. On revisions 0 to 2 SETUP[21] reads 0, CONFIG[12]
reads 0, and 0x900-0x9FF is unmapped (interface specification, sections
"Registers", "Design revisions" and "Tables"). Software that writes a grid
setting above 31 should read CONFIG[12] first. CORE_STATUS[12] and scan
behave as on revision 2, and a scan pattern set must be generated for
rxdsp-grid64's own netlist.

Tables on one port: each table SRAM is used on port 0 alone, for the
prefetch reads and for host writes and reads, with port 1 tied off (clock
low, deselected). A host table access waits at most 4 clk_core cycles for
the prefetch with five lanes, so a table access on the register port takes
at most about four clk_host cycles longer than on an idle table. Each
table's port 0 clock passes one clock gate, held open by scan_en.

Macros, in die coordinates (um), from r106's floorplan (that of r88 to r106):

==================================  ======  ============================  ========================
Instance                            Orient  Box                           Content
==================================  ======  ============================  ========================
u_capture[0].u_buffer.u_macro       R0      (694.14, 1819.86) to          a1 capture buffer
                                            (1377.24, 2236.40)
u_capture[1].u_buffer.u_macro       R180    (694.14, 2358.06) to          b1 capture buffer
                                            (1377.24, 2774.60)
u_capture[2].u_buffer.u_macro       MX      (1837.70, 957.36) to          a2 capture buffer
                                            (2520.80, 1373.90)
u_capture[3].u_buffer.u_macro       R0      (1837.70, 419.16) to          b2 capture buffer
                                            (2520.80, 835.70)
u_capture[4].u_buffer.u_macro       MY      (779.24, 39.66) to            comb capture buffer
                                            (1462.34, 456.20)
u_error_table[0].u_buffer.u_macro   R180    (35.88, 1336.86) to           error table of port 1
                                            (718.98, 1753.40)
u_error_table[1].u_buffer.u_macro   MY      (35.88, 550.26) to            error table of port 2
                                            (718.98, 966.80)
u_phase_table.u_macro               R180    (35.88, 39.66) to             phase table
                                            (718.98, 456.20)
==================================  ======  ============================  ========================

All eight are sky130_sram_2kbyte_1rw1r_32x512_8, so the GDS holds no 1 KB
SRAM. Each keeps a 30 um halo for placement. They lie inside the L, and the
top sees only the block's abstract.

Hand-off folder: ``make SIGNOFF_NAME=rxdsp-grid64 views`` builds it in
``build/flow-grid64/views_out`` with the file names of the other designs
(table in section "Hand-off files"). Release 1.5's build made it from
layout run r113 and sign-off run s71 (commit ``01e0fa2``), and every views
check passed: the LEF's size (2,815.2 um square, with the L), its 214 pins
against the routed DEF and its two supplies, the eight timing models'
pins, the three stand-alone constraint files, and the models' hold
arrivals within 0.063 ns in func_a and func_b and 0.113 ns in scan_shift
of the block's own. The LEF notch check passed with the 73 notch pins
reachable, and the GDS has no shape in the notch. ``views-bad``,
``check-lef-notch-bad`` and ``check-gds-notch-bad`` refused their broken
copies. s71 ended SIGNOFF FAIL on its power and IR drop checks and power
goals alone, which the sign-off command cannot judge on this derivative,
so this hand-off is not signed off.
