Release 1.0 (sign-off runs s5 and s6)
=====================================

Release 1.0 is the build of commit ``6fed9d4`` from a clean checkout. ``make
signoff`` rebuilt it from the RTL to GDS (layout run r30) and ran the whole
sign-off run s5 and the project's own checks. ``make views`` then built the
hand-off from the same build, and ``signoff run signoff/rxdsp.toml
--release`` judged it once more with the release bars as run s6, into a
folder of its own. By then the checkout stood at commit ``f225c7a``, whose
changes since ``6fed9d4`` are documents, the views' make rules and the
clock gate check's models, none of them an input of the layout or of the
sign-off's checks.

s6 ended as s5 did::

  PASS  drc          3 of 3 items passed, 1118 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  faults       2 of 2 items passed, 98 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS rxdsp: 31 passed; not applicable: frozen, rebuilt, levels

Its figures equal those of s5 and of ``runs/signoff.csv`` (setup slack
0.730 ns, hold slack 0.136 ns, 563,504 um2 of cells, 155.4 mW). The release
bars found nothing open among the sign-off command's own checks.

The block is nevertheless not signed off. ``make signoff`` ended with exit 2
because the project's own switchover check fails the specification's pulse
target on the routed netlist, by 3.0 ps at ss and 4.3 ps at ff, and that
check stands in ``signoff/pending`` under its own key, which the sign-off
command does not judge. Every other own check passed on the same build:
floorplan and utilization over the L, scan shift through all six chains,
the four-state reset check, clk_core skew and insertion delay, the clock
gates, register-by-register equivalence of the routed netlist and the
notch of the GDS. The hand-off views passed their checks, and each check
refused its broken copy (record "Hand-off views").

Not run on this build: CI's own steps (CI runs on every landing and stops
after placement), ``make hold-cost`` and ``make equivalence`` on the placed
netlist, which CI runs.
