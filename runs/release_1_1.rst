Release 1.1 (sign-off runs s9 to s17)
=====================================

Release 1.1 adds rxdsp-100, the 100 MHz grade, beside rxdsp, which stays
as release 1.0 built it. The release now rests on a clean checkout of
commit ``b0e386a``. ``make signoff`` laid out and judged rxdsp (layout run
r35, whole sign-off run s14, then the own checks) and then rxdsp-100 (layout
run r36, whole sign-off run s15, then the own checks), in 42 minutes.
``make views`` then built each design's hand-off with its manifest, and
``signoff run --release`` judged each once more with the release bars,
rxdsp as s16 and rxdsp-100 as s17, each into a folder of its own.

The layouts are those of the first build. r35's routed DEF is r33's and
r30's byte for byte, and r36's is r34's and r31's. What changed since the
first build is the testbench: its reset race at 10 ns was mended, and its
scan run goes on with the functional clocks running (record "The
testbench's reset race at 10 ns"). The pending list lost rxdsp-100's
bench, gate simulation, coverage and mutant rows, and CI's lock step
counts 46 locked files while the testbench is out of the lock.

Both designs
------------

s14 and s15 gave SIGNOFF PASS, and the record check of each passed against
``runs/signoff.csv``, so no figure moved::

  rxdsp      PASS  bench        18 of 18 items passed, 51 s
  rxdsp      PASS  gatesim      24 of 24 items passed, 274 s
  rxdsp      PASS  mutants      2 of 2 items passed, 364 s
  rxdsp      PASS  drc          3 of 3 items passed, 853 s
  rxdsp      SIGNOFF PASS rxdsp: 31 passed; not applicable: frozen, rebuilt, levels
  rxdsp-100  PASS  bench        18 of 18 items passed, 37 s
  rxdsp-100  PASS  coverage     3 of 3 items passed, 104 s
  rxdsp-100  PASS  gatesim      24 of 24 items passed, 269 s
  rxdsp-100  PASS  mutants      2 of 2 items passed, 338 s
  rxdsp-100  PASS  drc          3 of 3 items passed, 788 s
  rxdsp-100  SIGNOFF PASS rxdsp-100: 31 passed; not applicable: frozen, rebuilt, levels

==============================  =====================  =====================
Figure                          rxdsp (s14)            rxdsp-100 (s15)
==============================  =====================  =====================
setup slack at ss, main mode    +0.730 ns (func_a)     +0.358 ns (func_a100)
hold slack, worst               +0.136 ns              +0.125 ns
synthesized cells               45,543                 47,210
power, IR drop (estimates)      155.4 mW, 0.41%        164.7 mW, 0.44%
coverage, lines and branches    97.07%, 97.22%         97.07%, 97.22%
mutants caught                  28 of 30, 14 of 20     28 of 30, 14 of 20
clk_core insertion, skew (ss)   3.287 ns, 0.286 ns     3.233 ns, 0.270 ns
switchover narrowest pulse      5.5525 / 5.5512 ns     4.9945 / 4.9969 ns
(ss / ff, own check)            against 5.5555 (open)  against 5.000 (open)
==============================  =====================  =====================

Every other own check passed on both: floorplan and utilization over the
L, scan shift through six chains, the four-state reset check, clk_core skew
and insertion at three corners, the clock gates, all 7,741 registers of each
routed netlist proved against the RTL, and the GDS's notch. ``make
signoff`` ended with exit 2, on the switchover pulse width of both designs,
which stays in ``signoff/pending``.

Release runs
------------

s16, ``signoff run signoff/rxdsp.toml --release``, and s17, the same for
rxdsp-100, each on the same build and into a folder of its own, found
nothing open under the release bars::

  s16  SIGNOFF PASS rxdsp: 31 passed; not applicable: frozen, rebuilt, levels
  s17  SIGNOFF PASS rxdsp-100: 31 passed; not applicable: frozen, rebuilt, levels

Their figures equal those of s14 and s15. The switchover pulse width is a
target of the project's own check, which the sign-off command does not
judge, so it stays open beside these verdicts, in ``signoff/pending``.

Hand-off
--------

``make views`` built rxdsp's hand-off into ``build/flow/views_out``
(manifest "rxdsp hand-off views, commit b0e386a, layout run r35, sign-off
run s14") and ``make SIGNOFF_NAME=rxdsp-100 views`` built rxdsp-100's into
``build/flow-100/views_out`` (manifest "rxdsp-100 hand-off views, commit
b0e386a, layout run r36, sign-off run s15"). Every read-back check passed in
both. ``make views-bad``, ``make check-lef-notch-bad`` and ``make
check-gds-notch-bad`` saw each check refuse its broken copy in both designs.
The fast models lie above the block's own early arrival by at most 0.075 ns
(rxdsp) and 0.071 ns (rxdsp-100) at the functional outputs, and 0.136 and
0.119 ns in scan_shift, within the hold margin that the integration notes
ask of the top, as in the first build. Each timing model was written in a
session with one corner loaded.

CI ran on commit ``b0e386a`` in a clone of its own with an empty HOME and
passed 14 of 14 in 11 minutes, rxdsp-100's coverage and mutant checks at
10 ns included. Not run on this build: ``make hold-cost`` (run on r31,
record "Closure of rxdsp-100 at 10 ns") and ``make equivalence`` on the
placed netlists, which CI runs.

The first build (s9 to s12, superseded)
---------------------------------------

The first build of release 1.1 came from a clean checkout of commit
``a00cce5``, with the testbench as it was then. It is superseded because
that testbench failed rxdsp-100's run test=reset_core at 10 ns through a race
of its own processes, so s10 ended SIGNOFF OPEN and s12 FAIL. Its runs stay
listed here as they were recorded.

``make signoff`` laid out and judged rxdsp (layout run r33,
whole sign-off run s9, then the own checks) and then rxdsp-100 (layout run
r34, whole sign-off run s10, then the own checks), in 41 minutes. ``make
views`` then built each design's hand-off with its manifest, and
``signoff run --release`` judged each once more with the release bars,
rxdsp as s11 and rxdsp-100 as s12, each into a folder of its own.

The layouts are those of the runs that decided them. r33's routed DEF is
r30's byte for byte (release 1.0), and r34's is r31's (record "Closure of
rxdsp-100 at 10 ns"). The record check of s9 and of s10 passed against
``runs/signoff.csv``.

rxdsp, first build
~~~~~~~~~~~~~~~~~~

s9 gave SIGNOFF PASS, as s5 did for release 1.0::

  PASS  bench        18 of 18 items passed, 46 s
  PASS  gatesim      24 of 24 items passed, 260 s
  PASS  mutants      2 of 2 items passed, 350 s
  PASS  drc          3 of 3 items passed, 808 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS rxdsp: 31 passed; not applicable: frozen, rebuilt, levels

Its figures equal release 1.0's: setup slack 0.730 ns in func_a at ss, hold
slack 0.136 ns, 45,543 synthesized cells, 155.4 mW and 0.41% of IR drop.
Every own check passed except the switchover pulse width, which is 5.5525 ns
at ss and 5.5512 ns at ff against 5.5555 ns, as in release 1.0.

s11, ``signoff run signoff/rxdsp.toml --release`` on the same build, ended
as s9 did, with the release bars finding nothing open::

  SIGNOFF PASS rxdsp: 31 passed; not applicable: frozen, rebuilt, levels

rxdsp-100, first build
~~~~~~~~~~~~~~~~~~~~~~

s10 ended SIGNOFF OPEN::

  OPEN  bench        17 of 18 items passed, 35 s
  OPEN  coverage     1 of 2 items passed, 44 s
  OPEN  mutants      0 of 1 items passed, 46 s
  OPEN  gatesim      22 of 24 items passed, 217 s
  PASS  drc          3 of 3 items passed, 776 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF OPEN rxdsp-100 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim;
  not applicable: frozen, rebuilt, levels

Every check of the layout, timing, power and the decks passed in all four
modes: setup slack 0.358 ns in func_a100 at ss, 1.436 ns in func_a, 4.437 ns
in func_b and 20.749 ns in scan_shift, hold slack 0.125 ns at ff, 47,210
synthesized cells, 164.7 mW and 0.44% of IR drop (estimates, through the
SRAMs' typical view). What is open is the locked testbench's run
test=reset_core, which fails at 10 ns and so leaves coverage and mutants
unjudged (``signoff/pending``, and the record "Closure of rxdsp-100 at
10 ns" for the cause). Every own check passed except the switchover pulse
width, 4.9945 ns at ss and 4.9969 ns at ff against 5.000 ns: floorplan and
utilization over the L, scan shift through six chains, the four-state reset
check, clk_core skew and insertion in func_a100 and func_b at three corners
(3.218 ns and 0.270 ns at ss), the clock gates, all 7,741 registers of the
routed netlist proved against the RTL, and the GDS's notch.

s12, ``signoff run signoff/rxdsp-100.toml --release``, failed, since the
release bars admit no open row. Its 27 other checks passed as in s10::

  FAIL  bench        17 of 18 items passed, 53 s
  ERROR coverage     1 of 2 items passed, 55 s
  ERROR mutants      0 of 1 items passed, 64 s
  FAIL  gatesim      22 of 24 items passed, 245 s
  SIGNOFF FAIL rxdsp-100 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim;
  not applicable: frozen, rebuilt, levels

rxdsp-100 is therefore released with its open rows listed and its whole run
s10 recorded here, as the design review's row G4 asks.

Hand-off, first build
~~~~~~~~~~~~~~~~~~~~~

``make views`` built rxdsp's hand-off into ``build/flow/views_out``
(manifest "rxdsp hand-off views, commit a00cce5, layout run r33, sign-off
run s9") and ``make SIGNOFF_NAME=rxdsp-100 views`` built rxdsp-100's into
``build/flow-100/views_out`` (manifest "rxdsp-100 hand-off views, commit
a00cce5, layout run r34, sign-off run s10"), with twelve timing models and
four constraints files for rxdsp-100. Every read-back check passed in both,
and the notch checks of each LEF and GDS passed. ``make views-bad``, ``make
check-lef-notch-bad`` and ``make check-gds-notch-bad`` saw each check
refuse its broken copy in both designs. rxdsp-100's fast models lie above
the block's own early arrival by at most 0.071 ns at the functional outputs
and 0.119 ns in scan_shift, within the 0.08 and 0.14 ns of hold margin that
the integration notes ask of the top.

In that build rxdsp gave SIGNOFF PASS (s9, s11) and rxdsp-100 did not.
``make signoff`` ended with exit 2, because the switchover check fails the
pulse width of both designs. The sign-off
command itself exits with 0 on an OPEN verdict, so rxdsp-100's open rows
show in s10's verdict line and not in make's status.

Not run on this build: CI's own steps, which ran on the same commit in a
clone of their own with an empty HOME and passed 14 of 14 in 9 minutes,
``make hold-cost`` (run on r31, record "Closure of rxdsp-100 at 10 ns") and
``make equivalence`` on the placed netlists, which CI runs.
