Layout runs of rxdsp
====================

Runs p1 to p10 took the design from synthesis through detailed placement
with ``make place``, and runs r1 to r19 on to the clock tree, the global
route or the final layout, all at four threads. Timing is at the slow corner
in sign-off mode func_a unless the column says otherwise: with placement
parasitics and ideal clocks for the placed runs, and for the later ones from
the last stage that was timed, with propagated clocks. Hold is the worst over
all three modes, at the slow corner for the placed runs and at the fast
corner for the later ones. Overflow is the global placer's final overflow
for the placed runs, and the global router's at the end of its stage, in
tracks over the adjusted capacity, for the later ones. DRC is the detailed
router's count of violations at the end. Cell area is the movable area at
detailed placement, with scan flops, fixed cells and taps excluded, for the
placed runs, and the final layout's standard cells without taps and fill for
the routed ones.

Before the RTL elaborated, the scripts were built and tried on a stand-in
netlist with the top's ports, the eight SRAMs under their instance names,
the clock mux cells and some 28,000 cells of registers and multipliers. Those
runs are not listed.

Runs on the RTL
---------------

===  ============================================  ===========  =========  =========  =========  ==========  ========  =====  ==============
Run  Change                                        Stage        WNS (ns)   TNS (ns)   Hold (ns)  func_b WNS  Overflow  DRC    Cell area
===  ============================================  ===========  =========  =========  =========  ==========  ========  =====  ==============
p1   first layout, soft blockages beyond reach     placed       -7.472     -228.196   0.216      -3.093      n/r       -      n/r
p2   macros moved off the elbow                    placed       -4.015     -181.021   0.206      0.364       n/r       -      n/r
p3   hard blockages beyond reach                   DPL failed   -          -          -          -           n/r       -      -
p4   region for all cells, bands for read regs     DPL failed   -          -          -          -           n/r       -      614,534 um2
p5   region for all cells                          placed       -10.492    -521.485   0.318      -6.114      n/r       -      n/r
p6   as p5, placement density 0.75                 placed       -10.589    -322.840   0.199      -6.211      0.0996    -      585,210 um2
p7   rows cut to the reach diamond                 placed       -0.030     -0.057     0.222      3.258       n/r       -      573,708 um2
p8   p7 rebuilt from an empty build folder         placed       -0.030     -0.057     0.222      3.258       n/r       -      n/r
p9   read registers fixed in front of the SRAMs    placed       -0.345     -0.620     0.258      3.087       0.0987    -      569,280 um2
p10  scan chains ordered along stripes of rows     placed       -0.244     -0.410     0.214      3.604       0.0995    -      534,963 um2
r1   clock tree, skew bound 0.3 ns                 tree         0.922      0.000      0.151      3.789       n/r       -      n/r
r2   tree built without timing                     global rt    0.987      0.000      0.149      3.557       7         -      n/r
r3   new netlist, notch-south pins off the sliver  global rt    1.048      0.000      0.150      4.444       30        -      n/r
r4   layer adjustments 0.35/0.25/0.05/0.05         routed       1.052      0.000      0.151      n/r         1         45     n/r
r5   wide notch-pin spacing, supply pins on stubs  final        0.535      0.000      0.119      4.554       n/r       1      n/r
r6   buffer bands, SRAM inputs, rows off notch     final        0.660      0.000      0.137      3.717       5         0      n/r
r7   a site of padding in global placement         global rt    0.651      0.000      0.148      3.560       3         -      n/r
r8   r6 with adjustments 0.2/0.15/0.05/0.05        final        0.659      0.000      0.130      3.727       0         0      n/r
r9   notch-south pins reach the notch again        final        0.872      0.000      0.123      3.432       2         0      n/r
r10  clk_scan without NDR, tree built with timing  final        0.871      0.000      0.115      3.592       1         0      n/r
r11  met2 adjustment 0.1                           final        0.592      0.000      0.125      3.593       0         0      565,989 um2
r12  buffer band abuts its row, clean rebuild      final        0.893      0.000      0.129      3.583       0         0      570,264 um2
r13  a region per gated unit, registers at 25%     tree         0.417      0.000      0.151      3.307       -         -      -
r14  as r13, registers at 35%                      tree         0.240      0.000      0.150      3.332       -         -      -
r15  placement density 0.75                        tree         0.603      0.000      0.151      3.568       -         -      -
r16  placement density 0.85                        tree         0.626      0.000      0.150      3.705       -         -      -
r17  a clock buffer per arm, on r11's placement    tree         0.740      0.000      0.150      3.689       -         -      -
r18  a clock buffer per arm of the L               final        0.869      0.000      0.130      3.679       0         0      567,145 um2
r19  r18's flow, clean rebuild for sign-off s3     final        0.869      0.000      0.130      3.679       0         0      567,145 um2
r20  NAND clock mux chain                          final        0.761      0.000      0.129      3.401       0         0      560,309 um2
r21  as r20, nets inside the mux held              final        0.849      0.000      n/r        3.520       n/r       n/r    n/r
r22  mux cells held before the first repair        final        0.715      0.000      0.118      4.382       1         0      559,469 um2
r23  as r22, nand2_4 at the test mux output        final        0.649      0.000      0.122      4.325       2         0      563,607 um2
r24  as r22, nand2b_2 at the test mux input        final        0.490      0.000      0.130      3.525       0         0      561,163 um2
r25  notch-edge pins on the notch, lockup order    final        0.655      0.000      0.129      4.490       1         0      563,504 um2
r26  as r25, arm buffers on the mux's output       final        0.572      0.000      0.129      4.491       n/r       0      n/r
r27  as r25, body's arm buffer on the mux          final        0.641      0.000      0.127      4.491       1         0      n/r
r28  r25's flow built again                        final        0.655      0.000      0.129      4.490       1         0      563,504 um2
r29  r25's flow, clean rebuild for sign-off s4     final        0.655      0.000      0.129      4.490       1         0      563,504 um2
r30  r25's flow, clean rebuild for sign-off s5     final        0.655      0.000      0.129      4.490       1         0      563,504 um2
r33  r25's flow, clean rebuild for sign-off s9     final        0.655      0.000      0.129      4.490       1         0      563,504 um2
r35  r25's flow, clean rebuild for sign-off s14    final        0.655      0.000      0.129      4.490       1         0      563,504 um2
===  ============================================  ===========  =========  =========  =========  ==========  ========  =====  ==============

n/r: not recorded before the build folder was cleared.

Runs of release 1.2
-------------------

Release 1.2 added spare cells to both bases and made rxdsp-eco1 from
rxdsp's. The flow's own figures of r37 to r43 were not recorded before the
machine's build folders were lost, so this table gives the sign-off run's
figures: setup slack (WNS) and TNS at ss in the main mode (func_a100 for
rxdsp-100, func_a otherwise), hold at ff over all modes, DRC markers and
the cell area of the final layout, with the global router's overflow where
it was written down.

===  ==========  =============================================  =========  ========  ======  =====  ======  ========  =====  =========
Run  Design      Change                                         Stage      Sign-off  WNS     TNS    Hold    Overflow  DRC    Cell area
===  ==========  =============================================  =========  ========  ======  =====  ======  ========  =====  =========
r37  rxdsp       47 spare clusters, hook before the clock tree  final      s18       n/r     n/r    n/r     n/r       n/r    n/r
r38  rxdsp       met1 obstructions over open spare outputs      routed     -         -       -      -       n/r       1,372  -
r39  rxdsp       50 clusters, spare slots, holes in the strips  final      s19       +0.945  0.000  +0.130  n/r       0      564,499
r40  rxdsp-100   r39's spare placement at 10 ns                 final      s20       +0.195  0.000  +0.129  n/r       0      562,935
r41  rxdsp-eco1  first routes of the change, other router       eco route  -         -       -      -       n/r       3, 2   -
r42  rxdsp-eco1  the layout tool's router, all 21 nets          final      s21       n/r     n/r    n/r     n/r       n/r    n/r
r43  rxdsp-eco1  no net on met4, no weak driver, CONFIG[8]      final      trial     n/r     n/r    n/r     n/r       n/r    n/r
                 on the o21ai's B1
r44  rxdsp       r39's flow, clean rebuild for release 1.2      final      s22       +0.945  0.000  +0.130  n/r       0      564,499
r45  rxdsp-100   r40's flow, clean rebuild for release 1.2      final      s23       +0.195  0.000  +0.129  n/r       0      562,935
r46  rxdsp-eco1  r43's change on r44, clean rebuild             final      s24       +0.945  0.000  +0.130  n/r       0      564,499
===  ==========  =============================================  =========  ========  ======  =====  ======  ========  =====  =========

TNS is 0.000 wherever setup is met, since no endpoint fails. n/r: the
global router's overflow was not recorded for any of these runs, because
the flow's own figures of r37 to r43 went with the lost build folders and
the release build (r44 to r46) was recorded from its sign-off runs alone.
r37's, r42's and r43's other figures were not written down either: s18
was stopped, and the trials of r42 and r43 ran some checks alone.

s18 was stopped after its antenna check failed on one SRAM input (record
"Spare cells in both bases"). r38's router violations are those of the
detailed router at its end, and the obstructions were dropped. r41 is the
first routing of the change, with OpenROAD's detailed router in the scratch
copy, on met1 to met3 (3 violations) and then li1 to met3 (2). r42's trial
sign-off runs, s21 and a second after the change list's generator changed,
failed the frozen check on met4 and via3 and then the electrical check on
slew, and r43's trial with ``--only structure,equiv,electrical,slack,frozen``
passed (record "rxdsp-eco1"). r44 to r46 are the build of release 1.2 from a clean checkout
of commit ``00882d8`` with ``make signoff`` (record "Release 1.2"). r44's
routed DEF is r39's byte for byte; r45 gives the same figures as r40, and
r46 the same frozen figures as r43. rxdsp-eco1's cell area is its base's, since it adds no cell.

Runs of release 1.3
-------------------

Release 1.3 adds revision 2, ``rxdsp-r2``, laid out for power. Each attempt
r47 to r56 ran the flow at four threads in ``build/flow-r2``. WNS is the
flow's own setup figure at ss in func_a on the routed layout (its
extraction), hold the flow's worst at ff, and insertion the flow's clk_core
figure from clk_sa at ss on the routed layout, which r44 read 0.122 ns
under the project's clock check. Power is sign-off's power check alone on
that layout (s29 to s37), and cell power is power_mw less macro_power_mw.
The goals are 140.6 mW and 51.01 mW.

===  =============================================  =====  ======  =====  ======  ========  ===  =========  =========  =======  ======  ========
Run  Change                                         Stage  WNS     TNS    Hold    Overflow  DRC  Cell area  Insertion  Power    Cells   Sign-off
===  =============================================  =====  ======  =====  ======  ========  ===  =========  =========  =======  ======  ========
r47  gates at the mux, one level up where late      final  +1.014  0.000  +0.138  n/r       n/r  n/r        3.111      142.685  53.483  s29
r48  power recovery keeping 0.40 ns                 final  +0.474  0.000  +0.134  n/r       n/r  n/r        3.137      142.467  53.265  s30
r49  no kept placement buffers, 90% repair margins  final  +0.307  0.000  +0.129  n/r       n/r  n/r        3.095      141.643  52.436  s31
r50  leaf slew 0.200 ns                             final  +0.390  0.000  +0.105  n/r       n/r  n/r        2.853      140.293  51.088  s32
r51  setup repaired to -0.30 ns behind the tree     final  +0.614  0.000  +0.107  n/r       n/r  n/r        2.849      140.351  51.146  s33
r52  rxdsp's first stage, buf_12 only               final  +0.460  0.000  +0.119  n/r       n/r  n/r        3.108      140.538  51.333  s34
r53  the OR back on rxdsp's two loads               final  +0.272  0.000  +0.135  n/r       n/r  n/r        3.125      140.193  50.988  s35
r54  rxdsp's loads on both test muxes               final  +0.235  0.000  +0.126  n/r       n/r  n/r        3.137      140.182  50.976  s36
r55  spare gates FIRM from the placement            final  +0.799  0.000  +0.123  n/r       n/r  n/r        3.290      -        -       -
r56  spare gates FIRM from behind the tree          final  +0.290  0.000  +0.122  n/r       0    557,471    3.133      140.207  51.003  s37
===  =============================================  =====  ======  =====  ======  ========  ===  =========  =========  =======  ======  ========

TNS is 0.000 in every attempt, since setup was met. n/r: the attempts were
judged by sign-off's power check alone, and the global router's overflow,
the DRC count and the cell area were not written down. r56's DRC count and
cell area are those of s41 on r60, whose routed DEF is r56's byte for byte.

r51 was dropped (the recovery then found less to do), and r52 first kept
rxdsp's buf_6 in front of the body arm, whose tree stage read 3.258 ns of
insertion, over the aim once corrected, and was not routed. r55's tree came
0.16 ns later with the same settings as r56 and was not judged further. The
record "rxdsp-r2 layout for power" gives the causes and the figures by
class.

r57 to r60 are the build of release 1.3 from a clean checkout of commit
``df15569`` with ``make signoff SIGNOFF_ARGS=--record``, one design after
the other (record "Release 1.3"). WNS, TNS and hold are sign-off's, at ss
in the main mode and the worst at ff, and so are the DRC markers and the
cell area. Each routed DEF equals the reference's byte for byte.

===  ==========  =============================  =========  ========  =====  ======  =====  ======  ========  ===  =========
Run  Design      Change                         Reference  Sign-off  Stage  WNS     TNS    Hold    Overflow  DRC  Cell area
===  ==========  =============================  =========  ========  =====  ======  =====  ======  ========  ===  =========
r57  rxdsp       clean rebuild for release 1.3  r44        s38       final  +0.945  0.000  +0.130  n/r       0    564,499
r58  rxdsp-100   clean rebuild for release 1.3  r45        s39       final  +0.195  0.000  +0.129  n/r       0    562,935
r59  rxdsp-eco1  clean rebuild, on r57's base   r46        s40       final  +0.945  0.000  +0.130  n/r       0    564,499
r60  rxdsp-r2    clean rebuild for release 1.3  r56        s41       final  +0.347  0.000  +0.128  n/r       0    557,471
===  ==========  =============================  =========  ========  =====  ======  =====  ======  ========  ===  =========

rxdsp-100's WNS is func_a100's (10 ns). n/r: the release build was recorded
from its sign-off runs, and the flow's global route figures were not
written down.

Runs of release 1.4
-------------------

Release 1.4 adds ``rxdsp-compact``, revision 2 on the smaller L. Each
attempt ran the flow at four threads in ``build/flow-compact``, with the
columns of release 1.3's runs: WNS the flow's own setup figure at ss in
func_a on the routed layout, hold its worst at ff, insertion its clk_core
figure from clk_sa at ss, and power and cell power (power_mw less
macro_power_mw) from sign-off's power check. Overflow is the global
router's count of gcell edges over the adjusted capacity at the end of its
stage, and DRC and cell area are sign-off's. Runs r61 and r62 are the
floorplan's (record "rxdsp-compact floorplan"), and the record
"rxdsp-compact layout" gives the causes and the figures of the rest. The
goals are 140.6 mW and 51.01 mW.

===  ===========================================  =========  ======  =====  ======  ========  ===  =========  =========  =======  ======  ========
Run  Change                                       Stage      WNS     TNS    Hold    Overflow  DRC  Cell area  Insertion  Power    Cells   Sign-off
===  ===========================================  =========  ======  =====  ======  ========  ===  =========  =========  =======  ======  ========
r61  the first arrangement                        global rt  n/r     n/r    n/r     26        -    n/r        3.936      -        -       -
r62  the arrangement that stands                  final      +0.742  0.000  +0.145  24        0    n/r        3.338      140.45   51.284  s46
r63  power recovery keeping 0.25 ns               final      n/r     n/r    n/r     n/r       n/r  n/r        n/r        140.45   n/r     s47
r64  as r63, slew margin 20%                      final      n/r     n/r    n/r     n/r       n/r  n/r        3.311      140.63   n/r     -
r65  mouths 40 um, r64's margins, skew 0.15 ns    final      n/r     n/r    n/r     n/r       n/r  n/r        3.528      -        -       -
r66  as r65, skew bound 0.20 ns                   final      n/r     n/r    n/r     n/r       n/r  n/r        3.528      -        -       -
r67  rows to 1.50 mm from the mux                 placed     -       -      -       -         -    n/r        -          -        -       -
r68  rows to 1.60 mm                              global rt  -       -      -       n/r       -    n/r        -          -        -       -
r69  rows to 1.40 mm                              final      n/r     n/r    n/r     n/r       n/r  n/r        n/r        -        -       -
r70  mouths 40 um, r62's margins                  final      +0.354  0.000  n/r     n/r       n/r  n/r        3.223      140.56   51.40   s49
r71  r70, repair on the routed wires at 80%       final      n/r     n/r    n/r     n/r       n/r  n/r        n/r        140.56   n/r     s50p
r72  as r71, wires over 400 um buffered           final      -1.763  n/r    +0.120  n/r       n/r  n/r        3.255      -        -       -
r73  rounds of repair on the extracted layout     final      +0.060  0.000  +0.118  n/r       n/r  n/r        3.227      140.590  51.428  s52p
r74  r73 keeping 0.3 ns of setup                  final      +0.322  0.000  +0.118  n/r       n/r  n/r        3.225      -        -       -
r75  r74, margin 30%                              final      +0.309  0.000  +0.118  n/r       n/r  n/r        3.223      140.57   n/r     s53p
r76  r75 with every gain routed                   final      +0.336  0.000  +0.118  n/r       n/r  n/r        3.223      -        -       -
r77  r75, setup repair on failing paths' cells    final      +0.338  0.000  +0.118  n/r       n/r  n/r        3.235      139.696  50.538  s54p
r78  r77, extraction with the kit's max-RC rules  final      +0.477  0.000  +0.131  n/r       n/r  n/r        3.236      n/r      n/r     s55
r79  r78, margin 30%                              final      +0.477  0.000  +0.131  n/r       n/r  n/r        3.236      -        -       -
r80  r78, rounds on a 0.60 ns slew limit          final      n/r     n/r    n/r     n/r       n/r  n/r        n/r        -        -       -
r81  r78, drivers over 0.65 ns sized up first     final      +0.401  0.000  +0.133  54        0    539,492    3.235      139.724  50.568  s56p,s57
===  ===========================================  =========  ======  =====  ======  ========  ===  =========  =========  =======  ======  ========

TNS is 0.000 wherever setup was met. r61's insertion and the overflow of
r61 and r62 were read at global route. The plan's bar is no overflow before
detailed routing, and r61 (26 edges), r62 (24) and r81 (54) miss it. r81's
edges are over by one track each, all with free tracks, and the detailed
router closed it with no violation (record "rxdsp-compact
layout", section "Global route overflow").

n/r: r63 to r71 ran in the previous build folders and were judged by power
runs alone (s47 to s50p), and their figures that were not written down went
with those folders. The overflow of r63 to r80 and r72's TNS were not
written down. A DRC count stands only where a whole sign-off run judged the
layout (s46, s57), since the others ran some checks alone and s55 was
stopped in its DRC check. Cell area was written down from s57 alone.

r67 failed the spare check, r68 stopped in global routing (GRT-0232) and
r69's tree had 0.835 ns of skew. r72 to r81 are this release's second
round, on the same placement and tree from r73 on, except r77 to r81, whose
tree stage repairs only failing paths. r79's routed DEF is r78's byte for
byte. A run named with a "p" was a sign-off run of some checks alone
(``--only power,electrical`` and the like).

r82 to r86 are the build of release 1.4 from a clean checkout of commit
``8c09cdd`` with ``make signoff SIGNOFF_ARGS=--release``, one design after
the other at four threads (record "Release 1.4"). WNS, TNS and hold are
sign-off's, at ss in the main mode and the worst at ff, and so are the DRC
markers and the cell area. Each routed DEF equals the reference's byte for
byte.

===  =============  =============================  =========  ========  =====  ======  =====  ======  ========  ===  =========
Run  Design         Change                         Reference  Sign-off  Stage  WNS     TNS    Hold    Overflow  DRC  Cell area
===  =============  =============================  =========  ========  =====  ======  =====  ======  ========  ===  =========
r82  rxdsp          clean rebuild for release 1.4  r57        s58       final  +0.945  0.000  +0.130  n/r       0    564,499
r83  rxdsp-100      clean rebuild for release 1.4  r58        s59       final  +0.195  0.000  +0.129  n/r       0    562,935
r84  rxdsp-eco1     clean rebuild, on r82's base   r59        s60       final  +0.945  0.000  +0.130  n/r       0    564,499
r85  rxdsp-r2       clean rebuild for release 1.4  r60        s61       final  +0.347  0.000  +0.128  n/r       0    557,471
r86  rxdsp-compact  clean rebuild of r81's flow    r81        s62       final  +0.424  0.000  +0.121  n/r       0    539,492
===  =============  =============================  =========  ========  =====  ======  =====  ======  ========  ===  =========

rxdsp-100's WNS is func_a100's (10 ns). n/r: the release build was recorded
from its sign-off runs and the DEF comparison, and the flow's global route
figures were not written down. r86's routed DEF is r81's, whose global
route ended with 54 edges over.

Runs of release 1.5
-------------------

Release 1.5 adds ``rxdsp-grid64``, revision 3, on rxdsp's outline. Each
attempt ran the flow at four threads in ``build/flow-grid64``. WNS, TNS and
hold are at ss in func_a and the worst at ff, with ideal clocks for the
placed runs and from the last stage that ran for the others. Overflow is
the global router's count of gcell edges over the adjusted capacity at the
end of its stage, antenna repair included. Insertion is the flow's figure
from clk_sa at ss, and power and cell power come from the project's own
check (``make power-ir``), since sign-off's power check stops on this
derivative. r87 to r90 are the floorplan's (record "rxdsp-grid64
floorplan"), and the record "rxdsp-grid64 layout" gives the rest.

====  ===========================================  =========  =======  ========  ======  ========  ===  =========  =========  =======  ======  ========
Run   Change                                       Stage      WNS      TNS       Hold    Overflow  DRC  Cell area  Insertion  Power    Cells   Sign-off
====  ===========================================  =========  =======  ========  ======  ========  ===  =========  =========  =======  ======  ========
r87   first arrangement, error table 0 at pins     floorplan  -        -         -       -         -    -          -          -        -       -
r88   error table 0 under a1                       placed     n/r      n/r       n/r     -         -    n/r        -          -        -       -
r89   long register steps only after short ones    placed     n/r      n/r       n/r     -         -    n/r        -          -        -       -
r90   read buffers to the nearest band             placed     -9.801   -644.116  +0.196  -         -    n/r        -          -        -       -
r91   committed settings                           global rt  +0.866   0.000     +0.145  6         -    563,784    n/r        -        -       -
r92   failing paths' cells alone in both repairs   global rt  +0.275   0.000     +0.144  14        -    n/r        n/r        -        -       -
r93   r92, slew repair behind the tree, placement  global rt  +0.114   0.000     +0.144  2         -    531,251    3.388 c    -        -       -
r94   r93's repairs on r90's placement             global rt  +0.130   0.000     +0.146  12        -    528,184    n/r        -        -       -
r95   r94, no reserve on met3 and met4             global rt  +0.268   0.000     +0.143  2         -    547,972    n/r        -        -       -
r96   r95, met2 reserve halved                     global rt  +0.131   0.000     +0.146  3         -    528,298    n/r        -        -       -
r97   r95's reserve, the flow's repair on both     global rt  +0.316   0.000     +0.143  2         -    560,301    n/r        -        -       -
r98   r97, soft blockages round the mux corner     global rt  +0.792   0.000     +0.148  3         -    n/r        3.484 c    -        -       -
r99   r97, failing paths' cells on global routes   final      +0.529   0.000     +0.112  1         0    556,252    3.006      139.267  50.247  s63,s64
r106  r99, antenna repair in an incremental route  final      +0.529   0.000     +0.112  0         0    556,276    3.006      139.268  50.248  s65
====  ===========================================  =========  =======  ========  ======  ========  ===  =========  =========  =======  ======  ========

r90's WNS and TNS are the recovery paths of the spare flops' reset, which
the repair behind the tree buffers; its worst data path was -0.486 ns, and
r88's and r89's -0.477 and -0.389 ns (record "rxdsp-grid64 floorplan"). A
"c" marks an insertion corrected by the flow-to-script difference, read
after the tree. r99's WNS, TNS, hold, DRC and cell area are s64's and
r106's s65's; the flow read +0.444 and +0.452 ns. r99's one edge over came
from the antenna repair, after incremental routes that had cleared one edge
over at the end of its first global route, a miss of the plan's bar; r106
runs the antenna repair inside an incremental route and ends the stage with
none. r99's power is the own check's with the open simulator's activity,
r106's with the team simulator's. n/r: r88's and
r89's TNS and hold and the placed cell areas were not written down, the
insertion of the runs that were not stopped for it was not recorded, and
r92's and r98's databases were overwritten before their area was read.

r100 to r105 and r107 are clean rebuilds through GDS ahead of the release
build, whose routed DEFs equal their references' (record "Release 1.5").
r108 to r113 are the build of release 1.5 from a clean checkout of commit
``01e0fa2``, the layouts first, three at a time, then ``make signoff
SIGNOFF_ARGS=--release``, one design after the other at four threads.
WNS, TNS and hold are sign-off's, at ss in the main mode and the worst at
ff, and so are the DRC markers and the cell area. Each routed DEF equals
the reference's byte for byte.

====  =============  ===============================  =========  ========  =====  ======  =====  ======  ========  ===  =========
Run   Design         Change                           Reference  Sign-off  Stage  WNS     TNS    Hold    Overflow  DRC  Cell area
====  =============  ===============================  =========  ========  =====  ======  =====  ======  ========  ===  =========
r108  rxdsp          clean rebuild for release 1.5    r82        s66       final  +0.945  0.000  +0.130  n/r       0    564,499
r109  rxdsp-100      clean rebuild for release 1.5    r83        s67       final  +0.195  0.000  +0.129  n/r       0    562,935
r110  rxdsp-eco1     clean rebuild, on r108's base    r84        s68       final  +0.945  0.000  +0.130  n/r       0    564,499
r111  rxdsp-r2       clean rebuild for release 1.5    r85        s69       final  +0.347  0.000  +0.128  n/r       0    557,471
r112  rxdsp-compact  clean rebuild for release 1.5    r86        s70       final  +0.424  0.000  +0.121  n/r       0    539,492
r113  rxdsp-grid64   clean rebuild of r106's flow     r106       s71       final  +0.529  0.000  +0.112  0         0    556,276
====  =============  ===============================  =========  ========  =====  ======  =====  ======  ========  ===  =========

rxdsp-100's WNS is func_a100's (10 ns). n/r: the released designs' global
route figures were not read, since their DEFs equal release 1.4's. s71
ended SIGNOFF FAIL on rxdsp-grid64's power and IR drop items, which stand
in ``signoff/pending`` as 'tool:' rows; the others ended SIGNOFF PASS.

r114 to r125 are release 1.6's layouts of the mended RTL (record "Release
1.6"). A clean checkout of commit ``d0be509`` built them with ``make
SIGNOFF_NAME=NAME gds finish NUM_CORES=4``, and ``make
SIGNOFF_NAME=NAME signoff-design SIGNOFF_ARGS=--record`` judged each
release layout. r118 to r120 are rxdsp-compact's trials of the global
placement density, and r123 rxdsp-r2's trial of the confined repair
behind the tree, on clones. WNS, TNS and hold are sign-off's for the
judged layouts (ss in the main mode, worst at ff) and the flow's for the
trials, marked (flow). Overflow is the end of the first global route, in
gcell edges over the adjusted capacity, by the flow's log. DRC is
sign-off's marker count, or the detailed router's violations where no
sign-off ran, and the cell area is sign-off's.

====  =============  ===============================  ========  =====  =============  =====  =============  ========  =========  =========
Run   Design         Change                           Sign-off  Stage  WNS            TNS    Hold           Overflow  DRC        Cell area
====  =============  ===============================  ========  =====  =============  =====  =============  ========  =========  =========
r114  rxdsp          mended resets                    s72       final  +1.217         0.000  +0.120         4         0          573,274
r115  rxdsp-100      mended resets                    s73       final  +0.609         0.000  +0.117         1         0          566,696
r116  rxdsp-eco1     change list of r114, 26 nets     s78       final  n/r            n/r    n/r            -         n/r        n/r
r117  rxdsp-r2       mended resets                    s75       final  +0.382         0.000  +0.104         7         0          562,598
r118  rxdsp-compact  mended resets, density 0.65      -         route  -3.612 (flow)  n/r    n/r            254       6 (route)  -
r119  rxdsp-compact  density 0.60                     -         final  +0.268 (flow)  0.000  +0.125 (flow)  80        0 (route)  -
r120  rxdsp-compact  density 0.55                     -         final  +0.397 (flow)  0.000  +0.126 (flow)  32        0 (route)  -
r121  rxdsp-grid64   mended resets                    s76       final  +0.472         0.000  +0.118         1         0          554,412
r122  rxdsp-compact  r119 on the release checkout     s77       final  +0.183         0.000  +0.114         80        0          543,471
r123  rxdsp-r2       repair behind the tree confined  -         final  +0.115 (flow)  0.000  +0.108 (flow)  13        0 (route)  -
r124  rxdsp-r2       r123 on the release checkout     s79       final  +0.243         0.000  +0.100         13        0          534,961
r125  rxdsp-eco1     change list of r114, 27 nets     s80       final  +1.217         0.000  +0.120         -         0          573,274
====  =============  ===============================  ========  =====  =============  =====  =============  ========  =========  =========

r118 stopped in its report step, since the extraction found twelve faults
of the layout after the detailed router left six shorts. s74 was stopped
and s78 stopped after its electrical check failed (record "Release 1.6",
sections "rxdsp-eco1" and "Runs stopped or refused"), and r116 and r117 are
superseded by r125 and r124. rxdsp-100's WNS is func_a100's (10 ns).

r126 to r141 are release 1.7's layouts (record "Release 1.7"). r126 to
r136 are trials on clones, each with one change over the flow of its
design, and r137 to r141 the release layouts, built at the commits that
the record names with ``make SIGNOFF_NAME=NAME gds finish NUM_CORES=4``.
r131 to r133 tried rxdsp's switchover pulse and were not kept, so rxdsp's
release layout stays r114, whose routed DEF the release flow builds again.
r134 to r136 are rxdsp-grid64's, and r136's flow is the release's (r139
has its routed DEF). The columns are those of release 1.6's table, with
the flow's figures marked (flow). Each release layout had a recording run
and then a release run.

====  =============  ==================================  ==========  =====  =============  =====  =============  ========  =========  =========
Run   Design         Change                              Sign-off    Stage  WNS            TNS    Hold           Overflow  DRC        Cell area
====  =============  ==================================  ==========  =====  =============  =====  =============  ========  =========  =========
r126  rxdsp-compact  density 0.65, as release 1.5        -           grt    -3.61 (flow)   n/r    n/r            259       -          -
r127  rxdsp-compact  tree buffers at most 150 um apart   -           grt    -0.17 (flow)   n/r    n/r            63        -          -
r128  rxdsp-compact  tree estimates from the RC rules    -           grt    -0.09 (flow)   n/r    n/r            52        -          -
r129  rxdsp-compact  skew bound 0.45 ns                  -           tree   n/r            n/r    n/r            -         -          -
r130  rxdsp-compact  non-default rule on every level     -           final  +0.403 (flow)  0.000  +0.123 (flow)  37        n/r        -
r131  rxdsp          release 1.5's first stage           -           final  +0.795 (flow)  0.000  n/r            n/r       n/r        -
r132  rxdsp          and the mux's nets routed first     -           final  n/r            n/r    n/r            n/r       n/r        -
r133  rxdsp          and the mux's nets on met1-met2     -           final  +0.775 (flow)  0.000  +0.133 (flow)  2         n/r        -
r134  rxdsp-grid64   both arms on the buf_12             -           final  +0.446 (flow)  0.000  n/r            0         n/r        -
r135  rxdsp-grid64   the body arm alone                  -           final  +0.455 (flow)  0.000  n/r            1         n/r        -
r136  rxdsp-grid64   and the mux's nets on met1-met2     -           final  +0.445 (flow)  0.000  +0.128 (flow)  0         n/r        -
r137  rxdsp-100      every spare cell held               s84, s85    final  +1.047         0.000  +0.122         0         0          588,098
r138  rxdsp-r2       slew repaired on the routed layout  s86, s87    final  +0.452         0.000  +0.104         13        0          535,143
r139  rxdsp-grid64   r136 at commit 7e58f40              s88, s89    final  +0.543         0.000  +0.121         0         0          555,863
r140  rxdsp-compact  every spare cell held               s90, s91    final  +0.388         0.000  +0.113         73        0          545,272
r141  rxdsp-eco1     new change list on r114, 26 nets    s92, s93    final  +1.217         0.000  +0.120         -         0          573,274
r142  rxdsp-compact  soft blockage under a1, 0.65        -           grt    -8.845 (flow)  n/r    n/r            71        -          -
r143  rxdsp-compact  phase table 220.8 um west, 0.65     -           grt    +0.086 (flow)  0.000  n/r            4         -          -
r144  rxdsp-compact  r143, north arm's chain taken out   -           grt    +0.098 (flow)  0.000  n/r            2         -          -
r145  rxdsp-compact  r144, mux's nets on met1-met2       -           grt    +0.134 (flow)  0.000  n/r            2         -          -
r146  rxdsp-compact  r145 at 0.63                        -           grt    +0.131 (flow)  0.000  n/r            5         -          -
r147  rxdsp-compact  r145, clock cells of size 4 to 16   -           grt    +0.117 (flow)  0.000  n/r            2         -          -
r148  rxdsp-compact  r145 at 0.64                        -           final  +0.409 (flow)  0.000  n/r            1         n/r        -
r149  rxdsp-compact  r145 at 0.62                        -           final  +0.426 (flow)  0.000  n/r            5         n/r        -
r150  rxdsp-compact  r148, builder's chain kept          -           final  -1.840 (flow)  n/r    n/r            4         n/r        -
r151  rxdsp-compact  r150, tree buffers 350 um apart     -           final  n/r            n/r    n/r            4         n/r        -
r152  rxdsp-compact  r148, north arm balanced            -           final  +0.402 (flow)  0.000  n/r            1         n/r        -
r153  rxdsp-compact  r152, reserve 0.2 0.1 0 0           -           final  +0.418 (flow)  0.000  n/r            1         n/r        -
r154  rxdsp-compact  r153 at 0.635                       -           grt    n/r            n/r    n/r            0         -          -
r155  rxdsp-compact  r153 at 0.645                       -           final  +0.419 (flow)  0.000  n/r            0         n/r        -
r156  rxdsp-compact  r152, reserve 0.2 0.05 0 0          -           final  +0.408 (flow)  0.000  n/r            0         n/r        -
r157  rxdsp-compact  r156 at commit 80d45e4              s94 to s97  final  +0.488         0.000  +0.102         0         0 *        536,842
r158  rxdsp          mux's nets on met1-met2             -           final  n/r            n/r    n/r            n/r       n/r        -
r159  rxdsp-grid64   mux's nets on any layer             -           final  n/r            n/r    n/r            n/r       n/r        -
r160  rxdsp-compact  tie cells keep a free site          s98, s99    final  +0.490         0.000  +0.102         0         0          536,826
r161  rxdsp-grid64   side A buffer clkbuf_2              -           final  n/r            n/r    n/r            n/r       n/r        -
r162  rxdsp-grid64   side A buffer buf_4                 -           final  n/r            n/r    n/r            n/r       n/r        -
r163  rxdsp-grid64   side A buffer clkbuf_8              -           final  n/r            n/r    n/r            n/r       n/r        -
r164  rxdsp-grid64   side A buffer buf_6                 -           final  n/r            n/r    n/r            n/r       n/r        -
====  =============  ==================================  ==========  =====  =============  =====  =============  ========  =========  =========

r142 to r164 continue release 1.7 after its first layouts (record "Release
1.7", sections "rxdsp-compact's floorplan and north arm", "Switchover
pulse" and "Sign-off runs"). r142 to r156 are trials on clones at four
threads. r157 was built at ``80d45e4`` with ``make SIGNOFF_NAME=rxdsp-compact
gds finish NUM_CORES=4`` (its routed DEF equals r156's), and its release run
found one npc.2 marker (\* in the DRC column, which is the router's count).
r160, built the same way at ``160f705``, is rxdsp-compact's release layout.
r158, r159 and r161 to r164 are pulse trials that were not kept. Overflow
here is the end of the first global route, in gcell edges.

rxdsp-100's WNS is func_a100's (10 ns). r126 repeats r118's setting on
this release's flow, r129 was stopped after its tree stage and r126 to
r128 after the global route. r132's routes of the mux's nets equal r131's,
so only its pulse was read (record "Release 1.7", section "Switchover
pulse"). rxdsp-eco1's cell area is its base's, since it adds no cell.

Runs of rxdsp-100
-----------------

The same columns, with WNS and TNS in sign-off mode func_a100 (clk_sa at
10 ns) at the slow corner. r30 is release 1.0's layout timed with the
grade's constraints, for comparison.

===  ============================================  ===========  =========  =========  =========  ==========  ========  =====  ==============
Run  Change                                        Stage        WNS (ns)   TNS (ns)   Hold (ns)  func_b WNS  Overflow  DRC    Cell area
===  ============================================  ===========  =========  =========  =========  ==========  ========  =====  ==============
r30  release 1.0's layout, timed at 10 ns          final        -0.422     n/r        0.129      4.490       1         0      563,504 um2
r31  re-implementation at 10 ns, fixed outline     tree         0.410      0.000      0.150      4.442       -         -      -
r31  (the same run, on to the final layout)        final        0.215      0.000      0.125      4.442       5         0      557,351 um2
r32  ECO start: r30's tree repaired at 10 ns       tree         0.422      0.000      0.150      4.488       -         -      -
r34  r31's flow, clean rebuild for sign-off s10    final        0.215      0.000      0.125      4.442       5         0      557,351 um2
r36  r31's flow, clean rebuild for sign-off s15    final        0.215      0.000      0.125      4.442       5         0      557,351 um2
===  ============================================  ===========  =========  =========  =========  ==========  ========  =====  ==============

r33 and r34 are the first builds of release 1.1, from a clean checkout of
commit ``a00cce5``, and r35 and r36 the builds that release 1.1 now rests
on, from commit ``b0e386a`` after the testbench's reset race was mended
(record "Release 1.1"). The routed DEFs of r33 and r35 equal r30's, and
those of r34 and r36 equal r31's, byte for byte. Sign-off run s13 judged
r34's database again with the mended testbench (commit ``57efc4f``) and
gave rxdsp-100's first SIGNOFF PASS.

r31 is the 100 MHz grade rxdsp-100, synthesized and laid out with clk_sa at
10 ns on release 1.0's outline, and r32 the start of a timing ECO on r30,
which stopped at the tree. The record "Closure of rxdsp-100 at 10 ns"
compares the two at the tree stage and gives the classes of paths before
and after and the sign-off runs s7 and s8 of r31. r31's cell area is
sign-off's figure of s7.

p10 was the last placed run, and a second build of it from an empty build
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

From r3 on the layout starts from a new netlist, after a change to the RTL,
with 290 read registers fixed in front of their pins and 42 without room,
so the figures of r1 and r2 compare with those of the later runs only
roughly.

r11 is the current flow, from synthesis to GDS in about six minutes. At the
slow corner with extracted parasitics func_a meets setup by 0.592 ns, func_b
by 3.593 ns and scan_shift by 20.786 ns, hold is met by 0.125 ns at the fast
corner, and the global route ends without overflow at every step. clk_core's
skew is 0.460 ns, but its insertion delay is 3.691 ns from clk_sa and 3.665
ns from clk_sb at the slow corner, over the 3.5 ns that the specification
allows, and the clock tree record gives the figures and what was tried.
The sign-off checks slack, electrical, clocks, routing and antenna pass on
r11, with 0.687 ns of setup and 0.099 ns of hold slack by sign-off's own
extraction.

========================  ===============  ===============  ===============
clk_core from the source  ss (ns)          tt (ns)          ff (ns)
========================  ===============  ===============  ===============
insertion, func_a         3.692            2.032            1.377
insertion, func_b         3.665            2.016            1.366
skew                      0.460            0.234            0.158
========================  ===============  ===============  ===============

Records of the runs that decided something stand beside this table: "Room
at the elbow" (p1, p2), "Keeping clk_core within reach of the mux" (p1 to
p9), "The clk_core tree" (r1, r2, r10), "Global route overflow" (r2 to r4,
r7 to r11), "Faults of the first routed layouts" (r4 to r6), "clk_core
insertion delay" (r13 to r18), "Hold repair and func_a setup" (r19), "Sign-off runs s1 to s5",
"Hand-off views" (r19, r30), "Release 1.0" (s5, s6), "clk_core's duty cycle and the chain
ahead of the tree" (r20 to r28), "Closure of rxdsp-100 at 10 ns" (r31, r32,
s7, s8), "The testbench's reset race at 10 ns" (s13) and "Release 1.1"
(r33 to r36, s9 to s17), "Spare cells in both bases" (r37 to r40, s18 to
s20), "rxdsp-eco1" (r41 to r43), "Release 1.2" (r44 to r46, s22 to
s27), "Power of rxdsp at release 1.2" (s28), "rxdsp-r2 layout for power"
(r47 to r56, s29 to s37), "Release 1.3" (r57 to r60, s38 to s45),
"rxdsp-compact floorplan" (r61, r62), "rxdsp-compact layout" (r62 to r81,
s46 to s57), "Release 1.4" (r82 to r86, s58 to s62), "rxdsp-grid64
floorplan", "rxdsp-grid64 layout" (to r106, s63 to s65), "Release 1.5"
(r100 to r113, s66 to s71), "Reset race on the routed netlist" and
"Release 1.6" (r114 to r125, s72 to s80) and "Release 1.7" (r126 to r164,
s81 to s99).

The sign-off's mutant check of the bench ran as m1 to m5, and the record
"Mutant check of the bench" gives each survivor and the test that covers it.

r12 is the build that sign-off run s2 judged (record "Sign-off runs s1 to
s5"): a clean rebuild with ``make signoff`` from commit ``0c4b9f1``, after
the fix of the one DRC marker that s1 found. The flow's own report gives 3.477 ns of
clk_core insertion from clk_sa at ss, and the project's clock check, with
sign-off's parasitics, 3.602 ns.

r13 to r18 went after clk_core's insertion delay. Regions for the gated
units and a denser placement made the tree later, while a clock buffer
beside the mux for each arm of the L took 0.30 ns off on r12's placement.
r18 takes it through the whole flow: 3.187 ns of insertion from clk_sa at
ss by the flow's report, 3.298 ns by ``scripts/clock_skew.sh`` with its own
extraction, and 0.305 ns of skew. The record "clk_core insertion delay"
gives the causes and the figures. r18's flow is the current one.

r19 is the build that sign-off run s3 judged: a clean rebuild with ``make
signoff`` from commit ``07d8589``, with one clock buffer for each part of
the L ahead of the tree builder (record "clk_core insertion delay"). The
project's clock check, with sign-off's parasitics, gives 3.301 ns of
clk_core insertion from clk_sa and 3.265 ns from clk_sb at ss, with
0.297 ns of skew. Its routed netlist was later proved register by register
against the RTL, which settles the 1,232 registers that s3's rtl check left
to random cycles (record "Register-by-register equivalence of the routed
netlist").

r20 to r24 rebuilt the clock mux out of NAND stages and inverters, so that
clk_core keeps the sources' duty cycle, and held its cells from the first
repair on. r22 became the flow, and r23 and r24 tried two other sizes. r25
puts the notch-edge pins on the notch's edge, so that the hand-off LEF and
GDS state the L, and keeps a synchronizer's first stage away from the scan
lockup latches, which the crossings check had failed on r22. Its placement
moved the tree 0.17 ns later. r26 and r27 tried to take back the inverters
that the tree builder puts ahead of the arm buffers and were dropped, and
r28 is r25 built again, with the same netlist and timing.

r29 and r30 are r25's flow rebuilt from clean checkouts for the whole
sign-off runs s4 (commit ``17a797c``, which recorded ``runs/signoff.csv``)
and s5 (commit ``6fed9d4``, release 1.0). Both gave the same netlist and
layout as r25 and r28.
