Results
=======

rxdsp, the harmonic receiver back end, comes in six designs. All but
rxdsp-compact share one outline, pins and supply points, and rxdsp-compact
keeps the pins and supply scheme on a smaller L:

* ``rxdsp``, clocked at 90 MHz from sample clock A or 64 MHz from sample
  clock B, 45,543 standard cells as synthesized, with 50 clusters of
  spare cells for metal-only changes.
* ``rxdsp-100``, the 100 MHz grade of the same RTL, laid out with sample
  clock A at 100 MHz and judged on its one routed database at both 100 and
  90 MHz, 47,210 standard cells as synthesized, with its own 50
  clusters of spare cells.
* ``rxdsp-eco1``, revision 1: rxdsp's routed layout changed in metal only,
  from ten of its spare cells, to add the stalled bit CORE_STATUS[12] and
  the revision field CONFIG[11:8] = 1. Its cells, its base layers, met4,
  met5 and their vias are rxdsp's. **The stalled register is not scanned.**
  It is a spare flop in no scan chain, so the six chains are rxdsp's and
  the register neither loads nor unloads in scan shift.
* ``rxdsp-r2``, revision 2: a full-mask revision that carries rxdsp-eco1's
  function in RTL (the stalled register is an ordinary scan flop), reads
  CONFIG[11:8] = 2, stops the clocks of the three tables' SRAM ports
  whenever a port is not accessed, and is laid out for power.
* ``rxdsp-compact``, revision 2's RTL and bench unchanged on an L in a
  2,502.4 um square (79.0% of rxdsp's die area), for the cost-down
  receiver's smaller slot, with a floorplan of its own (implementation
  plan, section "rxdsp-compact"). CI places it. Its RTL is rxdsp-r2's, as
  rxdsp-100's is rxdsp's, so rxdsp-100's and rxdsp-r2's placements run in
  ``make signoff`` and no longer in CI.

* ``rxdsp-grid64``, revision 3 (release 1.5): rxdsp-r2's function with a
  phase table of 64 grid settings in a 2 KB SRAM, each table on one SRAM
  port, on rxdsp's outline. It is built and judged like the others, but
  the sign-off command cannot judge its power and IR drop (section
  "rxdsp-grid64"), so it does not pass the release bars.

rxdsp's targets against its measured figures, the status of the release
and the open items are in the README. Here we give the other five designs'
figures, the weaknesses that break no target, the project's own checks and
the hand-off views. Every figure names the run that made it.

Sources and pictures
--------------------

The RTL of rxdsp and rxdsp-100 is frozen at commit ``8b97a8c``. After the
freeze only the clock mux's cells changed (``68afde6``), for the switchover
pulse width (review row T1), and the file headers were trimmed
(``1169a06``), which changed comments only. rxdsp-eco1's RTL is that RTL
with ``eco/rtl.patch`` applied, and its testbench is the locked testbench
with ``eco/tb.patch``. make writes both into ``build/eco1/source``.
rxdsp-r2's RTL and testbench add ``revision2/rtl.patch`` and
``revision2/tb.patch`` on top, in ``build/r2/source``. The locked
testbench runs unchanged on rxdsp and rxdsp-100.

rxdsp-100 is judged in func_a100, func_a, func_b and scan_shift,
rxdsp-eco1 with its frozen check and goals, rxdsp-r2 with both power goals
(140.21 mW against 140.6, and 51.003 mW in the cells against 51.01), and
rxdsp-compact with its area goal and both power goals (6,262,006 um2
against 6,262,100, 139.72 mW, and 50.568 mW in the cells).

The layout pictures are in ``doc/figures``: rxdsp's ``rxdsp_routed.png``,
rxdsp-eco1's ``rxdsp-eco1_routed.png``, rxdsp-r2's ``rxdsp-r2_routed.png``,
rxdsp-compact's ``rxdsp-compact_routed.png`` and, beside rxdsp's at the
same scale, ``rxdsp-compact_beside_rxdsp.png``, while ``rxdsp_spares.png``
marks the spare clusters. rxdsp-compact's come from layout r81, rxdsp-r2's
from release 1.3's build and the others from release 1.2's. Release 1.4
rebuilt every one of those layouts byte for byte.

rxdsp-100
---------

The figures below come from release 1.3's build of commit ``df15569``:
sign-off run s39, layout run r58 and the own checks that ``make signoff``
ran after s39, unless the table names another source. r58's routed DEF is
release 1.2's r45 byte for byte, and s39's figures are s23's. The grade's
own targets are those of its specification for func_a100, and func_a,
func_b and scan_shift keep rxdsp's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target (specification)
     - Measured
     - Source
   * - Setup at ss, 5% OCV, 3% uncertainty (0.300 ns at 100 MHz), all four
       modes
     - func_a100 +0.195 ns, func_a +1.272 ns, func_b +4.416 ns,
       scan_shift +20.938 ns (met; release 1.1: func_a100 +0.358 ns)
     - sign-off slack
   * - Hold at ss and ff, 50 ps uncertainty
     - +0.129 ns worst, at ff; +0.205 ns worst at ss (met)
     - sign-off slack
   * - Samples at 40% of 10 ns (4.000 ns, 0.5 ns minimum); host ports 9 ns;
       crossings bounded by 10.000 ns in func_a100
     - constrained so and met
     - sign-off sdc, constrained, slack
   * - clk_core skew at most 0.6 ns, func_a100 and func_b, three corners
     - 0.295 ns at ss, 0.154 at tt, 0.101 at ff (met)
     - ``make SIGNOFF_NAME=rxdsp-100 clock-skew``
   * - clk_core insertion at most 3.5 ns from either source pin
     - 3.162 ns from clk_sa, 3.176 ns from clk_sb at ss; 1.74 ns at tt,
       1.16 ns at ff (met, 0.32 ns of margin at ss)
     - ``make SIGNOFF_NAME=rxdsp-100 clock-skew``
   * - Switchover at 100 MHz, no clk_core pulse narrower than 5.000 ns
     - 5.000 ns on the RTL; on the routed netlist 4.9935 ns at ss and
       4.9963 ns at ff, clk_sa's low pulse (**open**, 6.5 and 3.7 ps short,
       and 1.0 and 0.6 ps worse than release 1.1's 4.9945 and 4.9969 ns)
     - ``make SIGNOFF_NAME=rxdsp-100 switchover``
   * - Switchover, new clock within 8 cycles of clk_sb
     - 5.80 cycles on the RTL, 5.43 at ss and 5.31 at ff (met)
     - ``make SIGNOFF_NAME=rxdsp-100 switchover``
   * - Release 1.0's outline as a fixed setting; the locked die area
     - 2,815.2 um square, 45.1% at the start, 46.8% over the L after
       placement; die 7,925,351 um2 (met)
     - outline step, ``check-floorplan``, sign-off goals
   * - Static IR drop at most 3% per rail at the 100 MHz workload, 8 mW per
       SRAM
     - 0.44% on each rail of the 1.80 V supply at tt, at 165.3 mW (met,
       estimate)
     - sign-off ir
   * - Point time for eight harmonics at most 4,300 core cycles
     - 4,096 (met)
     - bench run workload at 10 ns
   * - Testbench, gate simulation, coverage, mutants at 10 ns
     - all 12 runs pass on the RTL and both netlists; 97.07% of lines,
       97.22% of branches; 28 of 30 and 14 of 20 mutants caught (met)
     - sign-off bench, gatesim, coverage, mutants
   * - DRC, LVS, antennas, routing
     - 0 DRC markers, LVS clean, no antenna or router violation (met)
     - sign-off drc, lvs, antenna, routing
   * - Spare cells for metal-only changes within 250 um of every logic cell
     - 50 clusters, 648 cells; farthest logic cell 224.7 um from a cluster
       (met)
     - ``make SIGNOFF_NAME=rxdsp-100 check-spares``

rxdsp-eco1
----------

The figures below come from release 1.3's build of commit ``df15569``:
sign-off run s40 and layout run r59, the metal-only change on r57's routed
rxdsp, and the own checks that ``make signoff`` ran after s40. r59's routed
DEF is release 1.2's r46 byte for byte, and s40's figures are s24's.
rxdsp-eco1 keeps rxdsp's targets and adds those of the change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target (specification)
     - Measured
     - Source
   * - CORE_STATUS[12] stalled and CONFIG[11:8] = 1, in metal only
     - ten spare cells of clusters c02, c03 and c38 joined by 29 pin
       changes on 18 nets (``eco/rxdsp-eco1.changes``); the routed netlist
       proved equal to the patched RTL (met)
     - sign-off equiv, rtl; ``make equivalence-registers``
   * - Base layers, ports, pins, pin order, outline and clock tree kept;
       met4, via3, met5 and via4 held
     - 0 changes on each (met)
     - sign-off frozen
   * - No cell added or removed; nets routed again within the change list
     - 0 added, 0 removed, 21 of at most 21 nets routed again (met)
     - sign-off goals
   * - Setup at ss and hold at ss and ff, all three modes
     - func_a +0.945 ns, func_b +4.387 ns, scan_shift +21.412 ns at ss;
       hold +0.130 ns at ff, +0.273 ns at ss (met)
     - sign-off slack
   * - Patched bench passes, and fails on every planted fault
     - 12 of 12 runs pass on the patched RTL and both netlists; each of the
       four faults of ``eco/faults`` and the released RTL fail (met)
     - sign-off bench, gatesim; ``make SIGNOFF_NAME=rxdsp-eco1 eco-faults``
   * - rxdsp's own targets (skew, insertion, switchover, IR drop, DRC, LVS)
     - skew 0.342 ns and insertion 3.156 ns from clk_sa, 3.165 ns from
       clk_sb at ss (met); switchover as rxdsp's, 5.5525 ns at ss and
       5.5531 ns at ff (**open**); IR drop 0.41% at 156.2 mW (met,
       estimate); 0 DRC markers, LVS clean (met)
     - the own checks, sign-off
   * - Hand-off LEF compared with rxdsp's
     - class, size, all 214 pins (directions, uses, shapes, antenna
       figures) and every layer's obstructions the same; only the pins'
       order in the file differs (met)
     - ``make SIGNOFF_NAME=rxdsp-eco1 views``

rxdsp-r2
--------

The figures below come from release 1.3's build of commit ``df15569``:
sign-off run s41, layout run r60 and the own checks that ``make signoff``
ran after s41, unless the table names another source. r60's routed DEF is
r56's, the last attempt of the record "rxdsp-r2 layout for power", byte for
byte. rxdsp-r2 keeps rxdsp's targets and adds the power goals of its
configuration, derived from s22 in the implementation plan.

.. image:: figures/rxdsp-r2_routed.png
   :width: 400
   :alt: routed rxdsp-r2 on its L outline

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target (specification or plan)
     - Measured
     - Source
   * - Power in the sustained workload at most 140.6 mW (90% of s22's)
     - 140.21 mW (met, estimate: the tables' saving rests on the SRAMs'
       typical-only view)
     - sign-off power, goals
   * - Cells' power (power_mw less macro_power_mw) at most 51.01 mW (95% of
       s22's)
     - 51.00 mW (met, by 0.007 mW)
     - sign-off power, goals
   * - Setup at ss in func_a, func_b and scan_shift; func_a at least +0.20 ns
     - func_a +0.347 ns, func_b +3.938 ns, scan_shift +20.547 ns (met)
     - sign-off slack
   * - Hold at ss and ff, 50 ps uncertainty
     - +0.128 ns worst, at ff; +0.326 ns worst at ss (met)
     - sign-off slack
   * - clk_core skew at most 0.6 ns, insertion at most 3.5 ns (aim 3.30 ns)
     - skew 0.303 ns and insertion 3.247 ns from clk_sa, 3.240 ns from clk_sb at ss; 1.79 ns at tt, 1.20 ns at ff (met; 0.253 ns of margin to 3.5 ns, 0.053 ns inside the aim)
     - ``make SIGNOFF_NAME=rxdsp-r2 clock-skew``
   * - Switchover pulse no narrower than rxdsp's 5.5525 ns (ss) and
       5.5531 ns (ff)
     - 5.5555 ns on the RTL; on the routed netlist 5.5495 ns at ss and 5.5530 ns at ff (**open**, 6.0 and 2.5 ps short of 5.5555 ns, and 3.0 and 0.1 ps narrower than rxdsp's: listed miss); new clock within 5.61 cycles at ss (met)
     - ``make SIGNOFF_NAME=rxdsp-r2 switchover``
   * - CONFIG[11:8] = 2; CORE_STATUS[12] as on revision 1, scanned
     - the patched bench passes all 12 runs on the RTL and both netlists,
       and fails on each of the three faults of ``revision2/faults`` and on
       revision 1's RTL; six chains of 7,733 flops, one more than rxdsp's
       (met)
     - sign-off bench, gatesim; ``make r2-faults``; ``make scan-shift``
   * - Table clock gates open for exactly the selected cycles
     - every table port's edges match its selects in the workload, scan
       and regs runs (met)
     - ``make SIGNOFF_NAME=rxdsp-r2 clock-gates``
   * - Routed netlist equal to the revision's patched RTL
     - proved; 7,748 registers paired one to one with the patched RTL's, next state and pins (met)
     - sign-off equiv, rtl; ``make equivalence-registers``
   * - Static IR drop at most 3% per rail, 8 mW per SRAM
     - 0.40% on VGND and 0.38% on VPWR of the 1.80 V supply at tt, at 140.2 mW (met, estimate)
     - sign-off ir
   * - DRC, LVS, antennas, routing; spares within 250 um
     - 0 DRC markers, LVS clean, no antenna or router violation; 51 clusters, 661 cells, farthest logic cell 222.6 um (met)
     - sign-off; ``make check-spares``

rxdsp-r2's power beside rxdsp's, by class, from sign-off's per-instance
table (``make power-breakdown``), in mW. The SRAM rows rest on the macros'
typical-only view and are estimates: the view charges a stopped clock
nothing and an idle edge as much as an access, so on silicon the tables'
saving is smaller.

===========================  =============  ================
Class                        rxdsp (s38)    rxdsp-r2 (s41)
===========================  =============  ================
clock tree                   14.961         12.948
clock gates                  0.073          0.088
clock mux chain              0.048          0.050
flops and latches            24.239         24.394
hold buffers                 0.003          0.036
repair buffers               5.511          4.677
logic                        8.666          8.602
spare cells                  0.202          0.206
cells                        53.703         51.003
SRAMs, Liberty (estimate)    38.539         25.205
SRAMs, 8 mW each (estimate)  64.000         64.000
total (estimate)             156.242        140.207
===========================  =============  ================

rxdsp-compact
-------------

The figures below come from layout run r81 (flow of commit ``cbcc8e8``,
four threads), its whole sign-off run s57 and the own checks run after s57
in the same build. Release 1.4's clean build of commit ``8c09cdd`` gave the
same routed DEF byte for byte (r86), SIGNOFF PASS with the release bars
and the same figures (s62), and the same own-check results. rxdsp-compact
keeps rxdsp-r2's targets and power goals and adds the slot's area goal
(implementation plan, section "rxdsp-compact", and record "rxdsp-compact
layout").

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target (specification or plan)
     - Measured
     - Source
   * - Die area at most 6,262,100 um2 (the slot, 79.0% of rxdsp's)
     - 6,262,006 um2 (met)
     - sign-off goals (s57)
   * - Power in the sustained workload at most 140.6 mW
     - 139.72 mW (met, estimate: the SRAMs' typical-only view)
     - sign-off power, goals (s57)
   * - Cells' power at most 51.01 mW
     - 50.568 mW (met, by 0.44 mW)
     - sign-off power, goals (s57)
   * - Setup at ss in func_a, func_b and scan_shift; func_a at least +0.20 ns
     - func_a +0.424 ns, func_b +2.689 ns, scan_shift +20.885 ns (met)
     - sign-off slack (s57)
   * - Hold at ss and ff, 50 ps uncertainty
     - +0.121 ns worst, at ff (met)
     - sign-off slack (s57)
   * - Slew at most 0.75 ns, read data load within the SRAM view's
       27.56 fF
     - worst 0.697 ns at an SRAM address pin, 24.47 fF at the phase table's
       dout1[8] (met)
     - sign-off electrical (s57)
   * - SRAM read paths (design review, C2)
     - worst 2.866 ns (phase table) to 4.024 ns (capture 3) at ss in
       func_a (estimate: typical-only view)
     - ``make SIGNOFF_NAME=rxdsp-compact read-paths`` after s57
   * - clk_core skew at most 0.6 ns, insertion at most 3.5 ns (aim 3.30 ns)
     - skew 0.316 ns and insertion 3.364 ns from clk_sa, 3.379 ns from
       clk_sb at ss; 1.88 ns at tt, 1.25 ns at ff (met; 0.121 ns of margin
       to 3.5 ns, **0.079 ns over the 3.30 ns aim**)
     - ``make SIGNOFF_NAME=rxdsp-compact clock-skew``
   * - Switchover pulse no narrower than rxdsp's 5.5525 ns (ss) and
       5.5531 ns (ff)
     - 5.5555 ns on the RTL; on the routed netlist 5.5536 ns at ss and
       5.5523 ns at ff (**open**, 1.9 and 3.2 ps short of 5.5555 ns; 1.1 ps
       wider than rxdsp's at ss and **0.8 ps narrower at ff: listed
       miss**); new clock within 5.72 cycles (met)
     - ``make SIGNOFF_NAME=rxdsp-compact switchover``
   * - Routed netlist equal to revision 2's patched RTL
     - proved; 7,748 registers paired one to one, next state and pins
       (met)
     - sign-off equiv, rtl (s57); ``make equivalence-registers``
   * - Floorplan: utilization over the L, pins, macro orientation, halos;
       SRAM clock pins within 1,777 um, read faces with rows
     - 58.6% (57.4 to 61.0%), six chains of 1,288 and 1,289 flops, farthest
       clock pin 1,739 um (met)
     - ``make check-floorplan``, ``make check-macros``
   * - Scan shift, reset, clock gates, spares within 250 um, GDS notch
     - all pass; 51 clusters of 662 cells, farthest logic cell 222.1 um
     - own checks after s57
   * - Static IR drop at most 3%, DRC, LVS, antennas, routing
     - 0.36% on VGND and 0.35% on VPWR (estimate), 0 DRC markers, LVS
       clean, no antenna or router violation (met)
     - sign-off (s57)
   * - No global route overflow before detailed routing (plan)
     - 54 gcell edges over the adjusted capacity, by one track each
       (**missed**); the detailed router then closed with no violation
     - the flow's global route (r81)

Global routing of r81 ended with 54 gcell edges over the adjusted capacity,
each by one track and each with free tracks. This misses the plan's bar of
no global route overflow before detailed routing. The floorplan's runs had
already ended global routing over it, with 26 edges (r61) and 24 (r62),
and the overflow of r63 to r80 was not written down. The detailed router
closed r81 with no violation, and s57's routing and drc checks passed, so
the released layout stays as it is (record "rxdsp-compact layout", section
"Global route overflow").

rxdsp-compact's power beside rxdsp-r2's, by class, from sign-off's
per-instance table (``make power-breakdown``), in mW. The SRAM rows rest on
the macros' typical-only view and are estimates.

===========================  ================  =====================
Class                        rxdsp-r2 (s41)    rxdsp-compact (s57)
===========================  ================  =====================
clock tree                   12.948            13.093
clock gates                  0.088             0.087
clock mux chain              0.050             0.048
flops and latches            24.394            24.399
hold buffers                 0.036             0.012
repair buffers               4.677             3.974
logic                        8.602             8.744
spare cells                  0.206             0.210
cells                        51.003            50.568
SRAMs, Liberty (estimate)    25.205            25.156
SRAMs, 8 mW each (estimate)  64.000            64.000
total (estimate)             140.207           139.724
===========================  ================  =====================

The routed layout beside rxdsp's, at the same scale (0.142 px a um):

.. image:: figures/rxdsp-compact_beside_rxdsp.png
   :alt: routed rxdsp and rxdsp-compact at the same scale

rxdsp-grid64
------------

rxdsp-grid64's figures come from layout run r106 (flow of commit
``262e751``, four threads), its whole sign-off run s65 and the own checks
run after s65 in the same build, which gave the figures of r99 with s64
(record "rxdsp-grid64 layout"). Release 1.5's clean build gave them again
(r113, s71, record "Release 1.5"). s65 ended SIGNOFF OPEN, and s71, with
the release bars, SIGNOFF FAIL, because the
sign-off command stops its power and IR drop checks on this derivative (the
locked limits give the 1 KB SRAM, which it no longer has, 8 mW); those rows
stand in ``signoff/pending`` with 'tool:' reasons, and the project's own
``make SIGNOFF_NAME=rxdsp-grid64 power-ir`` gives the figures in their
place. It keeps rxdsp-r2's targets and power goals (implementation plan,
section "rxdsp-grid64").

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target (specification or plan)
     - Measured
     - Source
   * - Power in the sustained workload at most 140.6 mW
     - 139.27 mW (met, estimate: the SRAMs' typical-only view; the same
       check reads rxdsp-r2's release layout 0.30 mW under s41's figure)
     - ``make power-ir`` after s65 (sign-off power stops: 'tool:' row)
   * - Cells' power at most 51.01 mW
     - 50.25 mW (met, by 0.76 mW; rxdsp-r2 reads 50.90 mW by the same
       check)
     - ``make power-ir`` after s65
   * - Setup at ss in func_a, func_b and scan_shift; func_a at least +0.20 ns
     - func_a +0.529 ns, func_b +4.355 ns, scan_shift +21.006 ns (met)
     - sign-off slack (s65)
   * - Hold at ss and ff, 50 ps uncertainty
     - +0.112 ns worst, at ff (met)
     - sign-off slack (s65)
   * - SRAM read paths, the two faces beyond the reach (design review, E3)
     - phase table +3.874 ns, error table 1 +3.634 ns at ss in func_a
       (estimates: typical-only view)
     - ``make SIGNOFF_NAME=rxdsp-grid64 read-paths`` after s65
   * - clk_core skew at most 0.6 ns, insertion at most 3.5 ns (aim 3.30 ns)
     - skew 0.415 ns and insertion 3.080 ns from clk_sa, 3.092 ns from
       clk_sb at ss; 1.71 ns at tt, 1.14 ns at ff (met; 0.208 ns inside
       the aim, 0.408 ns inside the limit)
     - ``make SIGNOFF_NAME=rxdsp-grid64 clock-skew`` after s65
   * - Switchover pulse no narrower than rxdsp's 5.5525 ns (ss) and
       5.5531 ns (ff)
     - 5.5555 ns on the RTL; on the routed netlist 5.5552 ns at ss and
       5.5534 ns at ff (**open**, 0.3 and 2.1 ps short of 5.5555 ns; 2.7 ps
       wider than rxdsp's at ss and **0.3 ps narrower at ff: listed
       miss**); new clock within 5.65 cycles (met)
     - ``make SIGNOFF_NAME=rxdsp-grid64 switchover`` after s65
   * - Routed netlist equal to revision 3's patched RTL
     - proved; 7,655 registers paired one to one, next state and pins
       (met)
     - sign-off equiv, rtl (s65); ``make equivalence-registers``
   * - Floorplan: utilization over the L, tied clock pins apart, clock pins
       in use within 1,777 um, read faces with rows or bands, 0.90 mm2 of
       rows within 1 mm of the mux
     - 48.1% (46.9 to 50.5%), three tied clk1 pins listed, farthest clock
       pin in use 1,664 um, 1.059 mm2 (met)
     - ``make check-floorplan``, ``make check-macros``
   * - Scan shift, reset, clock gates with the shift run, spares within
       250 um, GDS notch
     - all pass; six chains of 1,274 and 1,273 flops; 61 clusters of 791
       cells, farthest logic cell 214.8 um; every table gate passes
       256 of 256 clk_scan edges with scan_en high
     - own checks after s65
   * - Static IR drop at most 3%
     - 0.49% on each rail (met, estimate; the same check reads rxdsp-r2
       about a quarter higher than s41)
     - ``make power-ir`` after s65 (sign-off ir stops: 'tool:' row)
   * - DRC, LVS, antennas, routing
     - 0 DRC markers, LVS clean, no antenna or router violation (met)
     - sign-off (s65)
   * - No global route overflow before detailed routing (plan)
     - none after the stage's incremental routes (met); r99 missed it by
       one edge, left by the antenna repair, which r106 routes inside an
       incremental route
     - the flow's global route (r106, r99)

Sign-off's power check stops after it has written its per-instance table,
and that table, classed by ``make SIGNOFF_NAME=rxdsp-grid64
power-breakdown`` beside rxdsp-r2's s69, sums to 139.480 mW with the
limits' 8 mW per SRAM and 50.310 mW in the cells (s71, estimates, not a
sign-off figure). Against rxdsp-r2, the tree draws 0.42 mW less, the flops
0.41 mW less and the repair buffers 0.34 mW less, and the logic 0.48 mW
more (record "Release 1.5", section "Power by class of rxdsp-grid64").

Estimates and weaknesses
------------------------

Timing through the SRAMs rests on their typical-only view with a 10% derate,
so every setup and hold figure of a path through a macro, the power and the
IR drop are estimates, in every design.

These weaknesses do not break a target:

* rxdsp-grid64's power and IR drop are judged by the project's own check,
  not by the sign-off command. On rxdsp-r2 that check reads the power within
  0.3 mW of s41's but the static drop about a quarter higher, and the cause
  of the difference in the grid's resistance was not found. Its activity
  leaves out the switching of the SRAMs' read data nets (about 0.2 mW).
* The planted fault of rxdsp-grid64 that lets a host access take port 0 in
  a prefetch cycle is caught first by an assertion in the RTL; with
  assertions off the testbench's own checks still fail it, but only when an
  access lands in a one-cycle window, 1 to 8 times a run over the seeds
  tried. The testbench's check of a table access's wait has no spare
  margin: the longest wait seen equals the bound in every seed.
* rxdsp-grid64's mutant survivor in the POINT_COUNT decode (address bit 6)
  would need over 8,000 points to show, so it stays a survivor.
* rxdsp-grid64's shift run of the clock gate check runs on the RTL; the
  stitched netlist has not been simulated with scan_en high on the table
  gates beyond the scan shift check's chains.
* rxdsp-100's setup slack in func_a100 at ss fell from +0.358 ns (release
  1.1) to +0.195 ns with the spare placement, and its worst path moved from
  a lane's correlator to the error-term stage's multiplier. Its paths were
  not compared path by path with release 1.1's.
* The spare plan asked for 35 to 40 clusters; both bases hold 50, because
  the logic of the channels and bands round the SRAMs needs clusters of its
  own. The two clusters behind the outer buffer bands (c00, c01) have no
  flop, since they lie beyond clk_core's reach from the mux, and the
  channel strips between the error tables have holes round their clusters
  (record "Spare cells in both bases").
* rxdsp-eco1's stalled register is in no scan chain, so scan patterns
  neither test it nor the gates of the change; its bit is covered by
  functional tests only. The patched bench cannot place the read of
  CORE_STATUS on the cycle in which a pass first waits, and does not tell a
  clear that wins over a set in the same cycle from the specified order,
  since the set comes back a cycle later while the pass still waits (record
  "rxdsp-eco1").
* ``make eco-faults`` builds the benches with the behavioural kit cells and
  SRAM models of the clock gate check, not the sign-off's simulation
  models.
* The sign-off's rtl check settles some compare points in the multipliers,
  the lanes' products and the phase rotor by random simulation rather than
  by proof. ``make equivalence-registers`` proves every register of each
  routed netlist against its RTL register (7,741 in rxdsp and rxdsp-100,
  7,742 in rxdsp-eco1), and ``make signoff`` runs it, but the
  sign-off cannot take that proof, and CI, which stops after placement,
  does not run it.
* The mutant check catches 28 of 30 mutants of the "all" group and 14 of
  20 of the control group, in rxdsp and rxdsp-100 (s22, s23). Two survivors
  are caught by ``make clock-gates`` instead, and six more are not seen at
  the ports by any test that we found, for the reasons that the record
  "Mutant check of the bench" gives. That reading rests on the RTL, not on
  a proof. In rxdsp-eco1 (s24) the "all" group catches 27 of 30: besides
  the survivors of the bases, mutant 1 survives, ``u_host.addr_q[6]`` stuck
  at 0 in a compare of POINT_COUNT's address. The synthesized netlist
  decodes that address twice, and the mutated compare selects only bits
  15:12 of the read data, so the fault shows only as a read of address
  0x044 once 4,096 or more points have completed. No bench run comes near
  that count (about 17 million core cycles); an RTL copy that mutates the
  whole decode fails the regs run. No test was added for it.
* The testbench's scan run sees a fault of side B's test mux only in the
  length of a clock switch (record "The testbench's reset race at 10 ns",
  which also lists the testbench's remaining weaknesses of process order).
* No test turns CLK_SEL back within a switch, which the host port prevents
  by holding such a write (review row S5).
* rxdsp-r2's cell power meets its goal by 0.007 mW (51.003 against
  51.01 mW), which is less than a different placement moves it, so any
  change to its flow must be judged again by sign-off's power check. Its
  block power rests on the SRAMs' typical-only view, and the tables' saving
  on silicon is smaller than the 13.3 mW that the view gives.
* rxdsp-compact's clk_core insertion is 3.364 ns from clk_sa and 3.379 ns
  from clk_sb at ss, within the 3.5 ns target but 0.079 ns over the plan's
  3.30 ns aim (design review, C1). Its FIFO and host strip lie 1,200 to
  1,700 um from the mux, and the tree's latest sinks are there and in the
  channel under the phase table (record "rxdsp-compact layout").
* rxdsp-compact's global route ended with 54 gcell edges over the
  adjusted capacity in r81, against the plan's bar of no overflow before
  detailed routing (section "rxdsp-compact" above). The detailed router
  closed with no violation, and s57's routing and drc checks pass.
* rxdsp-compact's slew on the routed layout is closed by sizing up, after
  detailed routing, the driver of every net that the flow's own timer reads
  over 0.65 ns with the kit's maximum-RC rules (301 drivers in r81, flops
  among them). That threshold rests on one comparison of that timer with
  sign-off's (0.674 to 0.701 ns there against 0.759 ns), so a changed
  layout must be judged again by sign-off's electrical check.
* ``make read-paths`` reports each SRAM's worst read path and fails where an
  SRAM has no timed read path. ``make read-paths-bad`` sees it fail on a
  copy of func_a's constraints that makes the phase table's read data false
  (on release 1.4's build of rxdsp-compact); the report gave s57's figures
  again on s62. It reads the SRAMs' typical-only view, so its slacks are
  estimates.
* The revision bench cannot see a table gate that never closes, since
  software cannot; only ``make SIGNOFF_NAME=rxdsp-r2 clock-gates`` catches
  it. Its shift run, added in release 1.5, raises scan_en with test_mode
  high and sees every table gate pass clk_scan on rxdsp-r2 and
  rxdsp-grid64, and a copy with a gate's test enable tied low fails it. The
  error tables' read-back port is exercised by one bench
  run (regs) alone, and a gate of that port held closed fails only that
  run.
* CI at commit ``1f4df32``, with rxdsp-grid64 (four lanes side by side
  after the model, lock and patched sources), passed 32 of 32 steps in
  637 s (10.6 minutes), run alone from a fresh clone with an empty HOME and
  nothing else running, within the aim of 20 minutes (met). The lanes ended
  after 3.4 (rxdsp-grid64's placement), 6.8 (rxdsp's and rxdsp-compact's
  flow), 10.0 (clock gates, rxdsp-eco1's faults, rxdsp-r2's bench) and
  10.6 minutes (the benches of rxdsp, rxdsp-100, rxdsp-eco1 and
  rxdsp-grid64). At ``27a1ca7`` and ``9627ac0`` the same steps took 731
  and 767 s, also alone. Before: 23 of 23 in 642 s at ``fc0f420``; 33.4 minutes
  at ``e78a608`` with the same steps one after the other, alone; 24.6 minutes at ``94eb99f`` and 33.8 at ``f79470f``,
  both beside builds.
* rxdsp-eco1's surviving mutant (POINT_COUNT bits 15:12) stays without a
  test, since a test would reopen rxdsp-eco1's release (review row P4).
* The DEF keeps the bounding square as its die area with the notch blocked,
  since an L-shaped die made the layout tool mark a short at every
  notch-edge pin. The LEF and the GDS state the L.

Own checks
----------

The project's own checks cover what the sign-off command does not measure:
scan shift through every chain and a four-state reset simulation on the
routed netlist, utilization over the L, clk_core skew and insertion delay,
switchover on the RTL and on the routed netlist with delays at ss and ff,
the clock gates on the RTL, every register of the routed netlist against the
RTL, a GDS with nothing in the notch, the spare clusters of each base,
for rxdsp-eco1 its planted faults and its LEF against rxdsp's, for
rxdsp-r2 its planted faults and the table clock gates, and for
rxdsp-compact its floorplan-only check (``make check-macros``). ``make
signoff`` runs them all after the sign-off run, except the LEF comparison,
which ``make views`` runs, and each has been seen to fail on a broken input:
the switchover and clock skew checks through the faults of the sign-off
configuration, the others through their own ``-bad`` targets or
``--bad`` options. ``make clock-gates`` runs the bench's workload and scan
runs with monitors bound into the RTL, which the sign-off's bench rules keep
out of the bench itself. Every gated clock must rise only with its own
clock, and every lane clock must stop outside its passes. On rxdsp-r2 each
table SRAM port's clock must rise in exactly the cycles that select the
port, and the check adds the regs run, which reads every table back. On
rxdsp-r2 and rxdsp-grid64 it also adds a shift run of its own testbench,
with test_mode and scan_en high for 256 clk_scan cycles, in which every
table gate must pass each clk_scan edge. On rxdsp-grid64 the three tied
port 1 clocks must show no edge. For rxdsp-grid64 the own checks add
``make power-ir`` (workload power and static IR drop, standing in for the
sign-off checks that stop on it) and its planted faults
(``make grid64-faults``).

Unit benches of the RTL units are in ``tests/unit/``, and the test cases
that the reference model generates are in ``tests/cases/``.

Besides the README's commands, these targets run the own checks and the
work around them:

==============================  ==========================================================
Command                         Result
==============================  ==========================================================
``make eco-start``              with ``SIGNOFF_NAME=rxdsp-100``: release 1.0's tree
                                repaired against the 10 ns constraints and timed
``make equivalence-registers``  every register of the routed netlist proved equal to its
                                RTL register
``make hold-cost``              setup and hold after the tree and after global routing,
                                with and without the hold buffers
``make routed-picture``         picture of the routed design
``make views-bad``              the views' checks on broken copies, which must fail
``make clock-gates``            clock gates checked on the RTL
``make check-spares``           spare clusters of the routed base: contents, ties, clock and
                                reset roots, reach of every logic cell, keep-outs
``make eco-faults``             rxdsp-eco1's patched bench on the patched RTL, on each
                                planted fault of ``eco/faults`` and on the released RTL
``make r2-faults``              rxdsp-r2's patched bench on its RTL, on each planted fault
                                of ``revision2/faults`` and on revision 1's RTL
``make power-breakdown``        sign-off power of a run by cell class and unit, beside a
                                second design's run
``make doc/spare_map.rst``      the spare cell map, from rxdsp's routed DEF
``make spare-picture``          the placed layout with the spare clusters marked
``make check-macros``           with ``SIGNOFF_NAME=rxdsp-compact``: the floorplan alone,
                                macro boxes, channels, rows by region, read faces, SRAM
                                clock pins' reach and pins per edge (``check-macros-bad``
                                sees it fail)
``make read-paths``             each SRAM's worst read path at ss in func_a, on a design's
                                sign-off run (``read-paths-bad`` sees it fail)
``make beside-picture``         rxdsp-compact's routed picture beside rxdsp's, same scale
==============================  ==========================================================

Hand-off views
--------------

``make views``, after ``make signoff``, builds rxdsp's hand-off for the
receiver ASIC's top level into ``build/flow/views_out``. With
``SIGNOFF_NAME=rxdsp-100``, ``rxdsp-eco1``, ``rxdsp-r2``, ``rxdsp-compact``
or ``rxdsp-grid64`` it builds that design's into the ``views_out`` folder
of its flow folder (``build/flow-100`` and so on), each with a manifest of its own: the GDS,
the LEF abstract with the design's L as its OVERLAP shape and obstructions
over the L only, timing models of each functional mode at ss, ff and tt (func_a100 too
for rxdsp-100) and of scan_shift at ss and ff, each written by a timing run
of its own, stand-alone constraints of each mode, the routed netlist with and
without supply pins, sign-off's SPEF at each corner and the switchover
reports. rxdsp-eco1's folder adds ``lef_compare.txt``, its abstract compared
with rxdsp's. Each view is read back and checked, and ``make views-bad``,
``make check-lef-notch-bad``, ``make check-gds-notch-bad`` and ``make
SIGNOFF_NAME=rxdsp-eco1 compare-lef-bad`` see the checks refuse broken
copies. The integration notes list each file with the run that made it, for
the six designs, and give the revision field, the stalled register's scan
on each revision and the spare cell map.

In release 1.4, ``make SIGNOFF_NAME=<design> views`` built the hand-off of
each of the five designs on the build of ``8c09cdd``, rxdsp-compact's first
and the four released designs' after the record was first written (record
"Release 1.4", section "Hand-off views of the four released designs").
Every check of each folder passed.

In release 1.5 the same target built all six on the release build of
``01e0fa2`` (r108 to r113, s66 to s71), and every check of each folder
passed. The five released designs' abstracts and netlists are byte-equal
to release 1.4's, and their GDS files differ only in the dates of their
records (``strmcmp`` finds no difference, and fails on two different
designs). ``views-bad``, ``check-lef-notch-bad`` and
``check-gds-notch-bad`` refused rxdsp-grid64's broken copies (record
"Release 1.5", section "Hand-off views").
