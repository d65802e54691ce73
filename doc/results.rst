Results
=======

rxdsp, the harmonic receiver back end, comes in six designs. All but
rxdsp-compact share one outline, pins and supply points, and rxdsp-compact
keeps the pins and supply scheme on a smaller L:

* ``rxdsp``, clocked at 90 MHz from sample clock A or 64 MHz from sample
  clock B, 45,579 standard cells as synthesized (s72), with 47 clusters of
  spare cells for metal-only changes.
* ``rxdsp-100``, the 100 MHz grade of the same RTL, laid out with sample
  clock A at 100 MHz and judged on its one routed database at both 100 and
  90 MHz, 47,101 standard cells as synthesized (s73), with its own 50
  clusters of spare cells.
* ``rxdsp-eco1``, revision 1: rxdsp's routed layout changed in metal only,
  from 15 of its spare cells, to add the stalled bit CORE_STATUS[12] and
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

The RTL of rxdsp and rxdsp-100 is that of commit ``ca98a79``, in which
the host domain's resets and the host reset of the core's side of the
crossings assert on edges of the clock of the domain that they clear
(design review row F1). rxdsp's layout is release 1.6's r114, which the
flow of this release builds again byte for byte. Release 1.7 laid out
rxdsp-100, rxdsp-r2, rxdsp-grid64 and rxdsp-compact anew, rxdsp-compact
on a floorplan of its own with the phase table west of the error tables,
and generated rxdsp-eco1's change anew on r114 (record "Release 1.7"). rxdsp-eco1's RTL
is that RTL with ``eco/rtl.patch`` applied, and its testbench is the locked
testbench with ``eco/tb.patch``. make writes both into
``build/eco1/source``. rxdsp-r2's RTL and testbench add
``revision2/rtl.patch`` and ``revision2/tb.patch`` on top, in
``build/r2/source``. The locked testbench runs unchanged on rxdsp and
rxdsp-100.

Each design was judged by a recording run (``--record`` with the checks
that give the record's figures) and then by a release run (``--release``),
which applies the release bars and compares the figures with that record.
rxdsp's release run compared with release 1.6's record of the same layout.

rxdsp-100 is judged in func_a100, func_a, func_b and scan_shift,
rxdsp-eco1 with its frozen check and goals, rxdsp-r2 with both power goals
(139.45 mW against 140.6, and 50.245 mW in the cells against 51.01), and
rxdsp-compact with its area goal and both power goals
(6,262,006 um2 against 6,262,100, and 139.60 mW and 50.442 mW in the
cells).

The layout pictures are in ``doc/figures``: rxdsp's ``rxdsp_routed.png``,
rxdsp-eco1's ``rxdsp-eco1_routed.png``, rxdsp-r2's ``rxdsp-r2_routed.png``,
rxdsp-compact's ``rxdsp-compact_routed.png`` and, beside rxdsp's at the
same scale, ``rxdsp-compact_beside_rxdsp.png``, while ``rxdsp_spares.png``
marks the spare clusters. rxdsp's were drawn from r114, rxdsp-compact's
from r160, rxdsp-grid64's from r169, and the others from release 1.7's
layouts r137, r138 and r141.

rxdsp-100
---------

The figures below come from release 1.7's layout r137 (commit ``36e0e71``,
which holds every spare cell where the tree stage left it), its release
run s85 and the own checks run on the parasitics of its recording run s84,
unless the table names another source. The
grade's own targets are those of its specification for func_a100, and
func_a, func_b and scan_shift keep rxdsp's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target (specification)
     - Measured
     - Source
   * - Setup at ss, 5% OCV, 3% uncertainty (0.300 ns at 100 MHz), all four
       modes
     - func_a100 +1.047 ns, func_a +2.125 ns, func_b +3.294 ns,
       scan_shift +20.933 ns (met)
     - sign-off slack
   * - Hold at ss and ff, 50 ps uncertainty
     - +0.122 ns worst, at ff; +0.327 ns worst at ss (met)
     - sign-off slack
   * - Samples at 40% of 10 ns (4.000 ns, 0.5 ns minimum); host ports 9 ns;
       crossings bounded by 10.000 ns in func_a100
     - constrained so and met
     - sign-off sdc, constrained, slack
   * - clk_core skew at most 0.6 ns, func_a100 and func_b, three corners
     - 0.345 ns at ss, 0.184 at tt, 0.113 at ff, in both modes (met)
     - ``make SIGNOFF_NAME=rxdsp-100 clock-skew``
   * - clk_core insertion at most 3.5 ns from either source pin
     - 3.279 ns from clk_sa, 3.281 ns from clk_sb at ss (met, 0.22 ns of
       margin); 1.80 ns at tt, 1.19 ns at ff
     - ``make SIGNOFF_NAME=rxdsp-100 clock-skew``
   * - Switchover at 100 MHz, no clk_core pulse narrower than 5.000 ns
     - 5.000 ns on the RTL; on the routed netlist 4.9944 ns at ss and
       4.9973 ns at ff, clk_sa's low pulse (**open**, 5.6 and 2.7 ps short;
       release 1.5: 4.9935 and 4.9963 ns)
     - ``make SIGNOFF_NAME=rxdsp-100 switchover``
   * - Switchover, new clock within 8 cycles of clk_sb
     - 5.80 cycles on the RTL, 5.44 at ss and 5.31 at ff (met)
     - ``make SIGNOFF_NAME=rxdsp-100 switchover``
   * - Release 1.0's outline as a fixed setting; the locked die area
     - 2,815.2 um square, 46.8% over the L after placement; die
       7,925,351 um2 (met)
     - ``check-floorplan``, sign-off goals
   * - Static IR drop at most 3% per rail at the 100 MHz workload, 8 mW per
       SRAM
     - 0.45% on VGND and 0.44% on VPWR of the 1.80 V supply at tt, at
       166.4 mW (met, estimate)
     - sign-off ir
   * - Point time for eight harmonics at most 4,300 core cycles
     - 4,096 (met)
     - bench run workload at 10 ns
   * - Testbench, gate simulation, coverage, mutants at 10 ns
     - all 12 runs pass on the RTL and both netlists; 97.13% of lines,
       97.27% of branches; 28 of 30 and 14 of 20 mutants caught (met)
     - sign-off bench, gatesim, coverage, mutants
   * - DRC, LVS, antennas, routing
     - 0 DRC markers, LVS clean, no antenna or router violation (met)
     - sign-off drc, lvs, antenna, routing
   * - Spare cells for metal-only changes within 250 um of every logic cell
     - 50 clusters, 648 cells; farthest logic cell 223.4 um from a cluster
       on the placed layout and 227.1 um on the routed one, every spare
       cell clear of the soft blockages (met)
     - ``make SIGNOFF_NAME=rxdsp-100 check-spares``

rxdsp-eco1
----------

rxdsp-eco1's release layout is r141, the metal-only change on r114's
routed rxdsp from the change list that commit ``dfbd270`` generates, judged
by its recording run s92 and its release run s93, with the own checks on
s92's parasitics. rxdsp-eco1 keeps rxdsp's targets and adds those of the
change.

The generator takes a net of the base only where its driver keeps the
spare pin and the new wire within 70% of its capacitance and slew limits
at ss by its own estimate (85% where no net of the base fits), from the
net's routed length, the wire to the cluster and the slow Liberty tables.
CONFIG's address is decoded in cluster c41 from four address-field nets of
the base, the running pass is built in the sequencer's cluster from its
read registers, and CORE_STATUS[12] takes one mux.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target (specification)
     - Measured
     - Source
   * - CORE_STATUS[12] stalled and CONFIG[11:8] = 1, in metal only
     - 14 spare cells of clusters c05 (sequencer), c03 (core registers),
       c41 and c02 (host registers), joined to 26 nets by 40 pin lines of
       ``eco/rxdsp-eco1.changes``; the routed netlist proved equal to
       the patched RTL (met)
     - sign-off equiv, rtl; ``make equivalence-registers``
   * - Base layers, ports, pins, pin order, outline and clock tree kept;
       met4, via3, met5 and via4 held
     - all 10 items of s93's frozen check (met)
     - sign-off frozen
   * - No cell added or removed; nets routed again within the change list
     - eco connect moved 40 pins and routed 30 nets again (26 and four tie
       nets), against a bound of 30; s93: 0 cells added or removed, 30 nets
       of at most 30 (met)
     - the flow's eco connect (r141); sign-off goals
   * - Setup at ss and hold at ss and ff, all three modes; slew and load
     - func_a +1.217 ns, func_b +4.424 ns, scan_shift +21.300 ns, hold
       +0.120 ns at ff (met); no pin over its slew, capacitance or
       fanout limit in any mode or corner, the worst changed net
       ``_001209_`` at 0.514 ns and 31.3 fF, 0.68 of its limits (met)
     - sign-off slack, electrical
   * - Patched bench passes, and fails on every planted fault
     - all 12 runs pass on the RTL and both netlists; every
       planted fault of ``eco/faults`` and the released RTL fail the
       patched bench (met)
     - sign-off bench, gatesim; ``make SIGNOFF_NAME=rxdsp-eco1 eco-faults``
   * - rxdsp's own targets (skew, insertion, switchover, IR drop, DRC, LVS)
     - on r141 with s92's parasitics: skew 0.281 ns and insertion 3.229 ns
       from clk_sa at ss (met), pulse 5.5516 and 5.5531 ns (**open**, as
       rxdsp's), scan shift, reset and spares pass (47 clusters, 222.6 um);
       7,754 registers paired and proved; IR drop 0.42% (met, estimate),
       0 DRC markers, LVS clean (met)
     - the own checks, sign-off
   * - Hand-off LEF compared with rxdsp's
     - PASS against rxdsp's: outline, pins, antenna figures and obstructions
       the same, the pins in another order (met)
     - ``make SIGNOFF_NAME=rxdsp-eco1 views``

rxdsp-r2
--------

rxdsp-r2's release layout is r138, laid out from commit ``f4c653e``. Its
setup repair behind the tree changes the cells of failing paths alone, and
the routed layout's slew is repaired with the kit's maximum-RC rules, as
on rxdsp-compact. Its figures come from the release run s87 and the own
checks run on the parasitics of its recording run s86, unless the table
names another source. rxdsp-r2 keeps rxdsp's targets and adds the power
goals of its configuration, derived from s22 in the implementation plan.
s87 ended SIGNOFF PASS with the release bars.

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
     - 139.45 mW (met, estimate: the tables' saving rests on the SRAMs'
       typical-only view)
     - sign-off power, goals
   * - Cells' power (power_mw less macro_power_mw) at most 51.01 mW (95% of
       s22's)
     - 50.245 mW (met, by 0.765 mW)
     - sign-off power, goals
   * - Setup at ss in func_a, func_b and scan_shift; func_a at least +0.20 ns
     - func_a +0.452 ns, func_b +4.410 ns, scan_shift +21.286 ns (met)
     - sign-off slack
   * - Hold at ss and ff, 50 ps uncertainty
     - +0.104 ns worst, at ff; +0.296 ns worst at ss (met)
     - sign-off slack
   * - Slew at most 0.75 ns, capacitance and fanout within the limits
     - no pin over, every mode and corner (met)
     - sign-off electrical
   * - clk_core skew at most 0.6 ns, insertion at most 3.5 ns (aim 3.30 ns)
     - skew 0.419 ns and insertion 3.265 ns from clk_sa, 3.270 ns from
       clk_sb at ss; 1.79 ns at tt, 1.20 ns at ff (met; 0.23 ns of margin
       to 3.5 ns, 0.035 ns inside the aim)
     - ``make SIGNOFF_NAME=rxdsp-r2 clock-skew``
   * - Switchover pulse no narrower than rxdsp's 5.5525 ns (ss) and
       5.5531 ns (ff) of release 1.5
     - 5.5555 ns on the RTL; on the routed netlist 5.5501 ns at ss and
       5.5531 ns at ff (**open**, 5.4 and 2.4 ps short of 5.5555 ns; 2.4 ps
       narrower than the plan's bar at ss and equal at ff, and wider than
       release 1.5's 5.5495 and 5.5530 ns); new clock within 5.61 cycles at
       ss (met)
     - ``make SIGNOFF_NAME=rxdsp-r2 switchover``
   * - CONFIG[11:8] = 2; CORE_STATUS[12] as on revision 1, scanned
     - the patched bench passes all 12 runs on the RTL and both netlists;
       six chains of 7,745 flops, one more than rxdsp's (met); every
       planted fault fails the patched bench, and revision 1's RTL fails it
       (met)
     - sign-off bench, gatesim; ``make r2-faults``; ``make scan-shift``
   * - Table clock gates open for exactly the selected cycles
     - every gated clock and every table port clock as the check requires
       on the workload, regs and scan runs (met)
     - ``make SIGNOFF_NAME=rxdsp-r2 clock-gates``
   * - Routed netlist equal to the revision's patched RTL
     - proved by sign-off (met); 7,760 registers paired one to one and
       proved (met)
     - sign-off equiv, rtl; ``make equivalence-registers``
   * - Static IR drop at most 3% per rail, 8 mW per SRAM
     - 0.40% on VGND and 0.39% on VPWR of the 1.80 V supply at tt, at
       139.4 mW (met, estimate)
     - sign-off ir
   * - DRC, LVS, antennas, routing; spares within 250 um
     - 0 DRC markers, LVS clean, no antenna or router violation; 51
       clusters, 661 cells, farthest logic cell 221.8 um (met)
     - sign-off; ``make check-spares``

Power of the revision 2 and 3 designs beside rxdsp's, in sign-off's
groups, in mW. rxdsp-grid64's come from ``make SIGNOFF_NAME=rxdsp-grid64
power-ir`` on s100's parasitics, since sign-off's power check stops on it
(section "rxdsp-grid64"). The SRAM row rests on the macros' typical-only
view with 8 mW added for each SRAM and is an estimate. The view charges a
stopped clock nothing and an idle edge as much as an access, so on silicon
the tables' saving is smaller than the 13.3 mW between rxdsp and rxdsp-r2.
The split by cell class (``make power-breakdown``) was not measured in
release 1.7.

=================  ===========  ==============  ===================  ==================
Group              rxdsp (s83)  rxdsp-r2 (s87)  rxdsp-compact (s99)  rxdsp-grid64 (own)
=================  ===========  ==============  ===================  ==================
clock              13.845       13.128          13.013               12.353
sequential         24.363       24.479          24.483               24.400
combinational      14.239       12.638          12.946               13.157
cells              52.448       50.245          50.442               49.909
SRAMs (estimate)   102.539      89.204          89.157               89.020
total (estimate)   154.987      139.449         139.599              138.929
=================  ===========  ==============  ===================  ==================

rxdsp-compact
-------------

The figures below come from layout run r160 (the phase table west of the
error tables, global placement at 0.64 of local density, the north arm's
delay set on the global routes, commit ``160f705``), its release run s99
and the own checks run on the parasitics of its recording run s98.
rxdsp-compact keeps rxdsp-r2's targets and power goals and adds the slot's
area goal (implementation plan, section "rxdsp-compact", and record
"Release 1.7", section "rxdsp-compact's floorplan and north arm"). s99 gave SIGNOFF PASS with the release bars, 31 checks passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target (specification or plan)
     - Measured
     - Source
   * - Die area at most 6,262,100 um2 (the slot, 79.0% of rxdsp's)
     - 6,262,006 um2 (met)
     - sign-off goals (s99)
   * - Power in the sustained workload at most 140.6 mW
     - 139.60 mW (met, estimate: the SRAMs' typical-only view)
     - sign-off power, goals (s99)
   * - Cells' power at most 51.01 mW
     - 50.442 mW (met)
     - sign-off power, goals (s99)
   * - Setup at ss in func_a, func_b and scan_shift; func_a at least +0.20 ns
     - func_a +0.490 ns, func_b +4.144 ns, scan_shift +21.386 ns (met)
     - sign-off slack (s99)
   * - Hold at ss and ff, 50 ps uncertainty
     - +0.102 ns worst, at ff (met)
     - sign-off slack (s99)
   * - Slew at most 0.75 ns, read data load within the SRAM view's
       27.56 fF
     - every pin within (met)
     - sign-off electrical (s99)
   * - SRAM read paths (design review, C2)
     - +3.357 ns worst, b1; +3.385 ns the phase table, +3.493 ns error
       table 0 (met, estimates)
     - ``make SIGNOFF_NAME=rxdsp-compact read-paths`` after s99
   * - clk_core skew at most 0.6 ns, insertion at most 3.5 ns (aim 3.30 ns)
     - skew 0.314 ns at ss; insertion 3.218 ns from clk_sa and 3.240 ns
       from clk_sb at ss, under the aim (met); 1.75 ns at tt, 1.15 ns at ff
     - ``make SIGNOFF_NAME=rxdsp-compact clock-skew``
   * - Switchover pulse no narrower than rxdsp's 5.5525 ns (ss) and
       5.5531 ns (ff) of release 1.5, and than its own 5.5536 and 5.5523 ns
     - 5.5555 ns on the RTL; on the routed netlist 5.5541 ns at ss (high
       pulse) and 5.5535 ns at ff (**open** against 5.5555 ns, 1.4 and
       2.0 ps short; at least as wide as both bars); new clock within 5.62
       cycles (met)
     - ``make SIGNOFF_NAME=rxdsp-compact switchover``
   * - Routed netlist equal to revision 2's patched RTL
     - proved; 7,760 registers paired one to one, next state and pins
       (met)
     - sign-off equiv, rtl (s99); ``make equivalence-registers``
   * - Floorplan: utilization over the L, pins, macro orientation, halos;
       SRAM clock pins within 1,777 um, read faces with rows
     - 58.6% (57.4 to 61.0%), six chains of 1,291 and 1,290 flops; both
       checks pass (met)
     - ``make check-floorplan``, ``make check-macros``, ``make scan-shift``
   * - Scan shift, reset, clock gates, GDS notch
     - all pass
     - own checks on s98's parasitics
   * - Spares within 250 um
     - 48 clusters of 623 cells, farthest logic cell 222.5 um on the
       placed and the routed layout, every spare cell clear of the soft
       blockages (met)
     - ``make SIGNOFF_NAME=rxdsp-compact check-spares``
   * - Static IR drop at most 3%, DRC, LVS, antennas, routing
     - 0.37% on VGND and 0.37% on VPWR (estimate), 0 DRC markers, LVS clean, no antenna or router
       violation (met)
     - sign-off (s99)
   * - No global route overflow before detailed routing (plan)
     - no gcell edge over the adjusted capacity at the end of the first
       global route (met)
     - the flow's global route (r160)

The phase table stands west of the error tables, so that the nets between
the elbow and the north arm's west strip no longer pass an 80 um gap under
a1, and the design routes at 0.64 of local density. The north arm's delay
behind its arm buffer is a clkbuf_8, chosen on the first global route
(``flow/north_balance.tcl``), in place of the tree builder's chain of small
buffers. rxdsp-compact's power and power by group are in the table of
section "rxdsp-r2".

The routed layout beside rxdsp's, at the same scale (0.142 px a um):

.. image:: figures/rxdsp-compact_beside_rxdsp.png
   :alt: routed rxdsp and rxdsp-compact at the same scale

rxdsp-grid64
------------

rxdsp-grid64's figures come from layout run r169 (commit ``91b2c20``), its
release run s101 and the own checks run on the parasitics of its recording
run s100. s101 ended SIGNOFF FAIL on its power and IR drop checks and the
power goals alone, because the sign-off command stops those checks on this
derivative (the locked limits give the 1 KB SRAM, which it no longer has,
8 mW). Those rows stand in ``signoff/pending`` with 'tool:' reasons, and
the project's own ``make SIGNOFF_NAME=rxdsp-grid64 power-ir`` gives the
figures in their place. It keeps rxdsp-r2's targets and power goals
(implementation plan, section "rxdsp-grid64").

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target (specification or plan)
     - Measured
     - Source
   * - Power in the sustained workload at most 140.6 mW
     - 138.93 mW (met, estimate: the SRAMs' typical-only view)
     - ``make power-ir`` on s100's parasitics (sign-off power stops:
       'tool:' row)
   * - Cells' power at most 51.01 mW
     - 49.909 mW (met)
     - ``make power-ir`` on s100's parasitics
   * - Setup at ss in func_a, func_b and scan_shift; func_a at least +0.20 ns
     - func_a +0.436 ns, func_b +4.291 ns, scan_shift +21.007 ns (met)
     - sign-off slack (s101)
   * - Hold at ss and ff, 50 ps uncertainty
     - +0.114 ns worst, at ff (met)
     - sign-off slack (s101)
   * - SRAM read paths, the two faces beyond the reach (design review, E3)
     - +3.618 ns worst, error table 1; +3.950 ns the phase table (met, estimates)
     - ``make SIGNOFF_NAME=rxdsp-grid64 read-paths`` after s101
   * - clk_core skew at most 0.6 ns, insertion at most 3.5 ns (aim 3.30 ns)
     - skew 0.302 ns and insertion 3.223 ns from clk_sa, 3.221 ns from
       clk_sb at ss; 1.77 ns at tt, 1.19 ns at ff (met; 0.077 ns inside
       the 3.30 ns aim)
     - ``make SIGNOFF_NAME=rxdsp-grid64 clock-skew`` on s100's parasitics
   * - Switchover pulse no narrower than rxdsp's 5.5525 ns (ss) and
       5.5531 ns (ff) of release 1.5, and than its own 5.5552 and 5.5534 ns
     - 5.5555 ns on the RTL; on the routed netlist 5.5553 ns at ss and
       5.5547 ns at ff, its high pulse at both (**open** against
       5.5555 ns, 0.2 and 0.8 ps short; at least as wide as both bars); new
       clock within 5.66 cycles (met)
     - ``make SIGNOFF_NAME=rxdsp-grid64 switchover`` on s100's parasitics
   * - Routed netlist equal to revision 3's patched RTL
     - proved; 7,667 registers paired one to one, next state and pins
       (met)
     - sign-off equiv, rtl (s101); ``make equivalence-registers``
   * - Floorplan: utilization over the L, tied clock pins apart, clock pins
       in use within 1,777 um, read faces with rows or bands, 0.90 mm2 of
       rows within 1 mm of the mux
     - 48.0% (46.9 to 50.5%); both checks pass (met)
     - ``make check-floorplan``, ``make check-macros``
   * - Scan shift, reset, clock gates with the shift run, spares within
       250 um, GDS notch
     - all pass; six chains of 1,276 and 1,275 flops; 60 clusters of 778
       cells, farthest logic cell 219.3 um placed and 220.1 um routed
     - own checks on s100's parasitics
   * - Static IR drop at most 3%
     - 0.49% on VGND and 0.50% on VPWR (met, estimate)
     - ``make power-ir`` on s100's parasitics (sign-off ir stops: 'tool:'
       row)
   * - DRC, LVS, antennas, routing
     - 0 DRC markers, LVS clean, no antenna or router violation (met)
     - sign-off (s101)
   * - No global route overflow before detailed routing (plan)
     - no gcell edge over the adjusted capacity at the end of the first
       global route (met)
     - the flow's global route (r169)

rxdsp-grid64's power by group is in the table of section "rxdsp-r2". The
planted faults of ``grid64/faults`` and rxdsp-r2's RTL each fail its
patched bench (``make SIGNOFF_NAME=rxdsp-grid64 grid64-faults``, run again
in release 1.7).

Estimates and weaknesses
------------------------

Timing through the SRAMs rests on their typical-only view with a 10% derate,
so every setup and hold figure of a path through a macro, the power and the
IR drop are estimates, in every design.

These weaknesses do not break a target:

* rxdsp-grid64's power and IR drop are judged by the project's own check,
  not by the sign-off command. Set against sign-off on rxdsp-r2 (s41), that
  check read the power within 0.3 mW but the static drop about a quarter
  higher, and the cause of the difference in the grid's resistance was not
  found. Its activity
  leaves out the switching of the SRAMs' read data nets (about 0.2 mW).
* The planted fault of rxdsp-grid64 that lets a host access take port 0 in
  a prefetch cycle is caught first by an assertion in the RTL; with
  assertions off the testbench's own checks still fail it, but only when an
  access lands in a one-cycle window, 1 to 8 times a run over the seeds
  tried. The testbench's check of a table access's wait has no spare
  margin: the longest wait seen equals the bound in every seed.
* rxdsp-grid64's mutant survivor in the POINT_COUNT decode (address bit 6)
  would need over 8,000 points to show, so it stays a survivor. Its
  mutant check catches 27 of 30 and 15 of 20 (s89; s101: 90% and 75%).
* rxdsp-grid64's shift run of the clock gate check runs on the RTL; the
  stitched netlist has not been simulated with scan_en high on the table
  gates beyond the scan shift check's chains.
* The spare plan asked for 35 to 40 clusters. rxdsp holds 47 and
  rxdsp-100 50 (r114, r137), because the logic of the channels and bands
  round the SRAMs needs clusters of its own. The two clusters behind the
  outer buffer bands (c00, c01) have no flop, since they lie beyond clk_core's reach from the mux, and the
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
  by proof. ``make equivalence-registers`` pairs the registers of each
  routed netlist with those of its RTL and proves each pair (7,753 in
  rxdsp and rxdsp-100, 7,760 in rxdsp-r2 and rxdsp-compact, 7,667 in
  rxdsp-grid64, on r114 and release 1.7's layouts), and ``make signoff``
  runs it, but the
  sign-off cannot take that proof, and CI, which stops after placement,
  does not run it.
* The mutant check catches 28 of 30 mutants of the "all" group and 14 of
  20 of the control group, in rxdsp and rxdsp-100 (s83, s85). Two survivors
  are caught by ``make clock-gates`` instead, and six more are not seen at
  the ports by any test that we found, for the reasons that the record
  "Mutant check of the bench" gives. That reading rests on the RTL, not on
  a proof. In rxdsp-eco1 the "all" group caught 27 of 30 when it was last
  judged whole (s24; s80 and s93 caught 90% of all mutants): besides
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
* rxdsp-r2's cells' power goal was met by r124 and r138 and missed by
  r117, whose repair behind the tree sized far more cells, so any change to
  its flow must be judged again by sign-off's power check. Its block power rests on the SRAMs' typical-only view, and the tables'
  saving on silicon is smaller than the 13.3 mW that the view gives.
* rxdsp-compact's north arm gets its delay from the arms' timing on the
  first global route (``flow/north_balance.tcl``), which read the
  insertion within 0.02 ns of the clock check on r160 and within 0.06 ns
  on a trial; a placement where the global routes read far from the
  routed layout would balance the arm wrongly, and only the clock check on
  the routed layout shows it.
* The slew of rxdsp-compact and rxdsp-r2 on the routed layout is repaired
  by sizing up, after detailed routing, the driver of every net that the
  flow's own timer reads over 0.65 ns with the kit's maximum-RC rules, and
  then in rounds on a quick extraction. The flow's extraction gives the
  cut layers no resistance, and its timer reads less than sign-off's: on
  rxdsp-compact's r140 a net read at 0.689 ns by the flow came to 0.759 ns
  at sign-off (r160 passes). A changed layout must be judged again by
  sign-off's electrical check.
* ``make read-paths`` reports each SRAM's worst read path and fails where an
  SRAM has no timed read path. ``make read-paths-bad`` sees it fail on a
  copy of func_a's constraints that makes the phase table's read data false
  (on release 1.4's build of rxdsp-compact). It reads the SRAMs'
  typical-only view, so its slacks are estimates. In release 1.7 it ran on
  rxdsp-compact (r160, after s99) and rxdsp-grid64 (r169, after s101).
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
  rxdsp-grid64).
* rxdsp-eco1's surviving mutant (POINT_COUNT bits 15:12) stays without a
  test, since a test would reopen rxdsp-eco1's release (review row P4).
* The DEF keeps the bounding square as its die area with the notch blocked,
  since an L-shaped die made the layout tool mark a short at every
  notch-edge pin. The LEF and the GDS state the L.

Own checks
----------

The project's own checks cover what the sign-off command does not measure:
scan shift through every chain and a four-state reset simulation on the
routed netlist, each reset raced against the other domain's clock on the
routed netlist with delays, the register port's and the resets' latencies on
the RTL, utilization over the L, clk_core skew and insertion delay,
switchover on the RTL and on the routed netlist with delays at ss and ff,
the clock gates on the RTL, every register of the routed netlist against the
RTL, a GDS with nothing in the notch, the spare clusters of each base,
for rxdsp-eco1 its planted faults and its LEF against rxdsp's, for
rxdsp-r2 its planted faults and the table clock gates, and for
rxdsp-compact its floorplan-only check (``make check-macros``). ``make
signoff`` runs them all after the sign-off run, except the LEF comparison,
which ``make views`` runs, and the reset race and latency benches, which
are run on their own. Each has been seen to fail on a broken input:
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

In release 1.7 the own checks of ``make SIGNOFF_NAME=<design>
signoff-design`` ran on each new layout with the parasitics of its
recording run, and ``make reset-race`` ran on each new layout. rxdsp's ran
in release 1.6 on r114, which is unchanged (record "Reset race on the
routed netlist"). Each new layout passed all 2,132 trials (record "Release
1.7", section "Reset race"). On the RTL of commit ``d0be509``, which this
release keeps, ``make latency`` passes, and ``make latency-bad`` fails on
the one bound that it tightens.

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
``make latency``                register port, point and reset latencies of the RTL over 12
                                clock phases against their bounds (``latency-bad`` sees it fail)
``make reset-race``             each reset swept over a cycle of the other domain's clock on
                                the routed netlist with SDF at ss (``reset-race-bad`` sees
                                it fail on a netlist with the old reset crossings)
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

In release 1.7, ``make SIGNOFF_NAME=<design> views`` ran after each new
layout's release run, with the runs named on make's command line
(``LAYOUT_RUN``, ``SIGNOFF_RUN``): rxdsp-100's from r137 and s85,
rxdsp-r2's from r138 and s87, rxdsp-grid64's from r169 and s101,
rxdsp-compact's from r160 and s99, rxdsp's from r114 and s83, and
rxdsp-eco1's from r141 and s93, whose abstract compared PASS with rxdsp's.
Every check of the six folders passed. The manifests name commits
``2ea05f2-dirty`` to ``2d26d09-dirty``, since the working tree held the
pictures, the documents and ``runs/signoff.csv`` that the build was
writing; no source of the views differs between those commits. ``views-bad``,
``check-lef-notch-bad`` and ``check-gds-notch-bad`` last refused their
broken copies in release 1.5's build.
