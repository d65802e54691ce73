Release 1.6 (sign-off runs s72 to s80)
======================================

Release 1.6 mends the reset crossings of every design (design review row
F1, record "Reset race on the routed netlist"). Each reset synchronizer
used to assert at once, so a reset of one domain cleared flops of the
other, running domain between that domain's clock edges. Now only the
core's own reset asserts at once, and every other clear asserts and
releases on edges of the clock of the domain that it clears. The RTL of
all six designs changed, so all six were laid out anew from release 1.5's
scripts and settings, with three changes that the sections below give,
and judged again.

A clean checkout of commit ``d0be509`` built the six layouts with ``make
SIGNOFF_NAME=NAME gds finish NUM_CORES=4``, three at a time, from 18:35 to
18:41 (rxdsp-eco1 after its base). ``make SIGNOFF_NAME=NAME signoff-design
SIGNOFF_ARGS=--record`` then judged them one at a time, each sign-off run
followed by the own checks, from 19:06 to 22:57. Three layouts were built
again on the same checkout, each at a commit that changes that design's
settings alone and from an empty flow folder, since the stage rules follow
the hooks' files and not the Makefile's settings: rxdsp-compact, which did
not route (r118), at ``0d5a19e`` (r122); rxdsp-r2, which missed its cell
power goal in s75, at ``bd64db0`` (r124); and rxdsp-eco1, whose change
list overloaded a net in s78, at ``1f948f6`` (r125). The checkout moved to
those commits during the build. The sign-off configurations, constraints,
RTL and flow of rxdsp, rxdsp-100 and rxdsp-grid64 are the same at all of
them.

These are recording runs: ``--record`` writes each design's figures into
``runs/signoff.csv`` and applies no record comparison. The release bars
were not applied. The command refuses ``--record`` and ``--release`` in one
run ("CI and releases compare figures with the record; write it in a run
of your own"), and a second, release run of each design did not fit into
this build. The next ``make signoff`` compares its figures with these.

Layouts
-------

====  =============  =========  ======  ============  ========  ====================  ================
Run   Design         Commit     Stage   WNS (flow)    Overflow  DRC                   DEF (SHA-256)
====  =============  =========  ======  ============  ========  ====================  ================
r114  rxdsp          d0be509    final   +1.131        4         0 (s72)               ff89ac05a0687d73
r115  rxdsp-100      d0be509    final   +0.479        1         0 (s73)               50a7574a26045a5c
r116  rxdsp-eco1     d0be509    final   +1.131        -         n/r (s78 stopped)     a3cd17f5793f92ce
r117  rxdsp-r2       d0be509    final   +0.223        7         0 (s75)               f11052ad94883076
r118  rxdsp-compact  ca98a79    route   -3.612 (GRT)  254       6 shorts (router)     -
r119  rxdsp-compact  0d5a19e    final   +0.268        80        0 (router)            edc6d8bc44708160
r120  rxdsp-compact  (0.55)     final   +0.397        32        0 (router)            -
r121  rxdsp-grid64   d0be509    final   +0.378        1         0 (s76)               7bc7b1bceb66c73c
r122  rxdsp-compact  0d5a19e    final   +0.268        80        0 (s77)               edc6d8bc44708160
r123  rxdsp-r2       bd64db0    final   +0.115        13        0 (router)            aed50ebadb9d0568
r124  rxdsp-r2       bd64db0    final   +0.115        13        0 (s79)               aed50ebadb9d0568
r125  rxdsp-eco1     1f948f6    final   +1.131        -         0 (s80)               2f7f55e6df92563c
====  =============  =========  ======  ============  ========  ====================  ================

WNS is the flow's at ss in func_a (func_a100 for rxdsp-100) on the routed
layout, or at the global route where marked. Overflow is the end of the
first global route in gcell edges. r116 and r125 are rxdsp-eco1's change
lists applied to r114 (section "rxdsp-eco1"). r119, r120 and r123 ran on clones of the
release checkout with one setting changed (r120 at a density of 0.55, which
no commit holds). r119's and r122's routed DEFs are equal, and so are
r123's and r124's. The layouts built earlier in the working checkout of this session (rxdsp,
rxdsp-100, rxdsp-eco1, rxdsp-r2 and rxdsp-grid64 at ``ca98a79`` to
``d0be509``) have the same routed DEFs as r114 to r117 and r121.

rxdsp-compact
-------------

On the mended netlist rxdsp-compact's flow at release 1.5's settings (r118)
did not finish. Its global route ended 254 gcell edges over the adjusted
capacity, against 54 for release 1.5's r81, with the worst path in func_a
at -3.61 ns inside the phase multiplier (``operand_coefficient_sum[3]`` to
``in_phase_low[27]``). The congestion report puts the overflow north of the
phase table, at x 530 to 750 um and y 1,455 to 1,540 um, horizontal, among
the multiplier's nets and the 1,832 buffers that the repair on the global
routes added there (34 in rxdsp-r2's flow). The detailed router left six
shorts, all in that area ("more nets than tracks"), and the extraction
stopped on twelve faults of the layout.

The cells there are packed to the global placer's target density, so two
runs lowered that target for this slot alone (``GLOBAL_PLACEMENT_ARGS``),
each judged at the global route and then routed:

====  =======  ==================  ============  ==========  ===============  ============
Run   Density  Overflow (edges)    WNS at GRT    WNS final   DRC after route  Insertion ss
====  =======  ==================  ============  ==========  ===============  ============
r118  0.65     254                 -3.612        not routed  6 shorts         4.148 (GRT)
r119  0.60     80                  -0.147        +0.268      0                3.578
r120  0.55     32                  -0.131        +0.397      0                3.971
====  =======  ==================  ============  ==========  ===============  ============

WNS and insertion are the flow's at ss in func_a, overflow is the end of
the first global route. 0.60 stands (commit ``0d5a19e``), since the tree's
insertion grows as the cells spread. Its routed DEF (r122, built again on
the release checkout) equals r119's byte for byte. Its insertion is over
the specification's 3.5 ns, and the 80 edges miss the plan's bar of no
overflow before detailed routing; both stand as open items. Release 1.5's
r81 read 3.235 ns by the flow. A layout of the old netlist at 0.65 built for
comparison (the flow of commit ``6d6ab9b`` to the global route) gave
3.452 ns at the global route against 4.148 ns for r118, with clock arms of
1,758, 594 and 1,468 pins against 1,892, 611 and 1,315, so the tree of the
mended netlist is later by 0.7 ns at the same density. Its cause was not
found.

rxdsp-r2
--------

s75 judged r117, laid out with release 1.5's settings, and failed one goal:
51.391 mW in the cells against 51.01 (140.595 mW in all, under 140.6). On
the mended netlist the spare flops' reset root, as ``flow/spares.tcl``
finds it, is the output of an inverter inside the reset tree
(``rebuffer249``), so after the tree rst_core_n reached the 50 spare
flops' RESET_B through one inv_2 and about 2 mm of wire, with -8.58 ns
against the reset pins' bound. The repair behind the tree sized 9,493
cells up for those far ends, and the power recovery on the global routes
did not take that back. rxdsp-compact's repair, confined to the cells of
failing paths (``REPAIR_FEW_CELLS``), sets such ends apart and leaves the
reset net to the repair on the global routes, which buffers it. With that
setting (commit ``bd64db0``) the trial r123 on a clone sized 40 cells behind
the tree, and a power-only sign-off run read 139.45 mW and 50.243 mW in the
cells. r124 is the same layout built on the release checkout (its routed
DEF equals r123's), and s79 judged it. s79 met both power goals
(139.45 mW and 50.243 mW in the cells) and 27,600 um2 less cell area than
s75, with func_a at +0.243 ns, and failed the electrical check at ss
alone::

  fail slew/func_a/ss_100C_1v60: 6 pins over; worst _069310_/CIN 0.7632 ns (at most 0.75), _069008_/A 0.7632 ns (at most 0.75)

The flow repairs slew to 90% of the limit with its own extraction, which
reads less than sign-off's at the slow corner on these pins. rxdsp-compact's
flow also repairs the routed layout's slew with the kit's maximum-RC rules
(``ROUTE_REPAIR_SLEW``); that step was not tried on rxdsp-r2 in this
release, and the miss stands in ``signoff/pending``.

rxdsp-eco1
----------

rxdsp-eco1's change list is generated from the base that it changes
(``flow/eco_change_list.py``), and the mended netlist's base lacks nets
that release 1.5's list used: no net without met4 decodes CONFIG's address
alone, and the inverted pass_due runs on met4. The generator now decodes
CONFIG from up to four nets of adjoining address fields, joined by the host
cluster's spare NAND, a21oi, NOR and o21ai, and builds the wait term from
point_open, a running pass and pass_start with the sequencer cluster's NOR
and NAND (commit ``8c20cbf``). The list of r116 connected 26 nets; s78
judged it and failed the electrical check alone, every mode and corner,
since one of those nets, address bit 1 inverted (``net830``), has an inv_1
driver and the wire to cluster c02 loaded it with 189.3 fF against
115.4 fF::

  fail slew/func_a/ss_100C_1v60: 15 pins over; worst spare_c02_aoi0/A2 2.294 ns (at most 0.75), rebuffer829/Y 2.293 ns (at most 0.75)
  fail capacitance/func_a/ss_100C_1v60: 1 pins over; worst rebuffer829/Y 189.3 fF (at most 115.4)

s78 was stopped after that verdict, before its DRC and LVS checks. Where
such a bit has only a weak driver, the generator now takes the address
register's Q net into the cluster's free inverter (commit ``1f948f6``).
r125's list uses 15 spare cells of clusters c05, c03 and c02 on 27 nets:
eco connect moved 43 pins and routed 30 nets again (the configuration's
bound), with no router violation on the changed nets. s80 judged it and
failed the electrical check again, now on the register's own output,
which the wire to cluster c02 loads beyond its limit::

  fail slew/func_a/ss_100C_1v60: 15 pins over; worst spare_c02_inv1/A 2.516 ns (at most 0.75), rebuffer829/A 2.515 ns (at most 0.75)
  fail capacitance/func_a/ss_100C_1v60: 2 pins over; worst u_host.addr_q[1]$_DFF_P_/Q 172.8 fF (at most 102.5), _041883_/Y 53.07 fF (at most 50.36)

Both lists decode CONFIG in cluster c02, the cluster nearest the host
port's answer register, which the generator takes for the host side.
A decode from nets near the cluster, or in a cluster nearer the address
registers, was not tried in this release, and the miss stands in
``signoff/pending``. r125 is rxdsp-eco1's standing layout.

Sign-off runs
-------------

The last line of each run::

  s72  SIGNOFF PASS rxdsp: 30 passed; not applicable: frozen, rebuilt, levels, record
  s73  SIGNOFF PASS rxdsp-100: 30 passed; not applicable: frozen, rebuilt, levels, record
  s74  stopped in its DRC check (section "Runs stopped or refused")
  s75  SIGNOFF FAIL rxdsp-r2 (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, record
  s76  SIGNOFF OPEN rxdsp-grid64 (not signed off): 27 passed; open: power, ir, goals; not applicable: frozen, rebuilt, levels, record
  s77  SIGNOFF FAIL rxdsp-compact (not signed off): 28 passed; failed: goals, faults; not applicable: frozen, rebuilt, levels, record
  s78  electrical failed on r116 (section "rxdsp-eco1"), stopped before DRC and LVS
  s79  SIGNOFF FAIL rxdsp-r2 (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, record
  s80  SIGNOFF FAIL rxdsp-eco1 (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, record

s75 failed ``cell_power_mw: 51.391 (at most 51.01)`` (section
"rxdsp-r2"). s76's power and ir checks stopped as in s63 to s65 and s71,
on the 'tool:' rows of ``signoff/pending``. s77 failed
``power_mw: 140.8 (at most 140.6)`` and ``cell_power_mw: 51.644 (at most
51.01)``, and its planted fault late_clock_arm ("the command fails without
the fault"), whose clean run of ``make clock-skew`` fails on the insertion
of section "rxdsp-compact".

=====  =============  ======  ===========  ========  ==========  =======  ===========  ===========  =========  =========  =======
Run    Design         Layout  Setup main   func_b    scan_shift  Hold ff  Power (mW)   Cells (mW)   Cell area  Cells      IR drop
=====  =============  ======  ===========  ========  ==========  =======  ===========  ===========  =========  =========  =======
s72    rxdsp          r114    +1.217       +4.424    +21.300     +0.120   154.99       52.448       573,274    45,579     0.42%
s73    rxdsp-100      r115    +0.609       +3.293    +20.950     +0.117   165.54       58.741       566,696    47,101     0.44%
s75    rxdsp-r2       r117    +0.382       +4.211    +20.422     +0.104   140.60       51.391       562,598    45,882     0.40%
s76    rxdsp-grid64   r121    +0.472       +4.310    +20.626     +0.118   n/m          n/m          554,412    45,201     n/m
s77    rxdsp-compact  r122    +0.183       +4.344    +21.425     +0.114   140.80       51.644       543,471    45,882     0.36%
s79    rxdsp-r2       r124    +0.243       +4.408    +21.259     +0.100   139.45       50.243       534,961    45,882     0.40%
s80    rxdsp-eco1     r125    +1.217       +4.424    +21.300     +0.120   154.99       52.451       573,274    45,431     0.42%
=====  =============  ======  ===========  ========  ==========  =======  ===========  ===========  =========  =========  =======

Setup is at ss, the main mode func_a100 for rxdsp-100 and func_a for the
others, and hold the worst at ff. Power, cell power and IR drop are
estimates, since the SRAMs' views are typical only. n/m: not measured,
since the power check stopped. s80 passed rxdsp-eco1's frozen check (10 of
10 items) and its goals: no cell added or removed, 30 nets routed again
against 30. Every run in the table passed its bench (18 of 18 runs),
gate simulation, coverage (97.13% to 97.16% of lines, 97.27% to 97.29% of
branches) and mutants (93.3% caught, 70% of the control mutants; 90% and
70% on rxdsp-eco1, 90% and 75% on rxdsp-grid64), equivalence, DRC, LVS,
antennas and routing.

Own checks
----------

After each sign-off run the own checks of ``make signoff-design`` ran on
the same build (from s77 on beside the next run, the same targets one
by one):

=============  ===========  ====================  =============  =====================  ================  =====
Design         Utilization  Spares (reach, um)    Pulse ss / ff  Insertion ss, a / b    Skew ss (ns)      Scan
=============  ===========  ====================  =============  =====================  ================  =====
rxdsp          46.8%        47 clusters, 222.6    5.5516/5.5531  3.229 / 3.237          0.281             pass
rxdsp-100      46.8%        50, 223.4, **miss**   4.9955/4.9966  3.266 / 3.273          0.346             pass
rxdsp-compact  58.6%        49, 220.0, **miss**   5.5550/5.5528  **3.690 / 3.707**      0.461             pass
rxdsp-grid64   48.0%        60, 219.3             5.5548/5.5527  3.339 / 3.358          0.413             pass
rxdsp-r2       46.3%        51, 221.8             5.5506/5.5526  3.264 / 3.277          0.419             pass
rxdsp-eco1     46.8%        47, 222.6             5.5516/5.5531  3.229 / 3.237          0.281             pass
=============  ===========  ====================  =============  =====================  ================  =====

The pulse is the narrowest clk_core pulse on the routed netlist with
sign-off's parasitics, against 5.5555 ns (5.000 ns for rxdsp-100), in 100
switches each way; on the RTL it is the source's in every design, and the
new clock came within 6.06 cycles on the RTL and 5.15 to 5.72 cycles on
the netlists, against 8. rxdsp-100's insertion is func_a100's. Every other
own check passed on each design: the four-state reset check, the clock
gates, every register of the routed netlist against the RTL (7,753 pairs
on rxdsp and rxdsp-100, 7,760 on rxdsp-compact, 7,667 on rxdsp-grid64), no
shape in the notch, ``check-macros`` on rxdsp-compact and rxdsp-grid64, and
rxdsp-grid64's planted faults and ``make power-ir`` (138.85 mW, 49.83 mW in
the cells, 0.50% of drop, estimates). The spare misses are one cell each
in a soft blockage: inv0 of c01 in rxdsp-100, the flop of c28 in
rxdsp-compact.

Hand-off views
--------------

After each design's own checks, ``make SIGNOFF_NAME=<design> views
LAYOUT_RUN=<run> SIGNOFF_RUN=<run> NUM_CORES=4`` built its hand-off folder
on the same build. Every check of every folder passed (``check.txt``). The
manifests name the checkout's commit with ``-dirty``, since the working
tree held the pictures and ``runs/signoff.csv`` that this build wrote:
``85391d7`` for rxdsp and rxdsp-100, ``bd64db0`` for rxdsp-grid64 and
rxdsp-compact, and ``1f948f6`` for rxdsp-r2 and rxdsp-eco1. None of the
commits between them changes a file that the views read. rxdsp-eco1's
abstract compared PASS with rxdsp's (pins in another order, which LEF
leaves free). SHA-256 prefixes
from the manifests, and the fast models' worst margin over the block's
early output arrival (functional modes, scan_shift):

=============  ======  ================  ================  ================  ================  ==============
Design         Layout  rxdsp.gds         rxdsp.lef         rxdsp.v           rxdsp_pg.v        Hold margins
=============  ======  ================  ================  ================  ================  ==============
rxdsp          r114    7e79219eccb62061  0a8a69a0886d3022  546bc9662677ae41  f8ee70391653484b  0.079, 0.134
rxdsp-100      r115    a538b7f414b55cb8  482e116f6e5ebeb4  8dcc94ffdf925d5d  8bfe9ad850765656  0.072, 0.119
rxdsp-r2       r124    9aa04917b157a7ff  142a3c1a75568d0d  60a44d8641fbac73  41b39bc97c7c3f34  0.082, 0.126
rxdsp-eco1     r125    59cfeaabe7044413  d985fcc3ebb93c3d  f3c29d5024472136  cce8394ede123897  0.079, 0.134
rxdsp-compact  r122    606cffb9c3deb778  e77e7d72c33717e9  e571f1851f701f1c  ef9ac924f417323c  0.056, 0.150
rxdsp-grid64   r121    5b6a9dcf8ef416b7  ce3d6fc76e75595b  561d981c2aab3155  2ed39564b565f2db  0.060, 0.130
=============  ======  ================  ================  ================  ================  ==============

Reset race
----------

``make reset-race`` ran on r114 with s72's parasitics after s72 and passed
all 2,132 trials in 1,888 s (record "Reset race on the routed netlist",
which also gives release 1.5's netlist failing 246 of them). It was not
run on the other five designs.

CI
--

``bash .ci/run`` ran from a fresh clone of commit ``bd64db0`` with an empty
HOME, beside the sign-off runs of this build rather than alone: 32 of 32
steps passed in about 14.5 minutes (20:55 to 21:10). It ran again from a
fresh clone of ``527c14d``, which holds this record's first version, with
an empty HOME and nothing else running: 32 of 32 steps passed in about 13
minutes (23:02 to 23:15), within the aim of 20 minutes.

Not checked
-----------

No run of this release applied the release bars or compared its figures
with a record, so ``runs/signoff.csv`` holds figures that no second run
has repeated. The switchover check reads the pulse with sign-off's
parasitics in a gate simulation, not in a circuit simulation of the chain.
rxdsp-grid64's power and IR drop rest on the own check, not on a sign-off
verdict. The reset race bench ran on rxdsp alone, at ss and with clk_sa.
The broken copies of the hand-off checks (``views-bad``,
``check-lef-notch-bad``, ``check-gds-notch-bad``) were not run again in
this build; their checks are unchanged since release 1.5. The cause of
rxdsp-compact's later clock tree on the mended netlist was not found.

Runs stopped or refused
-----------------------

- A first sign-off run of rxdsp on the working checkout was stopped after
  its grid check, 14 minutes in, to judge the clean checkout instead. It
  gave no verdict.
- ``SIGNOFF_ARGS="--release --record"`` was refused by the command on
  rxdsp and rxdsp-100 (SIGNOFF ERROR, no check run), and the runs were
  started again with ``--record``.
- s74, rxdsp-eco1's first run, was stopped in its DRC check. While it ran,
  ``make SIGNOFF_NAME=rxdsp-eco1 readme-picture`` built a placed picture,
  whose rule places rxdsp-eco1's own netlist in its flow folder and so
  cleared that folder's routed results under the running check. The folder
  was emptied and built again (its routed DEF equals r116's first build),
  and s78 judged it (section "rxdsp-eco1"); s78 was stopped in turn once
  its electrical check had failed. ``readme-picture`` now makes rxdsp-eco1's
  routed picture alone (commit ``1f3e7fb``).
- The layout build of rxdsp-compact at ``d0be509`` in the release
  checkout was stopped in its detailed route, since r118 had shown that it
  would not route.
- From s77 on, each sign-off run was followed by its own checks beside the
  next design's sign-off run, the targets of ``signoff-design`` run one by
  one, so that one sign-off run still ran at a time.
