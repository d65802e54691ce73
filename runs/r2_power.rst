rxdsp-r2 layout for power
=========================

Revision 2 gates the clocks of the three tables' SRAM ports and must reach
140.6 mW in all and 51.01 mW in the standard cells, against rxdsp's
156.242 and 53.703 mW (record "Power of rxdsp at release 1.2"). The gates
take care of the first goal. The second had to come from the layout. We
ran the flow ten times (r47 to r56, all at four threads) and judged each
routed layout by sign-off's power check alone (s29 to s37), with the
breakdown script for the classes. The runs table gives every attempt's
figures, and this record the causes and what each change gained.

Table gates
-----------

The gates were fixed in a row 45 um south of the notch's corner. The tree
builder balances registers closely but SRAM clock pins only roughly, and it
hung every gate on a leaf buffer next to the mux, so a gate's delay came on
top of the long branch to its table. In r47's first tree the phase table's
clk1 arrived at 3.247 ns (flow, derated mean) against 3.085 ns for the
latest register, and the corrected insertion was 3.346 ns, over the 3.30 ns
aim. ``flow/table_gate_levels.tcl`` now moves a gate whose SRAM pin comes
over 20 ps after the latest register onto the net ahead of its leaf
buffer. In r47 that moved four gates and put every table pin within the
registers' spread (2.88 to 3.09 ns).

With the gates, the three tables' SRAMs fell from 13.43 mW to 0.09 mW in
the Liberty figures. This credit rests on the typical-only view, which
charges an idle edge as an access, so it is an estimate. The cells' share
changed little: r47 read 53.483 mW against 53.703 mW.

Cell power
----------

=========================  =======  =======  =======  =======  =======
Class, mW                  s22      r47      r49      r50      r56
=========================  =======  =======  =======  =======  =======
clock tree                 14.961   14.526   14.389   12.770   12.948
flops and latches          24.239   24.374   24.361   24.407   24.394
repair buffers             5.511    5.537    4.656    4.808    4.677
logic                      8.666    8.632    8.643    8.750    8.602
other cells                0.326    0.414    0.387    0.353    0.380
cells                      53.703   53.483   52.436   51.088   51.003
=========================  =======  =======  =======  =======  =======

Power recovery on the global routes (r48) sized 3,664 cells down and 3,207
up while every mode kept 0.40 ns of setup slack, and gained only 0.22 mW,
because the repair ahead of it had sized 4,900 cells up with no setup miss
to mend.

The timing-driven placement had kept the buffers of its trial repairs,
some 8,000 cells (``rebuffer``) and a tenth of rxdsp's cell power. Keeping
none (r49) left 5,832 repair buffers and saved 0.93 mW in that class, less
than the count suggests, since most of their switching power is the read
buses' wire, which any driver must charge.

The tree's leaves aimed at 0.163 ns of slew at ss. At 0.200 ns (r50), which
is about 135 ps at tt, 90% of the specification's 150 ps, the tree lost 79
cells and 1.6 mW, and its insertion fell by 0.24 ns.

A repair behind the tree only to -0.30 ns of the placement estimate (r51)
was meant to leave fewer cells sized up. It left the same number and made
the recovery find less, 0.06 mW worse, and was dropped.

The first stage and the switchover pulse
----------------------------------------

The switchover check reads the narrowest clk_core pulse at the mux's OR,
whose rise and fall follow its load. In r50 the tree builder hung three
buffers on the OR, and clk_sa's low pulse at ss came 4.9 ps narrower than
r44's, both read with the flow's extraction. ``flow/first_stage.tcl`` gives
the OR rxdsp's buf_12 at rxdsp's place and size (r52). Keeping rxdsp's
buf_6 in front of the body arm as well put the whole tree 0.2 ns later
(3.258 ns at the tree stage), so it was left out. The tree builder still
put two buffers between the OR and the north arm's buffer, and
``flow/or_load.tcl`` moves them behind it (r53), so that the OR again
drives exactly rxdsp's two cells. Each test mux also drives the first
buffer of its own source's short tree, whose size the repair had chosen
anew, and r54 gives both rxdsp's cells and places.

===============  ===========  ===========  ===========  ===========  ===========
Low pulse, ns    r44          r50          r52          r53          r56
===============  ===========  ===========  ===========  ===========  ===========
ss               5.5541       5.5492       5.5516       5.5522       5.5536
ff               5.5534       5.5536       5.5522       5.5533       5.5535
===============  ===========  ===========  ===========  ===========  ===========

These figures come from the switchover check on each routed netlist with
the flow's own extraction, for comparison only. Sign-off's extraction read
r44 at 5.5525 and 5.5531 ns. The routes between the chain's fixed cells
still follow the placement around them, which is what the remaining 0.5 ps
at ss comes from.

Spares
------

r54 failed the spare check: a legalization after the tree had moved two
gates of cluster c01 into a soft blockage. Holding the spare gates and ties
FIRM from the placement stage (r55) changed every later step and put the
tree 0.16 ns later, over the insertion aim once corrected. Holding them
from behind the tree (r56) kept r54's tree and passed the check, at
0.03 mW more than r54.

r56 is the flow of release 1.3: 140.207 mW and 51.003 mW in the cells by
s37, flow setup +0.290 ns at ss, hold +0.122 ns at ff and insertion 3.133 ns
from clk_sa at ss. Its cell power meets the goal by 0.007 mW, which is
within what a different placement moves, so a later change to rxdsp-r2's
flow must be judged again by sign-off's power.

Not checked
-----------

The attempts' power ran on the workload of the sign-off's bench alone.
Switchover, skew and the other own checks ran on r56 only, in the release
build. The attempts r47 to r55 were not taken through whole sign-off runs.
