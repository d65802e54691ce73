rxdsp-grid64 layout
===================

The derivative was taken from its committed placement (r90, record
"rxdsp-grid64 floorplan") through the clock tree, global route, detailed
route and finishing with ``make SIGNOFF_NAME=rxdsp-grid64 cts``, ``grt``,
``route`` and ``finish gds``, all at four threads in ``build/flow-grid64``.
Runs r91 to r99 and r106 are the attempts. r106 is the layout that stands,
judged by sign-off run s65; r99 before it by s63 and s64. Figures are the flow's own at ss unless a line says
otherwise: placement parasitics behind the tree, global route parasitics at
global route, and the flow's extraction on the routed layout.

The tree on the committed settings (r91)
----------------------------------------

r91 ran the tree and the global route with the settings that the placement
was committed with. Behind the tree every mode met setup and hold:

==========  =========  =========  ================================================================
Mode        WNS (ns)   Hold (ns)  Worst setup path
==========  =========  =========  ================================================================
func_a      +0.436     +0.150 ff  ``u_error.g_port[1].u_multiplier.operand_coefficient_i[8]`` to
                                  ``u_error.g_port[1].u_multiplier.shared_high[31]``
func_b      +4.403     +0.150 ff  ``u_clock_mux.u_sync_a.stage2_q`` to ``scan_lockup_5_2``
scan_shift  +21.170    +0.150 ff  ``u_capture_unit.bus_sample[14]`` to ``scan_lockup_5_0``
==========  =========  =========  ================================================================

The spare flops' reset recovery, -9.801 ns at placement, was mended by the
timing repair behind the tree. The worst recovery path then read +6.47 ns,
and the spare flops' worst +6.73 ns (``spare_c09_flop0``).

clk_core reached 7,483 pins at 2.989 ns from clk_sa and 3.011 ns from clk_sb
with 0.389 ns of skew. Corrected by the 0.099 ns that the tree stage reads
under the project's check on the routed layout (record "rxdsp-r2 layout for
power"), that is 3.088 and 3.110 ns, 0.21 and 0.19 ns inside the 3.30 ns aim.
The latest branch is b2's clk1 (``u_capture[3].u_buffer.u_macro/clk1``) in
the east arm. The tree builder put a clkbuf_4 between the root buffer and
the east arm's buffer to balance that arm (0.23 ns), and four levels run from
there to b2's corner at (2,492, 898) um.

The three table gates stand in the row that the flow fixes 38 um south of
the mux, at y = 1,362.7 um and 94 to 124 um from the OR. Both error table
gates hang five cells below the OR. The phase table's clk0 arrived at
2.990 ns against the latest register's 2.970 ns, so the level script moved
its gate one level up, four cells below the OR. The table clock pins then
arrive at 2.600 ns (error table 0), 2.843 ns (error table 1) and 2.797 ns
(phase table), inside the registers' spread.

At global route r91 read +0.866 ns in func_a, +4.370 ns in func_b and
+0.145 ns of hold at ff, but six gcell edges stood one track over the
adjusted capacity at the end of the stage, which misses the bar for
detailed routing. The repairs behind the tree and on the global routes had
sized 9,731 and 3,641 cells up, the second with no endpoint failing.

Global route overflow
---------------------

Four of r91's six edges lie in the rows between the two error tables, where
the result FIFO stands beside the west pins, and two at the mux corner. The
map shows the tracks used on each gcell edge, the larger of the two
directions, counted from the routing guides that each run's global route
wrote (r91 and r99), with the edges over capacity at the end of the stage
ringed. Red is 18 tracks or more. r99's guides were written before its
antenna repair, whose edge is ringed.
Each half was drawn by ``scripts/congestion_map.py`` (``GUIDES REPORT
OUT.ppm 18``) from the run's guides and the router's congestion report,
and the rings and the pair put together with ImageMagick. r91's guides were
not kept, so only r99's half can be drawn again.

.. image:: ../doc/figures/rxdsp-grid64_congestion.png
   :width: 700

The FIFO's 1,280 storage flops fill the rows from x = 189 to 554 um and
y = 998 to 1,303 um, and the wires from them to the read multiplexer run
east and west. In r94 a cut at x = 426 um through those rows crossed 917
wires, 650 of them on nets that the repairs had buffered, and both met1 and
met3 were nearly full there. At the corner the error stage's port 1
multiplier was placed round the mux, the first stage and the arm buffers,
and at global route cells took 77% of a 90 by 50 um window south-west of
the OR. Of the 55 edges that went over capacity in r91 to r99, 53 lie in a
gcell column that holds a met4 power strap and the other two on the border
of one. The straps stand every 13.57 um, so only about half the columns hold
one, and the met1 to met4 via stacks at each rail under a strap take tracks
from met2 and met3.

The attempts that followed, each judged at global route:

- r92 repaired only the cells of failing paths on both stages (rxdsp-compact's
  setting). Behind the tree that repair set the spare flops' recovery ends
  apart instead of buffering their net, and left func_a at -8.932 ns. The
  repair on the global routes then did the work, and 14 edges overflowed.
- r93 repaired slew and capacitance behind the tree ahead of the timing
  repair, which buffered the reset net, and placed the design again with
  the placer's cells swelled until routes need 90% of the capacity. The
  FIFO's rows cleared and two edges at the corner remained, but the tree
  came 0.3 ns later (3.289 ns, 3.388 ns corrected), over the aim. The
  placement was dropped.
- r94 kept the slew repair on r90's placement. The repair of failing paths
  behind the tree then changed no cell and left -0.671 ns in func_a, so the
  repair on the global routes inserted its buffers after the full route, and
  12 edges overflowed in the FIFO's rows.
- r95 kept no global routing reserve on met3 and met4, which carry no cell
  pins, and r96 halved the one on met2 as well. Two and three edges stayed
  over, at the corner and in the FIFO's rows.
- r97 went back to the flow's repair over all cells on both stages, after
  the slew repair behind the tree, so that the buffers are in place before
  the full route. Two edges remained.
- r98 kept the placer's logic out of the mux corner with soft blockages,
  60 um into the body and 30 um into each arm. The corner cleared, but the
  new placement moved the tree 0.4 ns later (3.385 ns, 3.484 ns corrected)
  and three edges overflowed in the FIFO's rows. The blockages were taken
  out again.

r99 is r97 with the repair on the global routes confined to failing paths'
cells, which changed 13 cells there. The stage's first global route ended
with one edge one track over, at the mux corner ((1,373.1, 1,400.7) to
(1,380.0, 1,407.6) um, vertical, by the router's congestion report), and
the incremental routes after the two repairs stored no congestion marker,
so the stage's routes were clean before the antenna repair. The antenna repair that follows it in the same stage then puts a repeater on
``sample_b2[9]``, and its route leaves one edge one track over at
(1,573.2, 1,090.2) um in the lanes, with free tracks. Both states were read
by loading the stage's database afresh, the state before the antenna repair
from a repeat of the stage that saved it there and otherwise gave r99's
database byte for byte. The bar is therefore missed by
one track at the end of the stage, and by one track at the end of its first
global route too. We routed r99 all the same, since the routes before the
antenna repair were clean and its timing was met, and the detailed router closed that edge with
the rest.

Antenna repair inside an incremental route (r106)
-------------------------------------------------

r99's last overflow came from wires that the antenna repair added after
the stage's last incremental route. r106 runs the repair between
``global_route -start_incremental`` and ``-end_incremental``
(``ANTENNA_REROUTE=1``, ``flow/antennas.tcl``), so the router places the
repaired nets' new wires with congestion in view, as it does after the
timing repairs. It repeated r99's stage from r99's tree: the same 61 diodes
and 19 repeaters, and the incremental route after them stored no
congestion marker. Reloading the stage's database and routing it again
incrementally, the check that had found r99's edge at (1,573.2, 1,090.2)
um, now finds none; the one marker left in the database is the first
global route's at the mux corner, which the later routes cleared. The
routes handed to the detailed router therefore have no overflow. r106
routed with 0 violations, and its timing is r99's within a picosecond or
two:

===============================  ============  ============
Figure                           r99 (s64)     r106 (s65)
===============================  ============  ============
overflow after the stage         1 edge        none
func_a setup at ss               +0.529 ns     +0.529 ns
hold, worst (ff)                 +0.112 ns     +0.112 ns
cell area                        556,252 um2   556,276 um2
wire length                      2,508,390 um  2,508,460 um
flow's func_a WNS                +0.444 ns     +0.452 ns
===============================  ============  ============

The settings that stand, in the Makefile's rxdsp-grid64 branch:

==========================  =================================================================
Setting                     Reason
==========================  =================================================================
CTS_REPAIR_DESIGN=1         slew and capacitance repaired behind the tree ahead of the timing
                            repair, since the spare flops' reset net arrives there unbuffered
                            (``flow/post_cts.tcl``)
CTS_REPAIR_ALL_CELLS=1,     the flow's repair over all cells behind the tree, where a repair of
REPAIR_FEW_CELLS=1          failing paths changed nothing (r94), and failing paths' cells alone
                            on the global routes, where the flow's repair sized 3,641 cells up
                            with no endpoint failing (r91) and 4,355 for two (r97)
ROUTE_RESERVE               0.2, 0.1, 0 and 0 on met1 to met4, no reserve on the two layers that
                            carry no cell pins (``flow/global_route.tcl``)
ROUTE_REPAIR_SLEW,          rxdsp-compact's repair on the routed layout with the kit's maximum-RC
ROUTE_REPAIR_SETUP,         rules, since the repairs before routing aim at zero and sign-off
ROUTE_REPAIR_RULES          wants +0.20 ns in func_a (``flow/route_repair.tcl``)
ANTENNA_REROUTE=1           the antenna repair inside an incremental global route (r106,
                            ``flow/antennas.tcl``)
==========================  =================================================================

Both shared scripts take the new settings with defaults that run exactly
the commands they issued before. rxdsp-compact's tree and global route,
built from its own placement once with the committed scripts and once with
these, gave the same databases, guides and constraints byte for byte. The
other released designs take the same default paths and were not rebuilt.

The routed layout (r99)
-----------------------

The detailed router ended with no violation and the antenna check after it
with none. The repair on the extracted layout sized 10 drivers of nets over
0.65 ns up, and its three rounds took setup on the maximum-RC extraction from
-0.051 to +0.378 ns, sizing 412 cells up and adding 15 buffers. Timing at
``build/flow-grid64/timing/6_final``:

==========  =========  ========  =========  =========  ============================================================
Mode        WNS (ns)   TNS (ns)  Hold ss    Hold ff    Worst setup path
==========  =========  ========  =========  =========  ============================================================
func_a      +0.444     0.000     +0.448     +0.131     ``u_lane[4].u_unit.x_b[2]`` to ``u_lane[4].u_unit.q_lo_c[21]``
func_b      +4.376     0.000     +0.447     +0.131     ``u_clock_mux.u_sync_a.stage2_q`` to ``scan_lockup_5_2``
scan_shift  +21.091    0.000     +0.357     +0.142     ``u_capture_unit.bus_sample[14]`` to ``scan_lockup_5_0``
==========  =========  ========  =========  =========  ============================================================

The worst hold path at ff is ``reg_wdata[13]`` to ``u_host.wdata_q[13]``, and
the worst recovery path +2.08 ns, to ``spare_c60_flop0``. The flow reads
clk_core at 3.006 ns from clk_sa and 3.017 ns from clk_sb with 0.420 ns of
skew, 3.128 and 3.139 ns with r44's correction of 0.122 ns. The project's
clock check (``scripts/clock_skew.sh`` on ``def/6_final.def``, with its own
extraction by sky130A's maximum-RC rules, since no sign-off parasitics exist
yet) reads:

::

  func_a  ss_100C_1v60    7484    13      3.076  0.416      3.076  0.375  extracted  PASS
  func_b  ss_100C_1v60    7484    13      3.088  0.416      3.088  0.375  extracted  PASS
  func_a  ff_n40C_1v95    7484    13      1.134  0.201      1.134  0.162  extracted  PASS
  clock_skew: PASS, all 6 mode and corner runs within 0.6 ns of skew and 3.5 ns of insertion delay

That is 0.224 ns (clk_sa) and 0.212 ns (clk_sb) inside the 3.30 ns aim, and
0.424 and 0.412 ns inside the 3.5 ns limit.

Each SRAM's worst read path in func_a at ss, with propagated clocks and no
sign-off derate, on the global route's parasitics and on the routed layout
with the same maximum-RC extraction. These rest on the SRAMs' typical-only
view and are estimates:

=================================  ==============  ===========  ==========================================
SRAM                               r99 global rt   r99 routed   Register (routed)
=================================  ==============  ===========  ==========================================
u_capture[0].u_buffer (a1)         +4.359          +4.389       ``u_capture_unit.dout_q[0][6]``
u_capture[1].u_buffer (b1)         +4.277          +4.289       ``u_capture_unit.dout_q[1][10]``
u_capture[2].u_buffer (a2)         +4.294          +4.299       ``u_capture_unit.dout_q[2][15]``
u_capture[3].u_buffer (b2)         +3.910          +3.911       ``u_capture_unit.dout_q[3][15]``
u_capture[4].u_buffer (comb)       +4.072          +4.148       ``u_capture_unit.dout_q[4][21]``
u_error_table[0].u_buffer          +4.045          +3.920       ``u_table_port.captured0[0][8]``
u_error_table[1].u_buffer          +3.667          +3.635       ``u_table_port.captured0[1][30]``
u_phase_table                      +3.848          +3.873       ``u_table_port.captured0[2][20]``
=================================  ==============  ===========  ==========================================

The phase table's path on the routed layout: the macro's read after the
falling edge (0.448 ns), a buf_4 in its band driving 80 fF (0.351 ns) and the
register's setup (0.474 ns). Its clk0 arrives 0.17 ns after the register's
clock. Error table 1's clk0 comes 0.38 ns after its registers' clock, which
costs its read path that much, and its band buffer drives 92 fF.

``make check-floorplan`` passes on the placement (48.1% over the L, six
chains, the farthest clk_core sink 1,742 um from the mux), and ``make
check-spares`` on the placed and the routed layout:

::

  check_spares: PASS, 61 clusters of 791 cells, worst reach 214.8 um (u_table_port.captured0[0][7]$_DFF_P_, nearest c55)

The six scan chains hold 1,274 flops each but the last, which holds 1,273
and three lockup latches. ``make scan-shift`` shifts every chain of the
routed netlist with no wrong or unknown bit, and ``make reset-check`` passes
on it. The routed picture (``doc/figures/rxdsp-grid64_routed.png``) is drawn
from r106's DEF:

.. image:: ../doc/figures/rxdsp-grid64_routed.png
   :width: 500

The flow was run again from the floorplan stage with the committed scripts
and these settings (``make floorplan place finish gds``). The placed
database equals r90's, the tree's and the global route's databases equal
r99's, and the routed DEF and netlist are r99's byte for byte. The GDS
differs only in the creation dates of its library and cells.

Before and after
----------------

=================================  ====================  ====================
Figure                             r91 (global route)    r99
=================================  ====================  ====================
stage reached                      global route          final
WNS at ss, func_a                  +0.866 ns             +0.444 ns
WNS at ss, func_b                  +4.370 ns             +4.376 ns
WNS at ss, scan_shift              +21.244 ns            +21.091 ns
hold at ff                         +0.145 ns             +0.131 ns
global route overflow              6 edges               1 edge, after the
                                                         antenna repair
DRC (detailed router)              n/r, not routed       0
cells sized up before routing      13,372                8,682
cell area                          563,784 um2           556,252 um2
clk_core insertion, clk_sa         2.989 ns (tree)       3.006 ns (flow),
                                                         3.076 ns (script)
=================================  ====================  ====================

Cell area counts the standard cells without taps, fill and decap in each
stage's database.

Runs
----

WNS, TNS and func_b WNS are the flow's setup figures at ss, hold its worst
of the three modes at ff, all from the last stage that ran. Overflow is the
number of gcell edges over the adjusted capacity at the end of the global
route stage, antenna repair included. DRC is the detailed router's count at
the end.

====  ==============================================  =========  ======  =====  ======  ==========  ========  ===  =========
Run   Change                                          Stage      WNS     TNS    Hold    func_b WNS  Overflow  DRC  Cell area
====  ==============================================  =========  ======  =====  ======  ==========  ========  ===  =========
r91   committed settings                              global rt  +0.866  0.000  +0.145  +4.370      6         -    563,784
r92   failing paths' cells alone in both repairs      global rt  +0.275  0.000  +0.144  +4.053      14        -    n/r
r93   r92, slew repair behind the tree, placement     global rt  +0.114  0.000  +0.144  +3.962      2         -    531,251
      at 90% of routing capacity
r94   r93's repairs on r90's placement                global rt  +0.130  0.000  +0.146  +4.015      12        -    528,184
r95   r94, no reserve on met3 and met4                global rt  +0.268  0.000  +0.143  +4.013      2         -    547,972
r96   r95, met2 reserve halved                        global rt  +0.131  0.000  +0.146  +4.041      3         -    528,298
r97   r95's reserve, the flow's repair on both        global rt  +0.316  0.000  +0.143  +4.358      2         -    560,301
r98   r97, soft blockages round the mux corner        global rt  +0.792  0.000  +0.148  +4.207      3         -    n/r
r99   r97, failing paths' cells on the global routes  final      +0.444  0.000  +0.131  +4.376      1         0    556,252
r106  r99, antenna repair in an incremental route     final      +0.452  0.000  +0.129  +4.376      0         0    556,276
====  ==============================================  =========  ======  =====  ======  ==========  ========  ===  =========

n/r: the databases of r92 and r98 were overwritten by the next run before
their cell area was read. r93 and r98 were stopped at global route because
their trees missed the insertion aim. r91 to r98 were not routed, since each
ended its global route with overflow. r99's one edge came from the antenna
repair, and r106 routes those wires inside an incremental route.

Sign-off
--------

Two whole sign-off runs read r99: s63 with the first draft of the patched
testbench, and s64 with the final one. s65 read r106 with the same bench
and wrote rxdsp-grid64's rows of ``runs/signoff.csv``. All three gave the
same timing figures, and the own checks gave the same figures after s64
and s65. s65 ended SIGNOFF OPEN: 27 checks passed (bench, coverage, mutants, gate simulation,
equivalence and the RTL proof, structure, crossings, placement, grid,
routing, antennas, DRC, LVS, parasitics, every timing check, faults), and
power, ir and the two power goals stand open on their 'tool:' rows in
``signoff/pending``. The power check stops with::

  error run: power.macro_mw: sky130_sram_1kbyte_1rw1r_32x256_8 must be a
  macro of the layout, with a power above zero

because the locked limits give the 1 KB SRAM 8 mW and this derivative has
none. A power-only run with that macro's LEF listed again in the
configuration stopped the same way, so the project's own check
``make SIGNOFF_NAME=rxdsp-grid64 power-ir`` stands in.

====================================  ==================  ==================
Figure (s65 at ss unless named)       rxdsp-grid64 r106   target
====================================  ==================  ==================
setup func_a                          +0.529 ns           at least +0.20 ns
setup func_b, scan_shift              +4.355, +21.006 ns  met
hold, worst (ff)                      +0.112 ns           met
cell area                             556,276 um2
read path, phase table                +3.874 ns           estimate
read path, error table 1              +3.634 ns           estimate
clk_core insertion (clk_sa, clk_sb)   3.080, 3.092 ns     aim 3.30, limit 3.5
clk_core skew                         0.415 ns            at most 0.6 ns
switchover pulse at ss, ff            5.5552, 5.5534 ns   5.5555 ns (open)
====================================  ==================  ==================

The insertion figures are the project's script on r106's routed DEF with
s65's parasitics (r99 with s64's gave the same), 0.208 ns inside the 3.30 ns aim and 0.408 ns inside the limit,
with the latest sink ``u_lane[4].u_unit.cos_b[11]`` and the earliest error
table 0's clk0. The read paths are ``make SIGNOFF_NAME=rxdsp-grid64
read-paths`` after s65 (the same after s63), and its bad copy failed on
the phase table after s63.

The own checks after s65 on r106 passed, as after s63 and s64 on r99,
except the switchover pulse:
``check-floorplan`` (48.1%), ``check-spares`` (61 clusters, worst reach
214.8 um), ``scan-shift`` (six chains of 1,274 and 1,273 flops, 0 wrong),
``reset-check`` (no unknown control output), ``clock-skew``,
``check-gds-notch`` (no shape in the notch), ``clock-gates`` and
``equivalence-registers`` (7,655 registers paired and proved). The register
proof first stopped on ``scan_lockup_5_0``, whose scan data passes a buffer
of the routed repair before the next chain's SCD pins, and the proof script
now follows such buffers (its bad copy still ends with the broken
register named). ``switchover`` reports clk_sa's low pulse at 5.5552 ns at
ss and 5.5534 ns at ff, 0.3 and 2.1 ps short of 5.5555 ns, 2.7 ps wider
than rxdsp's at ss and 0.3 ps narrower at ff, so it stays listed.

The hand-off folder (``make SIGNOFF_NAME=rxdsp-grid64 views``) was built on
r106 and s65's extraction and passed every views check, with the models' hold
arrivals within 0.063 ns in func_a and func_b and 0.113 ns in scan_shift of
the block's own; ``views-bad``, ``check-lef-notch-bad`` and
``check-gds-notch-bad`` refused their broken copies (after s65).

The own power and IR drop check (``make SIGNOFF_NAME=rxdsp-grid64
power-ir``), with its activity from the team simulator, read 139.268 mW,
50.248 mW in the cells and 0.493% of static drop on VPWR (0.489% on VGND)
after s65, all estimates on the SRAMs' typical-only view, where r99 after
s64 read 139.267 and 50.247 mW with the open simulator's activity.
``power-ir-bad`` with one supply point a rail failed at 22.5%.

Not checked
-----------

- Power and IR drop by the sign-off command, which stops on the locked
  limits' 1 KB SRAM entry (above); the project's own check stands in. The
  stopped check's instance table was classed by unit and cell class later,
  on release 1.5's build (record "Release 1.5").
- rxdsp, rxdsp-100, rxdsp-eco1 and rxdsp-r2 were not rebuilt against the
  changed scripts in this work, nor rxdsp-compact's stages after the global
  route. Release 1.5's clean build later rebuilt and judged all six
  (record "Release 1.5").
