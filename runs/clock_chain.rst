clk_core's duty cycle and the chain ahead of the tree (runs r20 to r24)
=======================================================================

The specification's switchover target asks that no clk_core pulse be
narrower than the narrower pulse of either source. That is 5.5555 ns, half of
clk_sa's period, and since clk_sa's high and low pulses add up to its period,
clk_core meets it only if the chain from the pin to clk_core delays rising
and falling edges exactly alike. On r19 the chain (input wire, mux2_2 test
mux, sdlclkp_2 gate, or2_4) delayed falling edges 0.51 ns more than rising
ones at ss, and clk_sa's low pulse at clk_core was 5.04 ns, with or without a
switch. The same chain took about 1.0 ns of the 3.5 ns insertion budget.

Cause
-----

We read the arcs of each cell in the SDF of r19 at ss (rise, fall)::

    u_test_mux_a.u_cell  mux2_2      A0 -> X   0.328  0.586
    u_gate_a.u_cell      sdlclkp_2   CLK -> GCLK  0.324  0.325
    u_or                 or2_4       A -> X    0.234  0.491

The wire from each pin to its mux is 15 to 17 ps in both directions and the
gate is balanced, so the mux and the OR account for the whole distortion.
Both are non-inverting cells whose falling output comes about 0.26 ns later
than their rising output at ss.

Fix
---

Each edge should pass one pull-down and one pull-up, so that the asymmetry of
one stage cancels in the next. The test mux became two NAND stages (nand2b_4
for the functional clock, nand2_1 for clk_scan, nand2_2 at the output), and
the OR became an inverter on each gated clock (inv_4) and a nand2_8. We chose
the sizes by timing 120 versions of the chain alone, at ss, tt and ff,
with three clkbuf_16 loads and 10 fF of wire behind the OR. The chosen one
gave 10 ps of distortion or less at every corner, against 0.46 ns for the
old chain in the same setting, and 0.13 ns less rising delay.

Runs
----

r20 placed the new cells in the old spots, and func_b's insertion rose to
3.47 ns, against 3.06 ns in func_a. The implementation constraints close the
design on clk_sa with side B's gate disabled, so the floorplan's repair took
side B's inverter for a data cell and shrank it to inv_1, and the tree builder
hung two inverters behind it and put side B's gate on a leaf of the side's
own tree, which it delays to match clk_core's registers. r21 held the nets
between the mux cells, which cut the inverters but still lost the size.
r22 holds the 14 mux cells and the nets that join only them before the
floorplan's repair (``flow/clock_hold.tcl``), and moves each side's gate back
onto its test mux's output after the tree (``flow/post_cts.tcl``).

r23 and r24 tried to center the small distortion that r22 leaves at ss, from
the same stand-alone timing: r23 with nand2_4 at the test mux's output and
r24 with nand2b_2 in its first stage. Both moved ss and ff by different
amounts, in different directions, and both left a narrower pulse than r22.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion a / b (ns)
     - Skew (ns)
     - clk_sa at clk_core, ss (ns)
     - clk_sa at clk_core, ff (ns)
   * - r19
     - mux2_2, sdlclkp_2, or2_4
     - 3.301 / 3.265
     - 0.297
     - high 6.07, low 5.04
     - n/r
   * - r20
     - NAND test muxes, inverters and NAND
     - 3.058 / 3.471
     - 0.224
     - n/r
     - n/r
   * - r21
     - as r20, inner nets held
     - 3.011 / 3.321
     - 0.332
     - n/r
     - n/r
   * - r22
     - cells held before the first repair, gates back on the test muxes
     - 3.109 / 3.104
     - 0.290
     - high 5.5620, low 5.5490
     - high 5.5556, low 5.5554
   * - r23
     - as r22, nand2_4 at the test mux output
     - 3.396 / 3.388
     - 0.348
     - high 5.5522, low 5.5588
     - high 5.5625, low 5.5485
   * - r24
     - as r22, nand2b_2 at the test mux input
     - 3.081 / 3.103
     - 0.223
     - high 5.5407, low 5.5703
     - high 5.5567, low 5.5543

Insertion and skew are at ss. For r19 and r22 to r24 they come from
``scripts/clock_skew.sh`` on sign-off's parasitics, and for r20 and r21 from
the flow's own report, which read about 0.1 ns lower on r22 (2.988 ns). The
pulse widths are the narrowest settled high and low pulses of clk_sa at the
mux's output in ``make switchover`` on the routed netlist, with SDF from
sign-off's parasitics, over 100 switches each way. Every switch in r22 to
r24 completed within 5.7 cycles of clk_sb, and clk_sb's own pulses stayed
above 7.79 ns. n/r: not run.

Result
------

r22's chain is the one that goes on. At ss it takes 0.85 ns from either pin
to clk_core, and the project's clock check gave 3.109 ns of insertion from
clk_sa and 3.104 ns from clk_sb, 0.39 ns under the limit. clk_sa's
duty-cycle distortion at clk_core fell from 0.51 ns to 6.5 ps at ss, and to
0.1 ps at ff, the resolution of the SDF. The low pulse at ss was 5.5490 ns,
so the target as the specification writes it is still missed, and the
switchover check stands in ``signoff/pending`` with the figure of the
signed layout (below).

The three versions show why we stop here. Each change of one cell size
moved the distortion at ss and at ff by different amounts, and in r23 in
opposite directions, so no choice of discrete sizes makes it exactly zero at
both corners, which a source with a 50% duty cycle needs. The remaining few
picoseconds lie far inside what the registers can take (the clock gates'
minimum pulse width at ss is 0.25 ns).

The notch-edge pins (r25 to r28)
--------------------------------

r25 took r22's flow with the notch-edge pins ending on the notch's edge and
the notch's met2 and met3 block set back by the same amount, so that the
hand-off LEF and GDS state the L (record "L outline of the hand-off
views"), and with a synchronizer's first stage kept away from the scan lockup
latches. The placement moved, and the tree with it: the project's clock
check gives 3.277 ns of insertion from clk_sa and 3.287 ns from clk_sb at
ss, 0.21 ns under the limit, against 0.39 ns in r22.

The tree builder treats the three arm buffers at the mux as the sinks of a
small tree of its own, and in r25 it put an inverter pair (0.20 ns) ahead of
each of them. r26 moved all three arm buffers back onto the mux's output
after the tree. The insertion fell by 0.10 ns only, since the NAND then
drives the three arms directly, and the skew rose from 0.28 to 0.54 ns,
since the pairs ahead of the north and east arms had balanced them against
the body. r27 moved the body's arm buffer alone, and gained 0.03 ns for
0.05 ns more skew. Neither change was worth its cost, and r28 is r25's flow
built again. r29 and r30 are r25's flow built from clean checkouts for the
whole sign-off runs s4 and s5, with the same netlist and layout. On them
the project's clock check gives 3.277 ns of insertion from clk_sa and
3.287 ns from clk_sb at ss, with 0.286 ns of skew, and clk_sa's narrowest
low pulse at clk_core is 5.5525 ns at ss and 5.5512 ns at ff (3.0 and
4.3 ps of distortion), the figures that ``signoff/pending`` gives.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion a / b (ns)
     - Skew (ns)
     - func_a setup (ns)
   * - r25
     - notch-edge pins on the notch, lockup latches away from first stages
     - 3.165 / 3.182
     - 0.279
     - 0.655
   * - r26
     - as r25, all arm buffers on the mux's output
     - 3.070 / 3.062
     - 0.537
     - 0.572
   * - r27
     - as r25, the body's arm buffer on the mux's output
     - 3.131 / 3.139
     - 0.333
     - 0.641

These figures come from the flow's own report after the final stage, with
its extraction, which reads about 0.1 ns lower than the project's check on
sign-off's parasitics.
