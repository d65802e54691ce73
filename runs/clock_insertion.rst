clk_core insertion delay (runs r13 to r18)
==========================================

clk_core leaves the mux's OR at the notch's inner corner and reaches 7,517
clock pins, which fill three quarters of a diamond round that corner: the
north arm, the east arm and the body of the L. The specification allows
3.5 ns of insertion delay from clk_sa or clk_sb at the slow corner. The
routed tree took 3.69 ns in r11 and 3.48 ns in r12 by the flow's report, and
3.80 and 3.60 ns by ``scripts/clock_skew.sh``. r12 differs from r11 only in a
buffer band that now abuts its row, so the placement alone moves the tree
by 0.2 ns.

Where the time went
-------------------

We followed the clock paths of r11 level by level, at the tree stage and in
the routed layout. The OR drives one buf_12, and its wire runs 490 um
south-west to the tree's first branch point at (1,125, 1,194), near the
middle of all sinks. Every branch starts there. The clock gate of lane 0
sits 80 um from the OR, yet its clock came back north through six levels
of the tree and reached it at 2.63 ns. The gate and four levels behind it
then brought its registers to 3.69 ns. The path to the east arm's capture
buffer went out to the branch point and back east, and the path to the
north arm's capture buffer went out and back north. Each arm pays the
distance from the corner to the middle of the sinks twice, some 400 to
550 um of clock wire and a level or two. The builder balances the rest of
the tree to these branches, and fills short ones with single buffers in a
row (levels 6 to 8 on the path to the far SRAM clock pins).

The gated units were spread widely (a lane's registers over 250 to 780 um),
but the builder had already hung each gate three levels above the registers,
and the gated branches ended within 0.06 ns of the rest on average. The
single late register in r11 (lane 0's ``x_a[6]``, 0.1 ns after the others)
hangs alone on a leaf buffer 70 um away.

What we tried
-------------

Each try was judged at the tree stage with the flow's reports (func_a,
slow corner, placement parasitics). r17 starts from r11's placement and
r18 has r12's placement bit for bit, so each compares with its own
reference directly. r13 to r16 place afresh with r12's flow.

===  ===============================================  ==============  =========  ==========
Run  Change                                           Insertion (ns)  Skew (ns)  Setup (ns)
===  ===============================================  ==============  =========  ==========
r11  as committed, built again                        3.700           0.241      0.838
r12  as committed, built again                        3.452           0.149      0.566
r13  a region for each gated unit, registers at 25%   3.739           0.317      0.417
r14  as r13, registers at 35%                         3.817           0.273      0.240
r15  placement density 0.75                           3.925           0.208      0.603
r16  placement density 0.85                           4.885           0.373      0.626
r17  a buffer for each arm, on r11's placement        3.266           0.235      0.740
r18  a buffer for each arm, on r12's placement        3.155           0.194      0.830
===  ===============================================  ==============  =========  ==========

In r13 and r14 each clock gate and its registers were members of a region,
a box round the registers' median after the first placement, grown until
its rows held the registers at the share given. The trees behind the gates
did not get shorter, the latest pins moved to the error stage and to
ungated registers, and setup lost 0.4 to 0.6 ns, since the registers were
drawn away from their logic. A denser placement (r15, r16) gathered the
cells into the middle and left longer spans to the SRAM clock pins, and the
builder's latency rose by about 0.25 and 1.2 ns.

What we changed
---------------

``flow/clock_arms.tcl`` runs before the tree is built. It puts three
clkbuf_16 beside the OR and gives each the clock pins of one part of the L,
by the notch's edges: 641 pins in the north arm, 484 in the east arm and
2,645 in the body, clock gates included. The builder then starts a tree at
the corner behind each buffer and balances the three, as it does behind the
clock gates. On r12's placement its own figures for clk_sa went from 3,354
to 3,554 ps to 2,968 to 3,322 ps, and its path depth from 9 to 15 cells to
8 to 13. On r11's placement the arms took 0.43 ns off, on r12's 0.30 ns.

The read registers are under dont_touch, which both the resizer's buffer
insertion and the database refuse, so the script releases each for its
clock pin and holds it again. The buffers are named ``clk_core_ARM_buffer``
and their nets ``clk_core_ARM``. With one name for both, the SPEF reader
took the net's inner nodes for pins of the cell, left the three nets
without parasitics, and ``scripts/clock_skew.sh`` rightly stopped with an
error.

Figures
-------

r18 went through the whole flow to GDS. Insertion is from clk_sa (func_a)
or clk_sb (func_b), skew over all 7,517 pins, and the r12 column comes
from the build that sign-off run s2 judged.

===========================================  =========  =========  =========
Figure                                       r11        r12        r18
===========================================  =========  =========  =========
insertion, func_a, ss (flow, extracted)      3.692 ns   3.477 ns   3.187 ns
insertion, func_b, ss (flow, extracted)      3.665 ns   3.520 ns   3.158 ns
skew, ss (flow, extracted)                   0.460 ns   0.272 ns   0.305 ns
insertion, func_a, tt                        2.032 ns   1.959 ns   1.757 ns
insertion, func_a, ff                        1.377 ns   1.349 ns   1.199 ns
insertion, func_a, ss (clock_skew.sh)        3.799 ns   3.598 ns   3.298 ns
insertion, func_b, ss (clock_skew.sh)        3.772 ns   3.641 ns   3.262 ns
skew, ss (clock_skew.sh)                     0.417 ns   0.283 ns   0.297 ns
func_a setup, ss                             0.592 ns   0.893 ns   0.869 ns
func_b setup, ss                             3.593 ns   3.583 ns   3.679 ns
scan_shift setup, ss                         20.786 ns  20.908 ns  20.618 ns
hold, worst of three modes, ff               0.125 ns   0.129 ns   0.130 ns
global route overflow at the end             0          0          0
detailed route violations                    0          0          0
cells without taps and fill (um2)            565,989    570,264    567,145
===========================================  =========  =========  =========

``clock_skew.sh`` extracted its own parasitics with sky130A's rules for all
three layouts. For r11 and r12 it agrees with its figures from sign-off's
parasitics (3.80 and 3.602 ns) within 0.005 ns. The antenna checks after global
and detailed routing find no violation in r18, and the floorplan checks
pass on its placement (six chains of 1,288 and 1,289 flops, the farthest
clk_core sink 1,777 um from the mux).

From the flow's report of r18, func_a at the slow corner::

    setup wns 0.869 ns
    hold worst 0.480 ns
    clk_core from clk_sa: 7517 sinks, insertion 3.187 ns, skew 0.305 ns
      earliest u_table_port.captured0[0][8]$_DFF_P_/CLK 2.882
      latest u_capture_unit.dout_q[4][17]$_DFF_P_/CLK 3.187

and from ``clock_skew.sh``::

    func_a  ss_100C_1v60    7518    16      3.298  0.297      3.298  0.297  extracted  PASS
    func_b  ss_100C_1v60    7518    16      3.262  0.297      3.262  0.297  extracted  PASS

Open points
-----------

Sign-off has not run on r18, and its clock figures above come from our own
extraction. The gain held on two placements (0.43 ns on r11's and 0.30 ns on
r12's), but each try in the table is a single placement, and a placement
alone moves the tree by about 0.2 ns. The builder still warns that the ways
to two registers differ in 18 cells (22 in r11), over the 16 that a strict
sign-off charges for. The split follows the notch's edges, so a change of
outline needs nothing new, but a clock mux moved away from the corner would
need other arms.
