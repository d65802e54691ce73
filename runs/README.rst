Layout runs of rxdsp
====================

Each run took the design from synthesis through detailed placement with
``make place``, at four threads. Timing is at the slow corner with
placement parasitics and ideal clocks, in sign-off mode func_a unless the
column says otherwise. No run has been routed, so there is no DRC count yet.
Overflow is the global placer's final overflow. Cell area is the movable
area at detailed placement, with scan flops, fixed cells and taps excluded.

Before the RTL elaborated, the scripts were built and tried on a stand-in
netlist with the top's ports, the eight SRAMs under their instance names,
the clock mux cells and some 28,000 cells of registers and multipliers. Those
runs are not listed.

Runs on the RTL
---------------

===  ============================================  ===========  =========  =========  =========  ==========  ========  ==============
Run  Change                                        Stage        WNS (ns)   TNS (ns)   Hold (ns)  func_b WNS  Overflow  Cell area
===  ============================================  ===========  =========  =========  =========  ==========  ========  ==============
p1   first layout, soft blockages beyond reach     placed       -7.472     -228.196   0.216      -3.093      n/r       n/r
p2   macros moved off the elbow                    placed       -4.015     -181.021   0.206      0.364       n/r       n/r
p3   hard blockages beyond reach                   DPL failed   -          -          -          -           n/r       -
p4   region for all cells, bands for read regs     DPL failed   -          -          -          -           n/r       614,534 um2
p5   region for all cells                          placed       -10.492    -521.485   0.318      -6.114      n/r       n/r
p6   as p5, placement density 0.75                 placed       -10.589    -322.840   0.199      -6.211      0.0996    585,210 um2
p7   rows cut to the reach diamond                 placed       -0.030     -0.057     0.222      3.258       n/r       573,708 um2
p8   p7 rebuilt from an empty build folder         placed       -0.030     -0.057     0.222      3.258       n/r       n/r
p9   read registers fixed in front of the SRAMs    placed       -0.345     -0.620     0.258      3.087       0.0987    569,280 um2
p10  scan chains ordered along stripes of rows     placed       -0.244     -0.410     0.214      3.604       0.0995    534,963 um2
===  ============================================  ===========  =========  =========  =========  ==========  ========  ==============

n/r: not recorded before the build folder was cleared.

p10 is the current flow, and a second build of it from an empty build
folder gave the same figures. In p1 to p9 the stitching sorted the flops by
their place along a stripe of rows before the stripe itself, so the chains
zigzagged across the block. Sorted the right way round, the placer's wire
estimate fell from 4.0 m to 2.5 m and repair added fewer buffers.

The floorplan checks of p10 all pass: 46.6% utilization over the L's
5.90 mm2 core, six chains of 1,272 and 1,273 flops with three lockup
latches, and the farthest clk_core sink 1,777 um from the clock mux. The
outline is a square of 2,815.20 um (notch 1,407.60 um), from 441,144 um2 of
synthesized cells, 488,936 um2 once the flops are scan flops. The broken
copy (``make check-floorplan-bad``) fails with nine misses.

Records of the runs that decided something: ``runs/elbow_room.rst`` (p1, p2)
and ``runs/clock_reach.rst`` (p1 to p9).
