Release 1.7 (layout runs r126 to r169, sign-off runs s81 to s101)
=================================================================

Release 1.7 finishes the layouts of release 1.6's mended RTL. Four of
release 1.6's layouts failed a check: rxdsp-r2 and rxdsp-eco1 sign-off's
electrical check at ss, rxdsp-compact its power goals and the clock
insertion, and the spare check refused one cell each of rxdsp-100 and
rxdsp-compact. rxdsp-grid64's insertion and first global route missed the
plan's aim and bar. The RTL and the constraints stay as they are. Nine
commits change the flow and the change list, the last four after
rxdsp-compact's first layout of this release (r140) had failed again and
the pulse of rxdsp-grid64's (r139) had come out narrower than release
1.5's:

============  =================================================================
Commit        Change
============  =================================================================
``36e0e71``   every spare cell, flops included, FIRM from the tree stage's
              repair on (``SPARES_FIRM``), and rxdsp-100 sets it
``f4c653e``   rxdsp-r2 repairs slew on the routed layout with the kit's
              maximum-RC rules (``ROUTE_REPAIR_*``, as rxdsp-compact)
``ee3e0c2``   ``make check-spares`` builds the placed DEF that it reads
``7e58f40``   rxdsp-grid64's body arm on the first stage's buf_12 directly
              (``CLOCK_ROOT_DIRECT``), the clock mux's nets on met1 and met2
              (``CLOCK_MUX_LOW_LAYERS``)
``dfbd270``   rxdsp-eco1's change list generated within the load limits at ss
``80d45e4``   rxdsp-compact's phase table 220.8 um west of the error tables,
              the north arm's delay set on the first global route
              (``CLOCK_NORTH_BALANCE``), placement at 0.64, the mux's nets on
              met1 and met2, less global routing reserve
``550523c``   rxdsp-eco1's floorplan check builds its base's placed DEF
``160f705``   rxdsp-compact's repair of the routed layout keeps a free site
              beside its new tie cells (``ROUTE_REPAIR_TIE_ROOM``)
``91b2c20``   rxdsp-grid64's side A first tree buffer a clkbuf_8 21.16 um
              west of the notch's corner (``CLOCK_SIDE_A_BUFFER``)
============  =================================================================

rxdsp's settings did not change, and its layout built again at these
commits has r114's routed DEF byte for byte. rxdsp-eco1's new change list
applies to that same base.

rxdsp-r2
--------

s79 failed six pins at 0.7632 ns of slew at ss against 0.75 ns, which the
flow's own extraction had read within 90% of the limit. rxdsp-r2 now runs
the repair of the routed layout that rxdsp-compact runs
(``flow/route_repair.tcl``). The layout is extracted with the maximum-RC
rules, and the drivers of nets over 0.65 ns are sized up. On r138 it sized
239 drivers and routed 762 nets again. An electrical-only run (s81) passed
every item, and a power-only run (s82) read 139.45 mW.

=============  =========  =========  ============  =============
Layout         Setup ss   Slew ss    Power (mW)    Cells (mW)
=============  =========  =========  ============  =============
r124 (s79)     +0.243     6 over     139.45        50.243
r138 (s87)     +0.452     0 over     139.45        50.245
=============  =========  =========  ============  =============

rxdsp-eco1
----------

Release 1.6's change list joined address bit 1's register to the host
cluster's spare inverter about 800 um away, and s80 read 172.8 fF on the
register against 102.5 fF. The generator (``flow/eco_change_list.py``) now
estimates each candidate net's load at ss from its routed length in the
base, the spare pin and the new wire, and the driver's transition from the
slow Liberty tables. It takes a net only within 70% of its capacitance and
slew limits, or 85% where no net of the base fits, and checks the whole list
again at the end. We calibrated the estimate against sign-off's extraction
of r125. For the changed nets that used over half their limits it read
between 7% under and 40% over, so 85% stays under about 91%. CONFIG's
address is now decoded in cluster c41 from address-field nets of the base,
the running pass is built in the sequencer's cluster from its read
registers, and CORE_STATUS[12] takes one mux.

The new list uses 14 spare cells of clusters c05, c03, c41 and c02 on 26
nets, so with four tie nets 30 nets are routed again, the goal's bound
(r141). A run of sign-off's electrical, frozen, goals, bench, placement and
equivalence checks on a clone passed every item, and the release run s93
gave SIGNOFF PASS. The worst changed net is ``_001209_`` at 0.514 ns and
31.3 fF, 0.68 of its limits.

Spare cells
-----------

``SPARES_FIRM`` held the spare gates and ties where the tree stage left
them, but left the flops free, and rxdsp-100 did not set it. A later
legalization moved inv0 of cluster c01 of rxdsp-100 (r115) and the flop of
c28 of rxdsp-compact (r122) into soft blockages. Every spare cell is now
FIRM from the repair behind the tree on, where the tree builder no longer
needs the flops free, and rxdsp-100 sets the option. ``make check-spares``
passes on r137 (50 clusters, worst reach 227.1 um after routing) and on
r140 (section "Own checks").

rxdsp-grid64
------------

r121 read 3.339 ns of insertion at ss against the plan's aim of 3.30 ns,
with the body arm's result FIFO flops latest. The tree builder treats the
net of the first stage's buf_12 as a clock of its own and hangs a small tree
of its own cells between the buf_12 and the east and body arms' buffers.
On the body arm that was an inverter pair, 0.16 ns in front of the arm
whose 6,945 sinks set the insertion. With ``CLOCK_ROOT_DIRECT=1``
``flow/or_load.tcl`` hangs the body arm's buffer on the buf_12 itself and
takes the builder's cells on that way out. Taking out the east arm's way
as well (r134) brought the east arm's SRAM clocks 0.77 ns before the latest
register, so the east arm keeps its way (r135).

r135's first global route ended one gcell edge over capacity, as r121's
did, here at the notch's inner corner (1,400.7 to 1,407.6 um in both axes),
vertical, among the clock mux's nets and the first stage. The mux's short
nets are clock nets, so the router takes them up to met3 and met4 like the
tree. With ``CLOCK_MUX_LOW_LAYERS=1`` they route on met1 and met2, and the
first global route ended with no edge over capacity (r136, built again as
r139 with the same routed DEF).

====  ================================  =========  =========  ========  ========
Run   Change                            Insertion  Skew (ns)  Overflow  WNS
                                        ss (ns)               (edges)   (flow)
====  ================================  =========  =========  ========  ========
r121  release 1.6                       3.339      0.413      1         +0.378
r134  both arms on the buf_12           3.129 *    0.772 *    0         +0.446
r135  the body arm alone                3.207      0.298      1         +0.455
r136  and the mux's nets on met1-met2   3.204      0.297      0         +0.445
r169  and side A's clkbuf_8             3.223      0.302      0         +0.372
====  ================================  =========  =========  ========  ========

Insertion and skew are ``scripts/clock_skew.sh`` in func_a at ss with its
own extraction by the kit's maximum-RC rules, except those marked \*,
which are the flow's figures. On r139 with s88's parasitics the same check
read 3.208 ns and 0.297 ns, and r169's row is on s100's parasitics (r169 is
the release layout, section "Switchover pulse"). Overflow is the end of the
first global route.

rxdsp-compact's clock insertion
-------------------------------

r122 read 3.690 ns of insertion at ss by the clock check, where the flow's
tree stage had estimated 3.19 to 3.25 ns. We split the tree by arm and read
each arm's arrivals on the tree stage's database with placement parasitics,
on the global route's with global-route parasitics, and on the routed
layout with sign-off's SPEF:

=================  ==============  ==============  ==============
Latest sink (ns)   Tree stage      Global route    Sign-off SPEF
=================  ==============  ==============  ==============
r122 north arm     3.354           3.809           3.690
r122 body arm      3.337           3.747           3.547
r122 east arm      3.294           3.370           3.388
r114 (rxdsp), all  3.120           3.278           3.229
r124 (r2), all     3.175           3.291           3.264
=================  ==============  ==============  ==============

rxdsp and rxdsp-r2 gain 0.09 to 0.16 ns from the tree stage to sign-off,
rxdsp-compact 0.34 ns on its north arm. The cause is the shape of the
north arm's tree. Its 1,936 sinks lie west and north of the notch, and the
builder balances the arm by running the trunk west and back. In r122 the
path to a1's clk1, about 780 um from the mux, passes buffers at x = 1,205,
804, 299, 503, 990, 1,151 and 1,169 um, over nets of 460 to 780 um with no
buffer between (global routes 1.05 to 1.25 times their spans). The tree stage's estimate
understates the delay of such long unbuffered nets, which grows with the
square of their length, so the arms that the builder balanced come apart
once the wires are routed. The chain of three small buffers that the
builder put on the OR's net for the north arm, which ``flow/or_load.tcl``
moves behind the arm's buffer to keep the OR's load, then drives the arm's
root inverter and took 0.69 ns in r122. The body arm's latest sink is error
table 1's clk1, behind its clock gate next to the mux and a 700 um wire.

The trunk's shape follows the placement density. At 0.65 (release 1.5's
setting) the mended netlist's tree stage estimated 2.92 to 3.01 ns (r126),
but the global route then ended 259 edges over capacity, as r118 did, and
the design does not route. At 0.60 it routes, with 73 edges over at the end
of the first global route (r140), and the tree is the longer one above.
The overflow lies in the passage between the phase table and a1 (x 540 to
750 um, y 1,457 to 1,537 um), at the east mouth of the channel under the
phase table and in the 30 um strip between a1 and the notch, where the
nets between the elbow and the west strip of register port logic cross.

Four changes to the tree were tried on r140's placement, each judged after
the tree and on the global route or the routed layout:

====  ===========================================  ==============  =========  ========
Run   Change                                       Tree stage      Insertion  Overflow
                                                   estimate (ns)   ss (ns)    (edges)
====  ===========================================  ==============  =========  ========
r127  buffers at most 150 um apart                 4.80 to 4.91    n/r        63
r128  estimates from the extraction rules          3.42 to 3.51    3.788 **   52
r129  skew bound 0.45 ns in place of 0.3 ns        3.19 to 3.25    n/r        n/r
r130  non-default rule on every level of the tree  3.19 to 3.25    3.467 *    37
r140  release layout                               3.19 to 3.25    3.638      73
====  ===========================================  ==============  =========  ========

\* the flow's figure on the routed layout (r140's flow read 3.513 ns);
\*\* the global route's estimate with the extraction rules, against 3.521 ns
for r122 by the same estimate. Insertion for r140 is the clock check's, from
its own extraction. n/r: stopped after the tree stage or the global route.

A bound on the buffer distance put 1.6 ns on the tree. The extraction rules
made the builder see the long nets, but it built a tree that read later
still. The skew bound changed nothing, since the builder balanced the arms
to 62 ps. The non-default rule took 0.05 ns off the flow's figure, not
enough for the limit. The first layout of this release (r140) stopped
here, with rxdsp-compact's insertion, the late_clock_arm fault's clean run,
its power goals and the global route bar open. The section below gives the
mend.

rxdsp-compact's floorplan and north arm
---------------------------------------

The congestion report of the first global route at 0.60 (r140) put 49 of
its 66 edges in the passage between the phase table's upper face and a1,
11 in the strip beside the notch and 6 at the east mouth of the channel
under the phase table. The nets over those edges run between the rows east
of the phase table and the north arm's west strip, where the host port, the
result FIFO and the crossings sit by the west pins. The phase table and a1
overlapped by 208 um in x, so every such net had to pass an 80 um gap
under a1 with the table's 32 read-back registers in it.

A soft blockage over the rows of that gap cut the overflow at 0.65 to 71
edges but left the phase multiplier's paths 8.8 ns short (r142). Moving the
phase table 220.8 um west, eight tap steps so that the taps at the mux and
the first stage's cells keep their places, takes it out of a1's way: its
upper face then reads into the west strip and the rows east of it join the
elbow. At 0.65 the first global route ended 4 edges over (r143).

The tree then still read 3.55 ns on the global routes, and its spread was
0.64 ns. The latest sinks were no longer in one arm, so we timed each arm's
sinks separately. The tree builder balances the three arms by its own
estimates and delays the north arm by a chain of small buffers on the OR's
net, which ``flow/or_load.tcl`` moves behind the north arm's buffer. That
chain came out as one, two or three buffers from one placement to the next
and set the north arm 0.2 to 0.9 ns late on the routed layout (r140, r150).
Without it the same arm came 0.55 ns early (r148). The builder's estimate
of the arm is too short, by an amount that changes with the placement, so
no setting of the builder mends it (r147 restricted the tree's cells, r151
bounded the buffer distance).

``CLOCK_NORTH_BALANCE=1`` takes the chain out and sets the arm's delay on
the first global route instead (``flow/north_balance.tcl``). Each arm's
sinks are timed on the global routes, and each clock buffer from clkbuf_2 to
clkbuf_16 is tried behind the north arm's buffer. The one that leaves the
least spread over all sinks without making the latest sink later is kept,
placed beside the arm buffer, and its nets are routed in an incremental
global route. On r152 it chose clkbuf_8::

  north balance: arm north  2120 sinks, 3.592 to 3.725 ns
  north balance: arm east    470 sinks, 4.164 to 4.315 ns
  north balance: arm body   4975 sinks, 4.023 to 4.362 ns
  north balance: none                         latest 4.362 ns, spread 0.770 ns
  north balance: sky130_fd_sc_hd__clkbuf_8    latest 4.362 ns, spread 0.339 ns

(the step's own figures, with the flow's wire estimates, not comparable with
the clock check's). The global routes read the insertion within 0.06 ns of
the clock check on sign-off's extraction (r148, r157). One gcell edge over
the result FIFO by the west pins stayed one track over at the end of the
first global route (r152, r153), which the global routing reserve on met2
to met4 closed (r156).

====  ==========================================  =======  ========  ==========  ========  ===============
Run   Change                                      Density  Overflow  Insertion   Skew      Pulse ss / ff
                                                           (edges)   ss (ns)     ss (ns)   (ns)
====  ==========================================  =======  ========  ==========  ========  ===============
r140  release 1.7's first layout                  0.60     73        3.638       0.425     5.5549/5.5520
r142  soft blockage over the gap under a1         0.65     71        n/r         n/r       n/r
r143  phase table 220.8 um west                   0.65     4         3.546 grt   0.639     n/r
r144  r143, north arm's chain taken out           0.65     2         3.529 grt   0.689     n/r
r145  r144, mux's nets on met1 and met2           0.65     2         3.521 grt   0.692     n/r
r146  r145                                        0.63     5         3.329 grt   0.498     n/r
r147  r145, tree of clkbuf_4-16, clkinv_4-16      0.65     2         3.575 grt   0.947     n/r
r148  r145, routed                                0.64     1         3.184       0.744     5.5541/5.5535
r149  r145, routed                                0.62     5         3.225       0.617     5.5525/5.5536
r150  r148 with the builder's chain (2 buffers)   0.64     4         4.012 flow  1.236     n/r
r151  r150, tree buffers at most 350 um apart     0.64     4         3.585 flow  0.521     n/r
r152  r148 with the north balance (clkbuf_8)      0.64     1         3.185       0.294     5.5539/5.5534
r153  r152, reserve 0.2, 0.1, 0, 0                0.64     1         3.192       0.300     5.5542/5.5535
r154  r153 (clkbuf_2), global route only          0.635    0         3.276 grt   0.355     n/r
r155  r153                                        0.645    0         3.189       0.321     5.5535/5.5533
r156  r152, reserve 0.2, 0.05, 0, 0               0.64     0         3.218       0.314     5.5541/5.5535
r157  r156 in the project's build, ``80d45e4``    0.64     0         3.218       0.314     5.5541/5.5535
r160  r157, tie cells' room, ``160f705``          0.64     0         3.218       0.314     5.5541/5.5535
====  ==========================================  =======  ========  ==========  ========  ===============

Insertion and skew are the clock check's in func_a at ss, from clk_sa, with
sign-off's extraction (run by hand with sign-off's rules and via resistances
on the trials, from the recording runs s94 on r157 and s98 on r160), except
"grt", the flow's
global-route figure, and "flow", the flow's figure on the routed layout.
Overflow is the end of the first global route. The pulse is the
switchover check's narrowest clk_sa pulse at the mux's output, read on the
trials from an SDF of the same extraction (equal to the gate simulation's
on r114). r142 stopped at the global route with setup at -8.85 ns (flow),
and r146 and r154 at the global route. r157's routed DEF equals r156's
byte for byte (SHA-256 ``93b42c88``). The trials ran on clones at four
threads. r157's release run s97 found one DRC marker (section "Sign-off
runs"), and r160, with the repair of the routed layout keeping a free site
beside its new tie cells, is the release layout (SHA-256 ``33e5842a``); it
differs from r157 only where that repair placed cells.

r160's tree reads 3.218 ns from clk_sa and 3.240 ns from clk_sb at ss, under
the plan's 3.30 ns aim, with 0.314 ns of skew. Its narrowest pulse is at
least as wide as release 1.5's (5.5536 and 5.5523 ns) and as rxdsp's bar
(5.5525 and 5.5531 ns) at both corners, where r155, one density step up,
read 0.1 ps under release 1.5's at ss: the pulse still follows the routes of
the mux's short nets.

rxdsp-compact's slew
--------------------

s91 failed one pin over the slew limit, which r122 (s77) had passed::

  fail slew/func_a/ss_100C_1v60: 1 pins over; worst load_slew58036/A 0.7587 ns (at most 0.75)

Its net runs from a clkbuf_16, the largest size, through the passage north
of the phase table. The repair of the routed layout read it at 0.689 ns
with its own extraction and left it, and its rounds, which time the layout
from a quick extraction, read no pin over the limit at the end. Holding the
spare cells in place moved the routes around it. Two changes to the repair
were tried on a clone of r140 (r140 itself is the release layout):

* A last step that extracts the layout in full and puts a buffer halfway
  along each net whose loads are still over 0.72 ns. It found two nets,
  but the detailed router stopped on one of the new buffers, which had no
  access to its pins (DRT-0073).
* Sign-off's resistances of the cut layers in the repair's extraction
  (the technology LEF gives none). The repair then read that net at
  0.700 ns, and an electrical-only run on the new layout failed five
  other pins at 0.770 ns.

Neither was kept. On the new floorplan no pin is over the limit, in r157
(s96) or r160 (s99), and the pending row is removed.

Switchover pulse
----------------

Release 1.6's rxdsp read a narrowest pulse of 5.5516 ns at ss against
release 1.5's 5.5525 ns. The pulse follows the rise and fall delays of the
mux's cells, and so the load on the short nets between them. rxdsp's OR
drives the builder's choice of first stage, which differs from one layout
to the next (10.66 fF on the OR's net in r114, 4.98 fF in release 1.5's
layout). A static reading of the pulse at the OR's output, from the rise and
fall arrivals with the SPEF of each corner, gave the gate simulation's
figures within 0.2 ps on r114 and release 1.5's layout. With it we timed
2 fF added on each net of the chain. Every such load moved the pulse at ss
and at ff in opposite directions, by 3 to 5 times as much at ss, so no
single load widens the narrowest pulse at both corners.

Two changes were tried on rxdsp:

====  ==============================================  ==========  ==========
Run   Change                                          ss (ns)     ff (ns)
====  ==============================================  ==========  ==========
r114  release 1.6                                     5.5515      5.5529
r131  release 1.5's first stage on the OR              5.5516 hi   5.5543
r132  and the mux's nets routed first                 5.5516 hi   5.5543
r133  and the mux's nets on met1 and met2             5.5534      5.5520
====  ==============================================  ==========  ==========

The figures are the static reading, on an extraction by the kit's rules
with sign-off's via resistances that we ran by hand for these trials; "hi"
marks clk_sa's high pulse. r131 set ``CLOCK_FIRST_STAGE`` for rxdsp, which
gives the OR release 1.5's two loads as on rxdsp-r2. In r131 the gate's 2 um output net took a 14 um
way over met3, as a clock net, with 3.38 fF against 1.44 fF in release
1.5's layout. r133 mends that and widens the pulse at ss past release 1.5's, but
narrows it at ff. Neither is kept, and rxdsp stays on r114, whose pulse is
0.9 ps narrower at ss than release 1.5's, and so is rxdsp-eco1's on the
same base. Of the other designs' pulses (section "Own checks"), rxdsp-100's,
rxdsp-r2's and rxdsp-compact's (r160) are at least as wide as release 1.5's
at both corners. rxdsp-grid64's high pulse in r139 was 1.9 ps narrower at
ss, since the change that mended its insertion delay also moved the loads
of the chain's nets; r169 mends it (below).

We read the static pulse from each stage's rise and fall delays in the SDF,
which gives the gate simulation's figures to the digit on r114. In every
design the stages' own distortions add up from terms of 5 to 28 ps that
nearly cancel: at ss the input wire +8.7 ps, the test mux +6.6, the gate
+15 to +19, the inverter -26 to -28 and the OR -6 to -8 ps. The loads that
move them are the wires of the mux's short nets. ``flow/clock_cells.tcl``
places the cells from the notch's corner but steps past cells already
there, so the gate and the inverter stand 7.4 um further east in
rxdsp-grid64 than in rxdsp, and the router lays those nets differently in
every layout. Later trials:

====  ==============================================  ==========  ==========
Run   Change                                          ss (ns)     ff (ns)
====  ==============================================  ==========  ==========
r158  rxdsp, the mux's nets on met1 and met2          5.5492      5.5543
r159  rxdsp-grid64, the mux's nets on any layer       5.5535 hi   5.5534
r161  rxdsp-grid64, side A's first buffer clkbuf_2    5.5541 hi   5.5541
r162  rxdsp-grid64, side A's first buffer buf_4       5.5547 hi   5.5546
r163  rxdsp-grid64, side A's first buffer clkbuf_8    5.5549 hi   5.5546 hi
r164  rxdsp-grid64, side A's first buffer buf_6       5.5545 hi   5.5539 hi
r165  rxdsp-grid64, clkbuf_4                          5.5529 hi   5.5540
r166  rxdsp-grid64, clkbuf_8 2.76 um further west     5.5553 hi   5.5547 hi
r167  rxdsp-grid64, clkbuf_8 2.76 um further east     5.5535 hi   5.5549 hi
r168  rxdsp-grid64, clkbuf_16                         5.5555      5.5507 hi
r169  r166 at commit ``91b2c20`` (release layout)     5.5553 hi   5.5547 hi
====  ==============================================  ==========  ==========

r159 also brings back the gcell edge over capacity at the corner that
``CLOCK_MUX_LOW_LAYERS`` closed in r136. r161 to r168 change the buffer
that ``flow/or_load.tcl`` puts on side A's test mux output (a bufbuf_8 of
1.70 fF input, 18.40 um west of the notch's corner, in r139) for cells of
2.12 to 7.45 fF, which load the net between the test mux and the gate and
so narrow the high pulse's distortion at ss, and for other places, which
change that net's wire. The pulse at ss does not follow the pin's load
alone: a clkbuf_8 read 5.5535 to 5.5553 ns at three places 2.76 um apart.
r166's clkbuf_8, 21.16 um west of the corner, is the one at least as wide
as release 1.5's figures at both corners, with 0.1 ps to spare at ss, and
rxdsp-grid64 takes it (``CLOCK_SIDE_A_BUFFER``, ``91b2c20``). r169 is that
layout built at the commit, judged by s100 and s101. The trials' figures
are the static reading with sign-off's extraction run by hand, r169's the
gate simulation with s100's parasitics.

rxdsp's low pulse is the narrower one at both corners, and by the stage
timing and rxdsp-grid64's trials more load on that net narrows it at ss
and less narrows it at ff, so this knob was not tried on rxdsp. Widening
rxdsp's pulse at both corners needs the chain's other nets, between the
gate, the inverter and the OR, laid otherwise, which means a new layout of
rxdsp and a new change list for rxdsp-eco1; this release does not do it.

Sign-off runs
-------------

Each new layout was judged by a recording run (``--record`` with the
checks that give the record's figures: bench, size, placement, routing,
parasitics, slack, power, exceptions, constrained and sdc, each with its own
``--out``), which wrote its figures into ``runs/signoff.csv``, and then by
a release run (``--release``), one whole run at a time. rxdsp's release run
compared with release 1.6's record of the same layout. s81 and s82 were
partial runs on r138 while its flow was judged.

====  ==============  ======  ======================================================
Run   Design          Layout  Verdict
====  ==============  ======  ======================================================
s81   rxdsp-r2        r138    electrical alone: every item passed, and the check
                              failed on the pending row that now covered nothing,
                              which was then removed
s82   rxdsp-r2        r138    power alone: 139.45 mW
s83   rxdsp           r114    SIGNOFF PASS, release bars (31 passed)
s84   rxdsp-100       r137    recording run
s85   rxdsp-100       r137    SIGNOFF PASS, release bars (31 passed)
s86   rxdsp-r2        r138    recording run
s87   rxdsp-r2        r138    SIGNOFF PASS, release bars (31 passed)
s88   rxdsp-grid64    r139    recording run (power open on its 'tool:' row)
s89   rxdsp-grid64    r139    SIGNOFF FAIL, release bars: power, ir and goals on
                              the 'tool:' rows alone (28 passed)
s90   rxdsp-compact   r140    recording run
s91   rxdsp-compact   r140    SIGNOFF FAIL, release bars: both power goals, one
                              pin over the slew limit and the late_clock_arm
                              fault (28 passed)
s92   rxdsp-eco1      r141    recording run, its size check in a second part
s93   rxdsp-eco1      r141    SIGNOFF PASS, release bars (32 passed)
s94   rxdsp-compact   r157    recording run
s95   rxdsp-compact   r157    release run, stopped by hand before its end, to take
                              the rows that r157 no longer needed out of the
                              pending list first
s96   rxdsp-compact   r157    electrical and faults alone: every item passed, and
                              both checks failed on the pending rows that now
                              covered nothing (slew, late_clock_arm), which were
                              then removed with the power goals' and the clock
                              check's
s97   rxdsp-compact   r157    SIGNOFF FAIL, release bars: one npc.2 marker, and the
                              record's cell power (29 passed)
s98   rxdsp-compact   r160    recording run, with the goals
s99   rxdsp-compact   r160    SIGNOFF PASS, release bars (31 passed)
s100  rxdsp-grid64    r169    recording run, with the goals (power and goals open
                              on the 'tool:' rows)
s101  rxdsp-grid64    r169    SIGNOFF FAIL, release bars: power, ir and goals on
                              the 'tool:' rows alone (28 passed)
====  ==============  ======  ======================================================

s97 failed on two items::

  fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (439.43, 1018.12) in rxdsp
  fail cell_power_mw: 50.442, recorded as 51.644 (within 1.03)

The repair of the routed layout had tied a pin of the phase table with a
new conb_1 and legalized it against an o21ai_0, which placement keeps a
site apart (``flow/padding.tcl``), since the repair's session did not read
that padding. With ``ROUTE_REPAIR_TIE_ROOM=1`` it does (``160f705``), and
r160 has no tie cell against an o21ai_0 or an and3_1. The same padding in
rxdsp-r2's and rxdsp-grid64's repair changed their routed DEFs, so the
setting is rxdsp-compact's alone. The recording runs write no cell power
unless the goals run with them, and the record still held release 1.6's
51.644 mW, so s98 ran the goals too. s99 ended::

  PASS  electrical   28 of 28 items passed, 350 s
  PASS  drc          3 of 3 items passed, 937 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       2 of 2 items passed, 104 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS rxdsp-compact: 31 passed; not applicable: frozen, rebuilt, levels

Figures of the release runs (setup at ss in the main mode, hold the worst
at ff, power and cell power estimates on the SRAMs' typical-only view):

====  ==============  ========  ========  ==========  ========  ============  ==========  =========  =======
Run   Design          Setup     func_b    scan_shift  Hold      Power (mW)    Cells (mW)  Cell area  IR drop
====  ==============  ========  ========  ==========  ========  ============  ==========  =========  =======
s83   rxdsp           +1.217    +4.424    +21.300     +0.120    154.99        52.448      573,274    0.42%
s85   rxdsp-100       +1.047    +3.294    +20.933     +0.122    166.40        59.601      588,098    0.45%
s87   rxdsp-r2        +0.452    +4.410    +21.286     +0.104    139.45        50.245      535,143    0.40%
s89   rxdsp-grid64    +0.543    +4.278    +20.427     +0.121    n/m           n/m         555,863    n/m
s91   rxdsp-compact   +0.388    +3.749    +21.426     +0.113    140.82        51.662      545,272    0.36%
s99   rxdsp-compact   +0.490    +4.144    +21.386     +0.102    139.60        50.442      536,826    0.37%
s101  rxdsp-grid64    +0.436    +4.291    +21.007     +0.114    n/m           n/m         553,710    n/m
s93   rxdsp-eco1      +1.217    +4.424    +21.300     +0.120    154.99        52.450      573,274    0.42%
====  ==============  ========  ========  ==========  ========  ============  ==========  =========  =======

rxdsp-100's setup is func_a100's. n/m: not measured, since the power check
stops on rxdsp-grid64; ``make SIGNOFF_NAME=rxdsp-grid64 power-ir`` read
138.91 mW (49.891 mW in the cells) and 0.50% of drop on r139 instead, and
138.93 mW (49.909 mW) and 0.50% on r169 with s100's parasitics. Every
release run passed its bench (18 of 18 runs), gate simulation, coverage
(97.13% to 97.16% of lines, 97.27% to 97.29% of branches), mutants (93.3%
caught and 70% of the control mutants; 90% and 70% on rxdsp-eco1, 90% and
75% on rxdsp-grid64), equivalence, DRC (0 markers), LVS, antennas and
routing.

Own checks
----------

The own checks of ``make signoff-design`` ran on each new layout with the
parasitics of its recording run, beside the next runs, one target after
the other. rxdsp's own checks were not run again, since its layout is r114.

=============  ===========  ====================  ===============  =====================  =============  =====
Design         Utilization  Spares (reach, um)    Pulse ss / ff    Insertion ss, a / b    Skew ss (ns)   Scan
=============  ===========  ====================  ===============  =====================  =============  =====
rxdsp-100      46.8%        50, 227.1             4.9944/4.9973    3.279 / 3.281          0.345          pass
rxdsp-r2       46.3%        51, 221.8             5.5501/5.5531    3.265 / 3.270          0.419          pass
rxdsp-grid64   48.0%        60, 220.1             5.5553/5.5547    3.223 / 3.221          0.302          pass
rxdsp-compact  58.6%        48, 222.5             5.5541/5.5535    3.218 / 3.240          0.314          pass
rxdsp-eco1     46.8%        47, 222.6             5.5516/5.5531    3.229 / 3.237          0.281          pass
=============  ===========  ====================  ===============  =====================  =============  =====

The pulse is the narrowest clk_core pulse in the gate simulation of the
routed netlist with the recording run's parasitics, in 100 switches each
way, against 5.5555 ns (5.000 ns for rxdsp-100); rxdsp-grid64's at ss is
its high pulse. The new clock came within 5.14 to 5.72 cycles, against 8.
rxdsp-100's insertion is func_a100's. Every other own check passed on each
design: the four-state reset check, the clock gates, every register of the
routed netlist against the RTL (7,753 pairs on rxdsp-100, 7,754 on
rxdsp-eco1, 7,760 on rxdsp-r2 and rxdsp-compact, 7,667 on rxdsp-grid64), no shape in the notch, and
``check-macros`` on rxdsp-compact and rxdsp-grid64. rxdsp-eco1's floorplan
check first did not run, since make found no rule for its base's placed
DEF; with the rule of ``550523c`` it passed on r114 (46.8% over the L) and
its bad copy failed. rxdsp-compact's row is r160's, on s98's parasitics
(r157's on s94's read the same), and rxdsp-grid64's r169's, on s100's
(r139's read 5.5533/5.5536 ns, 3.208/3.226 ns and 0.297 ns).
rxdsp-eco1's
planted faults (``make eco-faults``) were each caught. rxdsp-r2's planted
faults (``make r2-faults``) and rxdsp-grid64's (``make grid64-faults``)
were each caught. ``make SIGNOFF_NAME=rxdsp-grid64 read-paths`` after s89
read +3.643 ns on error table 1's read path and +3.920 ns on the phase
table's, the worst of the eight SRAMs (estimates), and after s101 read +3.618 ns on error table 1 and +3.950 ns on the phase table.
After s99, rxdsp-compact's worst read path was b1's at +3.357 ns.

Reset race
----------

``make reset-race`` ran on each new layout with the slow corner's SDF from
its recording run's parasitics, 2,132 trials each. rxdsp's ran in release
1.6 on r114, which is unchanged.

=============  ======  ======  ===========  ===============
Design         Layout  Trials  Failed       Simulation (s)
=============  ======  ======  ===========  ===============
rxdsp-100      r137    2,132   0            2,592
rxdsp-r2       r138    2,132   0            1,985
rxdsp-grid64   r139    2,132   0            2,346
rxdsp-grid64   r169    2,132   0            1,580
rxdsp-compact  r140    2,132   0            2,472
rxdsp-compact  r160    2,132   0            1,598
rxdsp-eco1     r141    2,132   0            2,488
=============  ======  ======  ===========  ===============

Hand-off views
--------------

``make SIGNOFF_NAME=<design> views`` built each design's hand-off folder
after its release run, rxdsp's from r114 and s83 for the comparison of
rxdsp-eco1's abstract with it, and every check in each folder passed
(``check.txt``); rxdsp-eco1's abstract compared PASS with rxdsp's. The fast models' worst margin over the block's early
output arrival:

=============  ======  ======  ================  ================
Design         Layout  Run     Functional modes  scan_shift
=============  ======  ======  ================  ================
rxdsp-100      r137    s85     0.073 ns          0.122 ns
rxdsp-r2       r138    s87     0.082 ns          0.130 ns
rxdsp-grid64   r139    s89     0.058 ns          0.126 ns
rxdsp-grid64   r169    s101    0.057 ns             0.121 ns
rxdsp-compact  r140    s91     0.056 ns          0.153 ns
rxdsp-compact  r160    s99     0.072 ns          0.126 ns
rxdsp-eco1     r141    s93     0.079 ns          0.134 ns
rxdsp          r114    s83     0.079 ns          0.134 ns
=============  ======  ======  ================  ================

CI
--

``bash .ci/run`` ran from a fresh clone of commit ``5453b14`` with an empty
HOME, beside the reset races and hand-off builds of this release, with the
machine's load near 30: 31 of 32 steps passed in 31 minutes, and the
equivalence of rxdsp's placed netlist ended INCONCLUSIVE, since eqcheck
reached its 600 s budget with three compare points open ("budget-exhausted",
no difference found). A check that does not decide fails, so that run
failed. A second run from a fresh clone of ``fd1d4be``, which adds the
record, the pending list and the plan's text to ``5453b14``, with an empty
HOME and beside rxdsp-eco1's reset race (load about 17 to 22), passed 32 of
32 steps in 22 minutes, the equivalence step in 247 s. A third run, from
a fresh clone of ``04d3edb`` with an empty HOME and nothing else running,
passed 32 of 32 steps in 17 minutes, within the aim of 20.

After rxdsp-compact's new floorplan, a run from a fresh clone of
``1a2ac02`` with an empty HOME and nothing else running passed 32 of 32
steps in 11.5 minutes, rxdsp-compact's placement, floorplan checks, placed
netlist equivalence and early check among them. After rxdsp-grid64's new
side A buffer, a run from a fresh clone of ``94c98d1``, the same way,
passed 32 of 32 steps in 12.4 minutes. From fresh clones of ``94c98d1``,
``make finish`` at four threads built rxdsp-r2's routed DEF equal to
r138's (``79180370``) and rxdsp-compact's equal to r160's (``33e5842a``),
so the flow changes after them leave those layouts as released.

Runs stopped or refused
-----------------------

- rxdsp-eco1's recording run first failed its size check, since the build
  had not made the patched RTL's synthesized netlist, which ``make
  signoff-run`` makes and a bare ``signoff run`` does not. ``make
  SIGNOFF_NAME=rxdsp-eco1 synth`` and a size-only recording run followed;
  both parts make up s92.
- The disk filled while rxdsp-eco1's first release run, rxdsp-grid64's
  reset race and the trial of rxdsp-compact's repair ran. The release run's
  power check stopped on a bus error, and a restart of the shell that had
  started them ended the other runs. Old build folders were removed, and the release run (s93)
  and the reset races ran again from the start.
- rxdsp-compact's first reset race stopped before its simulations, since a
  picture target rebuilt the same flow folder at the same time; its routed
  DEF came out equal to r140's, and the race ran again.
- The trial of a buffer on late nets in rxdsp-compact's repair stopped in
  the detailed router (section "rxdsp-compact's slew").
- A comment edited in ``flow/north_balance.tcl`` while r157's own checks
  ran made their first target build r157's global route, detailed route
  and final stage again; the routed DEF came out equal to r157's, and the
  checks went on.
- s95, r157's first release run, was stopped by hand, and r157's reset
  race was stopped when the DRC marker of s97 made r160 necessary.
- The first trial of the phase table at the west core edge stopped in the
  tree stage, since the taps by the mux moved under the first stage's
  cells; the phase table now moves by whole tap steps.

Not checked
-----------

rxdsp's own checks were not run again, since its layout is r114 (release
1.6's record gives them), except its switchover check, which gave the same
pulses with s83's parasitics (5.5516 and 5.5531 ns). The switchover check
reads the pulse in a gate simulation with sign-off's parasitics, not in a
circuit simulation of the chain, and the static reading used for the trials
is the same timing without the simulation. rxdsp-grid64's power and IR drop
rest on the own check, not on a sign-off verdict. ``views-bad``,
``check-lef-notch-bad`` and ``check-gds-notch-bad`` were not run again;
their checks are unchanged since release 1.5. The power of rxdsp-compact by
cell class was not broken down. CI is in section "CI".
