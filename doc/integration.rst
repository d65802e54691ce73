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

rxdsp and rxdsp-100 carry spare cells in their base layers. Release 1.6
changed the RTL of all six designs (the reset crossings, design review row
F1). rxdsp's layout is release 1.6's, and release 1.7 laid out the other
designs anew at commits ``36e0e71`` to ``dfbd270`` (record "Release 1.7").
Each figure below names the run that made it. Where a design has two
sign-off runs, the first recorded its figures and the second applied the
release bars; the hand-off views come from the second:

=============  ==========  ============
Design         Layout run  Sign-off run
=============  ==========  ============
rxdsp          r114        s72, s83
rxdsp-100      r137        s84, s85
rxdsp-eco1     r141        s92, s93
rxdsp-r2       r138        s86, s87
rxdsp-compact  r160        s98, s99
rxdsp-grid64   r169        s100, s101
=============  ==========  ============

Figures that name r30 or r31 were measured on the layouts of releases
1.0 and 1.1 and were not measured again.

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
run s72 measured 0.42% (7.6 mV) inside the block on VGND and 0.41% (7.4 mV)
on VPWR, as a share of the 1.80 V supply of the typical corner (tt_025C_1v80)
at which it computed the block's 155.0 mW of the workload. That leaves the
top 2.58%, or 46 mV at 1.80 V, from its supply to the block's met5 pins on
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

For rxdsp-100, setup binds in func_a100 at every corner, and hold binds at
ff, where the three functional modes share one worst path. Sign-off run s85
(layout r137) gives, in ns:

==========  ========  ========  ========  ========  ========  ========
Mode        Setup ss  Setup tt  Setup ff  Hold ss   Hold tt   Hold ff
==========  ========  ========  ========  ========  ========  ========
func_a100   1.047     3.139     3.567     0.428     0.233     0.122
func_a      2.125     3.661     4.089     0.428     0.233     0.122
func_b      3.294     4.212     4.562     0.429     0.233     0.122
scan_shift  20.933    21.898    22.332    0.327     0.241     0.124
==========  ========  ========  ========  ========  ========  ========

The worst setup path at ss runs in lane 1's multiplier
(``u_lane[1].u_unit.i_lo_c[8]`` to ``u_lane[1].u_unit.i_prod_d[28]``).
For rxdsp, sign-off runs s72 and s83 (layout r114) give setup slacks at ss
of 1.217 ns in func_a, 4.424 ns in func_b and 21.300 ns in scan_shift, and
hold slacks of 0.120 ns at ff and 0.304 ns at ss. rxdsp-eco1's slacks on
r141 (s93) are rxdsp's to the digit, and every changed net stays at 0.68
of its slew and capacitance limits or less (Results document, section
"rxdsp-eco1").

The timing models carry the block's clock insertion as the clock tree path
of each clock pin, from the pin to the registers. The top's clock trees
should allow for it, and the top must time the block with propagated
clocks, since with ideal clocks OpenSTA takes this insertion back off every
arc of the model. The shortest and longest clock tree paths of the
models were not read out. As a guide, the own clock check puts
clk_core's latest sink at 3.229 ns from clk_sa at ss and 1.212 ns at ff in
rxdsp (r114), and 3.279 ns from clk_sa at ss in rxdsp-100 (r137).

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
follow each source's own to within a few picoseconds. clk_core's narrowest
pulse, clk_sa's low pulse except in rxdsp-grid64 at ss, is narrower than
at the pin, with or without a switch. This target stays open in all six
designs (own check on the parasitics of each layout's sign-off):

=============  ==========  ======================  ======================  ==========
Design         Runs        ss_100C_1v60 (ns)       ff_n40C_1v95 (ns)       Target
=============  ==========  ======================  ======================  ==========
rxdsp          r114, s72   5.5516                  5.5531                  5.5555
rxdsp-100      r137, s84   4.9944                  4.9973                  5.000
rxdsp-eco1     r141, s92   5.5516                  5.5531                  5.5555
rxdsp-r2       r138, s86   5.5501                  5.5531                  5.5555
rxdsp-compact  r160, s98   5.5541 (high pulse)     5.5535                  5.5555
rxdsp-grid64   r169, s100  5.5553 (high pulse)     5.5547 (high pulse)     5.5555
=============  ==========  ======================  ======================  ==========

The slowest switch takes 6.06 cycles of clk_sb on the RTL and 5.70 on the
routed netlist in rxdsp, and 5.80 and 5.44 in rxdsp-100.
``switchover_rtl.rpt``, ``switchover_ss.rpt`` and ``switchover_ff.rpt`` in
each hand-off folder give the measured figures.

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
cover. result_valid falls at once with either pin, and reg_ack falls at
once with rst_host_n, and with rst_core_n for an access to the core, which
is answered again after the reset. After rst_core_n the mux opens side A, so clk_sa must run when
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
output at the fast corner. The largest gap of each folder, with the model's
and the block's arrival at that output, in ns:

=============  ==========  ======================================  ======================================
Design         Runs        func_a and func_b (func_a100 too)       scan_shift
=============  ==========  ======================================  ======================================
rxdsp          r114, s72   0.079, result_data[35], 1.588 / 1.509   0.134, scan_out[3], 2.662 / 2.528
rxdsp-100      r137, s85   0.073, result_data[26], 1.451 / 1.378   0.122, scan_out[3], 2.408 / 2.287
rxdsp-eco1     r141, s93   0.079, result_data[35], 1.588 / 1.509   0.134, scan_out[3], 2.662 / 2.528
rxdsp-r2       r138, s87   0.082, result_data[8], 1.671 / 1.589    0.130, scan_out[5], 2.611 / 2.481
rxdsp-compact  r160, s99   0.072, reg_rdata[16], 1.442 / 1.369     0.126, scan_out[4], 2.515 / 2.389
rxdsp-grid64   r169, s101  0.057, result_valid, 1.145 / 1.087      0.121, scan_out[3], 2.433 / 2.312
=============  ==========  ======================================  ======================================

For any design the top must therefore keep a hold margin of 0.09 ns on
every path that starts at a functional output of the block, and 0.16 ns
in scan shift, or apply the block's own derates (0.95 early, 1.05 late) to
the model's arcs, which closes the same gap and covers the late side as
well.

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
rxdsp         0         always 0          base with spare cells, 90 MHz
rxdsp-100     0         always 0          base with spare cells, 100 MHz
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
folder). Up to release 1.5 it found the macro's class and size, all 214
pins with their directions, uses, shapes and antenna figures, and the
obstructions of every layer the same, and only the order of the pins
different: the supply pins VGND and VPWR stand first in rxdsp-eco1's
abstract and last in rxdsp's, which LEF leaves free. The comparison of
r141 with r114 after s93 found the same: PASS.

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

rxdsp holds 47 clusters of spare cells, 609 cells, and rxdsp-100 50
clusters, 648 cells, for later metal-only changes (``make check-spares``
after s72 and on r137). Each cluster has two inverters, two NAND2, two NOR2, an a21oi, an
o21ai, a mux2, an xor2 and a buf_4, all of drive 2 or more, a conb_1 whose
low output ties every spare input, and, except for the two clusters c00 and
c01 behind the outer buffer bands, one sdfrtp_1 flop on its domain's
ungated clock and synchronized reset (clk_host for c02, clk_core for the
others). Every logic cell lies within 250 um of a cluster. Spare flops are
in no scan chain. rxdsp-eco1 uses 14 cells of c05, c03, c41 and c02, which
the spare map below, being rxdsp's, shows unconnected.

The spare map (document "Spare cell map") lists every cluster of rxdsp's
routed layout with its position, the unit beside it and its clock, and
every cell with its placement. ``make doc/spare_map.rst`` writes it with
``scripts/spare_map.tcl`` from the routed DEF and names the DEF's checksum
in its header, so a later ECO writes it again from the layout that it
changes and compares the checksum first. rxdsp-100 has 50 clusters of the
same contents in places of its own; the same script writes its map from
``build/flow-100/def/6_final.def`` (environment ``DEF_FILE`` and
``MAP_FILE``), which the repository does not hold. In r137 every spare
cell lies clear of the soft blockages.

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
abstract with rxdsp's, and rxdsp-100's holds a model and a constraints file
of func_a100 besides those of the other three modes. Release 1.6 built
each folder with ``make SIGNOFF_NAME=<design> views``, naming the layout
and sign-off runs (``LAYOUT_RUN`` and ``SIGNOFF_RUN``), after that design's
sign-off run. The table names the runs. Release 1.7 built every folder
after each design's release run, rxdsp's from r114 and s83. The manifests
name commits ``2ea05f2-dirty`` to ``2d26d09-dirty``, since the working tree
held the pictures, the documents and ``runs/signoff.csv`` that the build
was writing; no source of the views differs between those commits.

==================================  ==============================================  ==========  ==========  ============  ==========  =============  ============
File                                Contents                                        rxdsp       rxdsp-100   rxdsp-eco1    rxdsp-r2    rxdsp-compact  rxdsp-grid64
==================================  ==============================================  ==========  ==========  ============  ==========  =============  ============
rxdsp.gds                           layout, standard cells and SRAMs merged         r114        r137        r141          r138        r160           r169
rxdsp.lef                           abstract: L outline, pins, obstructions         r114        r137        r141          r138        r160           r169
rxdsp_MODE_CORNER.lib               timing model of func_a100 (rxdsp-100 only),     r114, s72   r137, s85   r141, s93     r138, s87   r160, s99      r169, s101
                                    func_a and func_b at ss, ff and tt, and of
                                    scan_shift at ss and ff
rxdsp_MODE.sdc                      constraints of each mode, stand-alone           r114, s72   r137, s85   r141, s93     r138, s87   r160, s99      r169, s101
rxdsp.v                             netlist without supply pins or physical cells   r114        r137        r141          r138        r160           r169
rxdsp_pg.v                          netlist with supply pins and every cell         r114        r137        r141          r138        r160           r169
rxdsp_ss_100C_1v60.spef             parasitics at ss, maximum RC                    s72         s85         s93           s87         s99            s101
rxdsp_ff_n40C_1v95.spef             parasitics at ff, minimum RC                    s72         s85         s93           s87         s99            s101
rxdsp_tt_025C_1v80.spef             parasitics at tt, nominal RC                    s72         s85         s93           s87         s99            s101
switchover_rtl.rpt                  clock switchover on the RTL                     RTL         RTL         patched RTL   RTL         RTL            patched RTL
switchover_ss.rpt                   clock switchover on the routed netlist at ss    r114, s72   r137, s85   r141, s93     r138, s87   r160, s99      r169, s101
switchover_ff.rpt                   clock switchover on the routed netlist at ff    r114, s72   r137, s85   r141, s93     r138, s87   r160, s99      r169, s101
check.txt                           verdicts of the views' own checks               r114, s72   r137, s85   r141, s93     r138, s87   r160, s99      r169, s101
lef_compare.txt                     rxdsp-eco1's abstract against rxdsp's           -           -           r141, r114    -           -              -
==================================  ==============================================  ==========  ==========  ============  ==========  =============  ============

Every check of the six folders passed (``check.txt``, no failure): the
LEF's size, 214 pins and supplies, every model against the block's 214
pins, each constraints file on the routed netlist, and the hold comparison
above. The L checks found the 73 notch-edge pins reachable in each LEF and
no GDS shape in the notch.
``make views-bad``, ``make check-lef-notch-bad``, ``make
check-gds-notch-bad`` and, for rxdsp-eco1, ``make compare-lef-bad`` last
saw each check refuse its broken copy in release 1.5's build.

The models and constraints of each design rest on its own layout and
extraction. The SPEF names the antenna diodes, fill and taps that ``rxdsp.v``
leaves out, so a timer reading the two together warns about those cells.
``rxdsp_pg.v`` holds them, and OpenSTA reads it with the SPEF without a
warning (the fill and tap cells become black boxes).

rxdsp-compact (release 1.4)
---------------------------

``rxdsp-compact`` is revision 2 (rxdsp-r2's function, registers and scan)
on a smaller L for the cost-down receiver ASIC. Its figures come from
layout run r160 (the phase table west of the error tables, global placement
at 0.64 of local density, commit ``160f705``) and sign-off runs s98 and
s99, the second of which gave s99 gave SIGNOFF PASS with the release bars, 31 checks passed. (document "Results", section
"rxdsp-compact").

Slot and notch: the bounding square is 2,502.4 um on a side (40 x
62.56 um), 6,262,006 um2, 79.0% of rxdsp's, with the origin at the
southwest corner. The notch for the ADC interface is the northeast square
from (1,251.2, 1,251.2) to (2,502.4, 2,502.4), so the corners of the L are
(0, 0), (2,502.4, 0), (2,502.4, 1,251.2), (1,251.2, 1,251.2),
(1,251.2, 2,502.4) and (0, 2,502.4). The GDS has no shape in the notch
(``make SIGNOFF_NAME=rxdsp-compact check-gds-notch`` on r160).

Pins, with rxdsp's names, order and 4 um pitch, as in r81's and r160's
routed DEFs (centres, in um):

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
floorplan. s99 read 0.37% on VGND and 0.37% on VPWR at 139.6 mW (an estimate, on the SRAMs'
typical-only view).

Hand-off folder: ``make SIGNOFF_NAME=rxdsp-compact views`` builds it in
``build/flow-compact/views_out``, with the file names and checks of the
other designs (table above), from layout run r160 and sign-off run s99. Its
abstract states the smaller L: ``SIZE 2502.4 BY 2502.4`` and an
``OVERLAP`` polygon on the six corners above; the obstructions cover the L
only. Every view check of r160's folder passed, with the models' hold
arrivals within 0.072 ns in func_a and func_b and 0.126 ns in scan_shift
of the block's own. rxdsp-compact's abstract is not compared with
rxdsp's, since its outline differs.

rxdsp-grid64 (release 1.5)
--------------------------

``rxdsp-grid64`` is revision 3 for the instrument model that steps the
harmonic phase reference over 64 grid settings. It has rxdsp-r2's function,
with the phase table doubled to 512 words in the same 2 KB SRAM as the other
seven, on rxdsp's outline with rxdsp's pins and supply points, so the
tables of the sections above on outline, pins, supplies, clocks and resets
hold for it unchanged. Its figures come from layout run r169 and sign-off
runs s100 and s101, the second of which ended ended SIGNOFF FAIL with the release
bars on its power and IR drop checks and power goals alone, which the
project's own check judges (document "Results", section "rxdsp-grid64").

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

Macros, in die coordinates (um), from its floorplan, which releases 1.6
and 1.7 left unchanged (r88 to r169):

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
(table in section "Hand-off files"), from layout run r169 and sign-off run
s101. Every views check passed, with the models' hold arrivals within
0.057 ns in func_a and func_b and 0.121 ns in scan_shift of the block's
own. s101 ended SIGNOFF FAIL on its power and IR drop checks and power
goals alone, which the sign-off command cannot judge on this derivative,
so this hand-off is not signed off.
