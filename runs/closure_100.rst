Closure of rxdsp-100 at 10 ns (runs r31, r32, sign-off runs s7, s8)
====================================================================

rxdsp-100 is the 100 MHz grade of rxdsp: the same RTL, outline, pins,
supply points and SRAMs, laid out with clk_sa at 10.000 ns. The period
falls by 1.111 ns and the setup uncertainty by 0.033 ns, so release 1.0's
layout misses by about the difference between its slack at 11.111 ns and
1.078 ns. Timed with the grade's constraints (func_a100, slow corner, the
flow's own extraction), release 1.0's final layout r30 misses by 0.422 ns.
These are its classes of paths under 1 ns of slack, against the same paths
at 11.111 ns:

==========================  ==========  ============  ==============================================
Class (start -> end)        func_a      func_a100     Worst endpoint
==========================  ==========  ============  ==============================================
phase stage multiplier      +0.655      -0.422 (279)  ``u_phase.u_multiplier.shared_low[33]``
lane 2 NCO to cosine        +0.678      -0.400 (107)  ``u_lane[2].u_unit.cos_b[14]``
lane 1 phase accumulator    +0.742      -0.336 (95)   ``u_lane[1].u_unit.ph_a[31]``
lane 4 I accumulator        +0.748      -0.330 (86)   ``u_lane[4].u_unit.i_acc_e[36]``
error-term multipliers      +0.758      -0.320 (397)  ``u_error.g_port[1].u_multiplier.quadrature_high[32]``
sequencer to lane step      +0.779      -0.298 (16)   ``u_lane[1].u_unit.step_q[31]``
lanes 0 and 3 products      +0.785      -0.292 (110)  ``u_lane[3].u_unit.q_hi_c[20]``
result FIFO to credits      -           +0.162 (4)    ``u_sequencer.reserved[5]``
==========================  ==========  ============  ==============================================

Slack in ns, with the count of failing endpoints in brackets. Every class
of the core misses by a similar amount, so the miss is the period and not a
single path, and no RTL change was looked for until routed timing showed a
path that a physical fix could not close. None did.

Choice of start
---------------

The two candidate starts were compared at the same stage, after the clock
tree and the repair behind it, with propagated clocks and placement
parasitics at the slow corner. Placed timing reads far worse than the tree
stage in this flow, so it was not used.

r31 is a re-implementation: ``make SIGNOFF_NAME=rxdsp-100`` synthesizes with
clk_sa at 10 ns, keeps release 1.0's outline as a fixed setting and runs the
whole flow. r32 is the start of a timing ECO: ``make SIGNOFF_NAME=rxdsp-100
eco-start`` takes r30's database behind its tree and repairs it again with
the grade's constraints, with the flow's own repair and margins.

================================  ======================  ======================
Tree stage, ss, func_a100         r31 (re-implemented)    r32 (ECO start)
================================  ======================  ======================
netlist                           47,218 cells            45,551 cells (r30)
setup before the repair           +0.265 ns               -0.281 ns, 132 ends
setup after the repair            +0.410 ns               +0.422 ns
setup repair                      none needed             2,063 buffers taken
                                                          out, 11,259 cells
                                                          resized, 1,971 added
hold worst, ss / ff               0.427 / 0.150 ns        0.462 / 0.150 ns
clk_core insertion from clk_sa    3.084 ns                3.157 ns
clk_core skew                     0.135 ns                0.183 ns
================================  ======================  ======================

Setup comes out the same within the noise of one placement to the next.
We took the re-implementation for three reasons. Its tree is 73 ps shorter
and tighter, and clk_core's insertion delay, with 0.21 ns of margin under
the specification's 3.5 ns, was release 1.0's weakest figure. It needs no
setup repair behind the tree at all, where the ECO start rewrites some
15,000 cells of r30's netlist before routing. And ``make`` rebuilds it from
committed files, as it does release 1.0, without reading release 1.0's
build folder. r32 was not taken further than the tree.

r31 to the final layout
-----------------------

.. image:: ../doc/figures/rxdsp-100_routed.png
   :width: 400
   :alt: routed layout of run r31

The rest of the flow ran unchanged, and the layout keeps release 1.0's
floorplan: the capture buffers in both arms, the error and phase tables to
the west, and the lanes and the clock mux in the elbow. Global routing ended with an overflow of
5 tracks and detailed routing with no violation. The final layout's timing
by the flow's extraction, and by sign-off's in s7:

============================  ============  ==========  ==========  ==========
Slow corner, setup            func_a100     func_a      func_b      scan_shift
============================  ============  ==========  ==========  ==========
r30 (release 1.0), flow       -0.422        +0.655      +4.490      +21.177
r31, flow                     +0.215        +1.293      +4.442      -
r31, sign-off s7              +0.358        +1.436      +4.437      +20.749
============================  ============  ==========  ==========  ==========

Hold is met by 0.125 ns at ff in every mode and by 0.252 ns at ss (s7).
These are the classes under 1 ns of slack on r31 at 10 ns (flow
extraction), where the lanes' multipliers now bind:

==========================  ==========  =====  ================================================
Class (start -> end)        Slack (ns)  Ends   Worst endpoint
==========================  ==========  =====  ================================================
lane 1 sine products        +0.215      55     ``u_lane[1].u_unit.q_lo_c[21]``
phase stage multiplier      +0.300      170    ``u_phase.u_multiplier.shared_high[32]``
error-term multipliers      +0.328      220    ``u_error.g_port[0].u_multiplier.sum_i[40]``
lane 0 products             +0.348      47     ``u_lane[0].u_unit.i_lo_c[19]``
lane 2 phase accumulator    +0.358      52     ``u_lane[2].u_unit.ph_a[30]``
lane 4 Q accumulator        +0.379      54     ``u_lane[4].u_unit.q_acc_e[37]``
sequencer to lane step      +0.416      6      ``u_lane[2].u_unit.step_q[31]``
result FIFO to credits      +0.670      1      ``u_sequencer.reserved[4]``
==========================  ==========  =====  ================================================

The tables come from ``flow/report_timing.tcl`` with ``UNIT_SLACK_NS=1.0``
on each ``6_final.odb``. s7's worst path is the same lane 1 path::

  Startpoint: u_lane[1].u_unit.nsin_b[2]$_DFF_P_
  Endpoint: u_lane[1].u_unit.q_lo_c[21]$_DFF_P_
                                          0.3583   slack (MET)

Since all classes met after routing with more than 0.2 ns to spare, no ECO
round on the routed database was needed.

Hold repair and func_a100
-------------------------

``make SIGNOFF_NAME=rxdsp-100 hold-cost`` times the tree and global route
stages with and without the hold buffers:

================  ============  ==========  ======================  ================================
Stage             Hold buffers  Area (um2)  func_a100 setup, ss     Least setup slack through one
================  ============  ==========  ======================  ================================
behind the tree   131           644.4       0.410 ns, with and      4.382 ns (hold14672)
                                            without them
global route      218           1,073.5     0.410 ns, with and      4.377 ns (hold14744)
                                            without them
================  ============  ==========  ======================  ================================

Hold repair cost func_a100 nothing. At ff, func_a100's hold would be
0.046 ns without the buffers and is 0.150 ns with them. The figures for
func_a and func_b are the same buffers, with no setup cost either.

Own checks on r31
-----------------

============================  ===========================================================
Check                         Result on r31
============================  ===========================================================
floorplan                     all checks passed; outline from the fixed 2,815.2 um square,
                              45.1% at the start, 46.7% over the L's 5.90 mm2 after
                              placement; six chains of 1,288 and 1,289 flops
scan shift                    PASS, 6 chains, 0 wrong, 0 unknown
reset check                   PASS, 0 unknown control outputs
clk_core (s7's parasitics)    PASS: insertion 3.218 ns from clk_sa and 3.233 ns from clk_sb
                              at ss, skew 0.270 ns; 1.780 / 0.153 ns at tt, 1.193 / 0.105 ns
                              at ff
switchover, RTL at 10 ns      PASS, narrowest pulse 5.000 ns, 5.80 clk_sb cycles at worst
switchover, r31 at ss, ff     FAIL, clk_sa's low pulse 4.9945 ns at ss and 4.9969 ns at ff,
                              5.5 and 3.1 ps under 5.000 ns; 5.43 and 5.31 cycles (met)
clock gates                   PASS
register equivalence          7,741 registers paired one to one and proved
============================  ===========================================================

Sign-off runs s7 and s8
-----------------------

s7 was the first whole run of r31. Every check of the layout, timing and
the decks passed::

  PASS  slack        90 of 90 items passed, 142 s
  PASS  drc          3 of 3 items passed, 792 s
  PASS  lvs          11 of 11 items passed, 517 s
  PASS  faults       2 of 2 items passed, 74 s
  FAIL  bench        17 of 18 items passed, 37 s
          fail run/test=reset_core,seed=5,random_phase,verilator+rand+reset+2,verilator+seed+5:
          BENCH FAIL: 1 error(s) in test reset_core, after: ERROR 726841.340 ns: result 0afeaffdcd
          has tag point 0, wave 1, harmonic 3; expected point 0 (mod 8 = 0), wave 0, harmonic 1

The bench run test=reset_core fails at 10 ns, and with it the same run in
gate simulation and the coverage and mutant checks, which need every run
to pass. It fails at 10 ns on every seed tried (5, 21, 22 and 23) and
passes at 11.111 ns on the same seeds. The locked testbench sweeps a core
reset in 18 ns steps across the arrival of a harmonic's results, counting
from a result that it took on a clk_host edge and adding 512 clk_sa
periods. At 10 ns, 512 periods are exactly 256 host periods, so steps 5 and
15 assert rst_core_n at the very instant of a clk_host rising edge. The
testbench then drops the point in progress and, at the same simulation
time, takes the result that the block had offered before that edge, which
it then finds out of order. Which of its two processes runs first decides
the verdict, and the RTL is release 1.0's, byte for byte, so these rows
stood open in ``signoff/pending``. The testbench was later mended, and
sign-off run s13 on the same database gave SIGNOFF PASS (record "The
testbench's reset race at 10 ns").

s7 also failed power and IR drop, whose workload the configuration named
wrongly, and the record, which had no row for rxdsp-100 yet. With the
workload named as the testbench's run, ``--only power,ir`` gave 164.7 mW
and 0.44% drop on each rail at tt (estimates, through the SRAMs' typical
view and the 8 mW per SRAM of the specification). s8 is the whole run again,
with the open rows in ``signoff/pending`` and ``--record``, which wrote
rxdsp-100's rows of ``runs/signoff.csv``::

  PASS  power        5 of 5 items passed, 283 s
  PASS  ir           2 of 2 items passed, 344 s
  PASS  drc          3 of 3 items passed, 790 s
  PASS  faults       2 of 2 items passed, 75 s
  SIGNOFF OPEN rxdsp-100 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
  not applicable: frozen, rebuilt, levels, record

Not done
--------

No ECO round ran on the routed database, since none was needed, and r32
stopped at the tree. The switchover pulse width is the item that both
designs leave open (record "clk_core's duty cycle and the chain ahead of the
tree"); no new version of the chain was tried for rxdsp-100.
