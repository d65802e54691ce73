The clk_core tree (runs r1, r2, r10 and trials on r2's and r8's placement)
==========================================================================

clk_core is one tree from the mux's OR at the notch's inner corner to 7,517
clock pins: 3,746 registers and the sixteen SRAM clock pins directly, and
3,755 registers behind the seven clock gates of the lanes, the error-term
stage and the phase stage. The farthest pins lie 1.78 mm from the OR, at
the capture buffers of both arms and the tables at the west edge. The
specification allows 0.6 ns of skew and 3.5 ns of insertion delay from
clk_sa or clk_sb at the slow corner. Insertion here is the latest mean of
early and late arrival over those pins, and skew its spread, both from
``flow/report_timing.tcl``.

Where the time goes
-------------------

At the slow corner the port, the test mux, the side's gate and the OR take
0.91 ns, not the 1.5 ns that the plan allows, which would leave 2.6 ns for
the tree. The tree builder's trees take 2.6 to 2.9 ns: the path to the first
capture buffer's clock pin in r1 ran through nine buffers and inverters of
0.20 to 0.39 ns each, and went up the north arm to y = 2,211 um before it
came back down to 1,621 um.
At this corner each level costs 0.2 to 0.3 ns whatever its wire, and a clock
buffer needs about 0.3 ns more for each millimetre of met3 that it drives.

The builder's settings
----------------------

Trials on r2's placement, each a whole tree with a skew bound of 0.3 ns,
with the range of latency from clk_sa that the builder reports, at
placement:

=================================================  =======================  ==========
Settings                                           Latency (ns)             Skew (ns)
=================================================  =======================  ==========
built with timing (r1)                             3.48 to 3.68             0.20
built without timing (r2)                          3.34 to 3.48             0.14
without timing, a slower slew aim at the leaves    3.45 to 3.53             0.08
without timing, leaf clusters of 20 sinks          3.12 to 3.64             0.52
without timing, buffers at most 250 um apart       4.20 to 4.43             0.23
clkbuf_16 alone for root and trunk                 3.75 to 4.49             0.74
copies of the clock gates, rules on all levels     as without                as without
=================================================  =======================  ==========

The names of the settings are in ``tools/README.rst``. r2 kept the tree
without timing. On r8's placement the same two choices came out the other
way round, 3.76 to 3.93 ns without timing against 3.48 to 3.70 ns with it,
so r10 went back to the tree built with timing, which also leaves setup
repair the larger margin. Which of the two is shorter changes with the
placement, by about 0.25 ns either way.

A trunk of our own
------------------

On r2's placement we drew the top of the tree ourselves: the sinks grouped
into taps of about 240 pins within 300 um, each tap a clkbuf_16 at its
centre, hubs for three or four taps each, and the OR driving a root buffer
for each hub and for each clock gate, with the gates moved to the middle of
their registers. The builder then made the leaves of each tap and the trees
behind the gates, given those nets alone.

==================================================  ===========================
Trunk                                               Latency at placement (ns)
==================================================  ===========================
16 taps, the builder's tree over the taps           3.81 to 4.44, gated to 6.0
a repeater every 450 um, five hubs                  3.45 to 4.70
a repeater every 1,000 um, a root buffer a hub      2.28 to 3.80
every 1,500 um, three or four taps a hub            2.38 to 3.64
==================================================  ===========================

In the last two the clock gates hung straight on root buffers of their own.

The OR, loaded with thirteen to fifteen root buffers, then took about
1.2 ns instead of 0.9 ns, each root buffer 0.5 to 0.7 ns on its long wire, and the trees
behind the gates 1.1 to 1.4 ns, since a lane's registers spread over a
millimetre. The latest pins came no earlier than the builder's, and its
branches would have needed delays to balance. We did not take it into the
flow.

Decision and open point
-----------------------

The flow builds clk_core with the builder and a skew bound of 0.3 ns. In r11 the
routed, extracted tree has 0.460 ns of skew and 3.691 ns of insertion from
clk_sa (3.665 ns from clk_sb) at the slow corner, 0.19 ns over the
specification. At the typical and fast corners it takes 2.03 and 1.38 ns.
Hold is met at the fast corner in all modes, and setup at the slow corner
in func_a by 0.592 ns, so the lateness costs no slack inside the core. It
moves the port budgets, which count from the tree's mean arrival. Meeting
3.5 ns would take a trunk that is balanced by hand with delays on its short
branches, clock gates copied for each region of their registers, or a plan
that allows the tree the 2.8 ns that this floorplan needs.
