Keeping clk_core within reach of the mux (runs p1 to p9)
========================================================

No clk_core sink may lie more than about 1.8 mm (Manhattan) from the clock
mux at the notch's inner corner, since the tree has about 2.0 ns at the slow
corner. The floorplan check measures it on every placed design.

What we tried
-------------

=====  ===================================================  =================================================
Runs   Guide                                                Outcome
=====  ===================================================  =================================================
p1 p2  soft placement blockages outside a 1.75 mm diamond   4, then 16 sinks beyond 1.8 mm, out to 2.4 mm:
                                                            registers that drive far SRAM pins leave the
                                                            diamond
p3     hard placement blockages outside the diamond         detailed placement fails on the taps under them
p4     a region holding every movable cell, and bands in    detailed placement fails on 291 cells
       front of the SRAMs for their read registers
p5 p6  a region holding every movable cell                  all sinks within reach, but repair buffers are
                                                            no members and go outside the region, up to 1 mm
                                                            from their nets; WNS -10.5 ns
p7     rows cut to the diamond before taps are placed       all sinks within 1,777 um, WNS -0.03 ns
=====  ===================================================  =================================================

A region for the clk_core registers alone, tried on the stand-in netlist,
drew them away from their logic and cost the multipliers 17 ns.

Decision
--------

The floorplan ends each row where it leaves a diamond of 1.75 mm round the
notch's corner, so no cell, buffer or register can be placed beyond it. The
diamond covers 4.2 mm2 of the L and all of the macros' clock pins. The
farthest sink is now the lower east-arm buffer's port 1 clock pin, 1,777 um
from the mux.

Read registers (p9)
-------------------

With the rows cut, the placer still drew the registers behind the capture
buffers' read data into the elbow, up to 1.5 mm from their pins, although
the macros give read data after the falling edge. After the first global
placement they are now fixed in the first free rows in front of their pins:
82 to 90 um from the pin on average, 220 um at worst. The worst setup path
moved from -0.030 to -0.345 ns, on a path inside the error-term stage's
multiplier that does not pass them.
