Release 1.2 (sign-off runs s22 to s27)
======================================

Release 1.2 puts 50 clusters of spare cells into the base layers of rxdsp
and rxdsp-100 and adds rxdsp-eco1, revision 1, made from rxdsp's routed
base in metal only (records "Spare cells in both bases" and "rxdsp-eco1").
It rests on a clean checkout of commit ``00882d8``. ``make signoff
SIGNOFF_ARGS=--record`` laid out and judged rxdsp (layout run r44, whole
sign-off run s22, then the own checks), rxdsp-100 (r45, s23) and rxdsp-eco1
(r46, s24, on r44's routed base) in 92 minutes, and recorded their
figures in ``runs/signoff.csv``, committed as ``daa6157`` with the
release's pulse widths in ``signoff/pending``. ``make views`` then built each design's hand-off with its manifest, and ``signoff run
--release`` judged each once more with the release bars, as s25, s26 and
s27, each into a folder of its own (``build/release/NAME``), from commit
``daa6157`` on the same build. ``daa6157`` changes nothing but those two
files.

A first start of this build, from commit ``17d7a83``, was stopped during
rxdsp's sign-off run to take in the two own checks of ``00882d8``; nothing
of it is used.

The layouts are those of the trial runs. r44's routed DEF is r39's byte for
byte (the spare map's checksum, ``86851fc139f5fbcb``). r45 gives the
figures of r40 (the same cell area, wire length, slack and power), and r46
the frozen figures of the trial ECO r43 (21 nets routed again, no change on
a held layer). Their DEFs were not compared byte for byte with the trial
runs', whose build folders were lost with the machine.

Sign-off runs
-------------

s22, s23 and s24 each gave SIGNOFF PASS. With ``--record`` the record
check only wrote the figures, so it stands as not applicable::

  rxdsp       SIGNOFF PASS rxdsp: 30 passed; not applicable: frozen, rebuilt, levels, record
  rxdsp-100   SIGNOFF PASS rxdsp-100: 30 passed; not applicable: frozen, rebuilt, levels, record
  rxdsp-eco1  SIGNOFF PASS rxdsp-eco1: 31 passed; not applicable: rebuilt, levels, record

  rxdsp-eco1  pass frozen: ports, pins, pin_order, outline, base_layers, clock_tree,
              layer/met4, layer/via3, layer/met5, layer/via4: 0 changes each
  rxdsp-eco1  pass goals: cells_added 0 (at most 0), cells_removed 0 (at most 0),
              nets_rerouted 21 (at most 21)

The longest checks were drc (1,143 s, 1,061 s and 1,233 s) and mutants
(475 s, 449 s and 504 s).

==================================  ======================  ======================  ======================
Figure                              rxdsp (s22)             rxdsp-100 (s23)         rxdsp-eco1 (s24)
==================================  ======================  ======================  ======================
setup slack at ss, main mode        +0.945 ns (func_a)      +0.195 ns (func_a100)   +0.945 ns (func_a)
setup func_b, scan_shift at ss      +4.387, +21.412 ns      +4.416, +20.938 ns      +4.387, +21.412 ns
hold slack, worst (ff)              +0.130 ns               +0.129 ns               +0.130 ns
synthesized cells                   45,543                  47,210                  45,729 (patched RTL)
placed cells, cell area             55,178, 564,499 um2     57,433, 562,935 um2     55,178, 564,499 um2
wire length                         2.664 m                 2.633 m                 2.665 m (li1 0.85 um)
power, IR drop (estimates)          156.2 mW, 0.41%         165.3 mW, 0.44%         156.2 mW, 0.41%
coverage, lines and branches        97.07%, 97.22%          97.07%, 97.22%          97.10%, 97.24%
mutants caught                      28 of 30, 14 of 20      28 of 30, 14 of 20      27 of 30, 14 of 20
clk_core insertion, skew (ss)       3.156 ns, 0.341 ns      3.162 ns, 0.295 ns      3.156 ns, 0.342 ns
switchover narrowest pulse          5.5525 / 5.5531 ns      4.9935 / 4.9963 ns      5.5525 / 5.5531 ns
(ss / ff, own check)                against 5.5555 (open)   against 5.000 (open)    against 5.5555 (open)
==================================  ======================  ======================  ======================

Own checks
----------

Every other own check passed on all three. The floorplan check gives
46.8% utilization over the L and sets aside 48 spare flops; the spare check
passes on each base placed and routed (worst reach 222.8 um in rxdsp,
224.7 um in rxdsp-100) and on rxdsp-eco1 with its change list; scan shift
passes through six chains of 1,289 and 1,288 flops in each; the four-state
reset check passes; clk_core's skew and insertion stay within 0.6 ns and
3.5 ns at every corner; the clock gates pass; 7,741 registers of each base
and 7,742 of rxdsp-eco1 are proved against their RTL registers; no GDS has
a shape in the notch. The planted faults of rxdsp-eco1::

  patched                  PASS   failing runs: none
  revision_wrong           PASS   failing runs: regs (1) backpressure (1) scan (2)
  stalled_clear_missing    PASS   failing runs: backpressure (5) scan (4)
  stalled_set_stuck_low    PASS   failing runs: backpressure (10) reset_host (1) scan (9)
  stalled_wrong_bit        PASS   failing runs: backpressure (10) reset_host (1) scan (9)
  released                 PASS   failing runs: regs (1) backpressure (11) reset_host (1) scan (11)

``make signoff`` ended with exit 2, on the switchover pulse width of each
design, which stays in ``signoff/pending``. rxdsp's and rxdsp-eco1's widths
are no worse than release 1.1's (5.5525 and 5.5512 ns); rxdsp-100's are
1.0 ps and 0.6 ps worse (release 1.1: 4.9945 and 4.9969 ns), a listed miss
of this release (record "Spare cells in both bases").

rxdsp-eco1's mutant check caught one fewer than the bases' (27 of 30): its
draw holds a decode mutant of the host port that shows only once 4,096
points have completed (record "Mutant check of the bench").

Release runs
------------

s25, ``signoff run signoff/rxdsp.toml --release --out
build/release/rxdsp``, and s26 and s27, the same for rxdsp-100 and
rxdsp-eco1, judged the same build from commit ``daa6157`` one after the
other and found nothing open under the release bars. Their record check
compared each figure with ``runs/signoff.csv`` and passed::

  s25  SIGNOFF PASS rxdsp: 31 passed; not applicable: frozen, rebuilt, levels
  s26  SIGNOFF PASS rxdsp-100: 31 passed; not applicable: frozen, rebuilt, levels
  s27  SIGNOFF PASS rxdsp-eco1: 32 passed; not applicable: rebuilt, levels

Their figures equal those of s22 to s24. The switchover pulse width is a
target of the project's own check, which the sign-off command does not
judge, so it stays open beside these verdicts, in ``signoff/pending``.

The pictures in ``doc/figures`` (placed and routed rxdsp and rxdsp-100,
routed rxdsp-eco1, and the spare clusters) were drawn from this build with
``make readme-picture``'s rules and ``make spare-picture``.

Hand-off
--------

``make views`` built rxdsp's hand-off into ``build/flow/views_out``
(manifest "rxdsp hand-off views, layout run r44, sign-off run s22") and
``make SIGNOFF_NAME=rxdsp-100 views`` rxdsp-100's into
``build/flow-100/views_out`` (layout run r45, sign-off run s23), both while
rxdsp-eco1 was being built, so their manifests name commit
``00882d8-dirty``: the checkout then held the recorded ``runs/signoff.csv``
that ``daa6157`` commits. ``make SIGNOFF_NAME=rxdsp-eco1 views`` built rxdsp-eco1's into
``build/flow-eco1/views_out`` (commit ``daa6157``, layout run r46,
sign-off run s24). Its first try stopped in the LEF comparison, which could
not read a pin's ``ANTENNAMAXAREACAR`` line and failed, as a check that
cannot read its input must; ``8acb782`` taught it the pins' antenna
statements, and the comparison then passed after the release runs::

  compare_lef macro: class BLOCK, size 2815.2 BY 2815.2, same
  compare_lef pins: 214 in the base, 214 in the new abstract, 551 shapes; 0 added, 0 removed, 0 changed; antenna figures differ on 0
  NOTE  the pins stand in another order in the file, which LEF leaves free
  compare_lef: PASS, outline and pins the same; 0 pins with other antenna figures; 0 layers of obstructions differ

The obstructions of all nine layers are the same. Run on rxdsp-100's
abstract against rxdsp's, the same script finds other antenna figures on
210 pins, which shows that it reads them. ``make SIGNOFF_NAME=rxdsp-eco1
compare-lef-bad`` moves one pin's shape in a copy and sees it fail.

Every read-back check passed in all three folders, and ``make views-bad``,
``make check-lef-notch-bad`` and ``make check-gds-notch-bad`` saw each
check refuse its broken copy in each of the three designs, and
``compare-lef-bad`` in rxdsp-eco1. The fast models lie
above the block's own early arrival by at most 0.075 ns (rxdsp and
rxdsp-eco1) and 0.068 ns (rxdsp-100) at the functional outputs, and 0.128
and 0.121 ns in scan_shift, within the hold margin that the integration
notes ask of the top.

CI
--

CI ran on commit ``00882d8`` in a clone of its own with an empty HOME,
beside the build, and passed 17 of 17 in 22 minutes: the lock with 47
files, rxdsp's and rxdsp-100's bench, coverage and mutants, placement with
the floorplan and spare checks, the placed equivalence, the early checks,
rxdsp-eco1's patched bench on the patched RTL and its planted faults. It
ran again on commit ``87283ac``, which lands these records, alone on the
machine, and passed 17 of 17 in 18 minutes.

Not run on this build: ``make hold-cost`` and ``make eco-start``, which
belong to earlier records, and ``make equivalence`` on the placed netlists,
which CI runs.
