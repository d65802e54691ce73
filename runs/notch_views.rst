L outline of the hand-off views
===============================

The top places the ADC interface in the notch and wires it to the sample and
clock pins on the notch's west and south edges. The abstract that ``make
views`` wrote blocked every layer over the whole square, notch included, so
the top could route nothing there. We now write the abstract with the layout tool
from its own database, cut its obstructions back to the L, give the L as an OVERLAP polygon, and
check the LEF and the GDS for anything in the notch. Every check ran on a
copy of the signed-off build (run r19), then on a trial layout of r19's
netlist with the flow changes below, which is not a numbered run.

The notch is 1,407.6 um wide and 1,406.24 um high, from (1,407.6, 1,408.96)
um to the die's northeast corner, since its south edge lies on a row
boundary.

The copy of r19
---------------

``make views-lef`` wrote the L into the layout tool's abstract, and ``make
check-lef-notch`` passed it on outline, obstructions and cover but failed it
on the notch pins::

    check_lef_notch outline: pass, OVERLAP 5945927.6 um2 against the L's 5945927.6 um2, 0.0 um2 differ
    check_lef_notch obstructions: pass, 8 layers, outside the L: none
    check_lef_notch notch pins on the boundary: FAIL, 73 pins within 5 um of a notch edge, 73 apart from it ...
    check_lef_notch notch pins reached: FAIL, 0 with no obstruction within the layer's wide spacing of their end, 0 closed

r19's notch pins stop short of the notch: the met3 pins on the west edge end
at x = 1,407.2 um and the met2 pins on the south edge at y = 1,408.68 um.
They kept the wide-metal spacing from the notch's routing block, which run
r4 had found necessary. The top's wire would have to cross 0.4 um of the
block's obstruction to reach them.

``make check-gds-notch`` found two layers with a shape in the notch::

    check_gds_notch layer 235/4: FAIL, 1 shapes (0 labels), 1979423.4 um2 in the notch, such as rxdsp (0,0;2815200,2815200)
    check_gds_notch layer 14/0: FAIL, 1 shapes (0 labels), 1979423.4 um2 in the notch, such as rxdsp (1407600,1408960;2815200,2815200)

Both come from the flow's merge, not from fill, the grid or the router. The
merge draws the DEF's die, the square, as the outline on prBoundary, and it
draws the placement blockages (the notch and the ten soft ones) on a layer
of its own that the kit does not have (14/0). The DEF that the merge reads
carries no routing blockages, but a floorplan DEF does, and the merge then
draws those on the met1 to met5 blockage layers too.

Changes to the flow
-------------------

* ``flow/pins.tcl``: the pins on the notch edges end on the edge.
* ``flow/floorplan.tcl``: the notch's routing block on met2 and met3, the
  layers of those pins, starts the wide-metal spacing (0.28 and 0.4 um)
  inside the notch, so the pins keep the spacing that r4 asked for. Any
  shape that crossed the edge would break that spacing, so the router keeps
  out. met1, met4 and met5 stay blocked from the edge.
* ``flow/finish.mk`` and the Makefile's GDS rule: the merge reads a
  run-time copy of the platform's KLayout technology that draws no
  placement or routing blockages, and ``flow/gds_outline.py`` then redraws
  the outline as the L.
* ``scripts/check_floorplan.tcl`` accepts a notch block that starts up to
  the layer's wide-metal spacing inside the notch.

The trial layout
----------------

The flow is deterministic: a rebuild of r19's netlist with the flow of r19
gave a final DEF identical to r19's, byte for byte. The trial took r19's
netlist through ``make gds finish`` with the changes above, in 3.5 minutes
on four threads. The detailed router ended with no violation, as in r19.

=========================================  ============  ============
Check                                      r19           trial
=========================================  ============  ============
check-lef-notch                            2 failures    pass
check-gds-notch                            2 layers      pass
check-floorplan                            pass          pass
views LEF check (pins, size, supplies)     pass          pass
router violations                          0             0
sign-off drc, lvs, routing                 pass (s3)     pass
setup, func_a, slow corner (flow)          +0.869 ns     +0.356 ns
setup, func_b, slow corner (flow)          +3.679 ns     +3.470 ns
setup, scan_shift, slow corner (flow)      +20.618 ns    +16.712 ns
hold, worst, fast corner (flow)            +0.130 ns     +0.126 ns
=========================================  ============  ============

The timing figures are the flow's own at the final stage, not sign-off's.
The pins moved by 0.4 um at most, yet placement and the tree came out
differently, and func_a lost half a nanosecond. Its worst path now lies in
lane 1's multiplier (``cos_b[8]`` to ``i_hi_c[20]``), far from the notch, so
the loss is the layout's answer to any change rather than the pins' own.
It is still below the final runs r6 to r18 (+0.592 to +0.893 ns), and the
next layout run must be signed off afresh.

``signoff run --only drc,lvs,routing`` passed the trial in 15 minutes, so
the kit's rules hold at the pins' ends and the GDS with the L as its outline
is still the database's::

    PASS  routing      6 of 6 items passed, 268 s
    PASS  lvs          11 of 11 items passed, 569 s
    PASS  drc          3 of 3 items passed, 894 s

Bad inputs
----------

``make check-lef-notch-bad`` gives the check the layout tool's square
abstract, the kind that ``make views`` wrote before. It failed on the outline and the
obstructions, as it must::

    check_lef_notch outline: FAIL, OVERLAP 0.0 um2 against the L's 5945927.6 um2, 5945927.6 um2 differ
    check_lef_notch obstructions: FAIL, 8 layers, outside the L: nwell 1979423.4 um2, pwell 1979423.4 um2, li1 1979423.4 um2, ...
    check_lef_notch: 4 failures

On the trial it also closed every notch pin (73 closed). ``make
check-gds-notch-bad`` adds a met1 square of 10 um in the middle of the notch
to a copy of the GDS, and the check found it on both builds::

    check_gds_notch layer 68/20: FAIL, 1 shapes (0 labels), 100.0 um2 in the notch, such as rxdsp (2106400,2107080;2116400,2117080)

An L as the DEF's die area
--------------------------

A floorplan-only run took r19's netlist with ``initialize_floorplan`` given
the L as a polygon die and core at the start of ``flow/floorplan.tcl``.
The layout tool kept the polygon through macro placement, taps and the
grid, and wrote it as a DIEAREA of six points. The floorplan DEF was otherwise the same
as that of the square, line for line. OpenROAD and the layout tool read it back,
KLayout's merge drew the L as the outline, and ``signoff run --early`` on it
passed as on the square (lock, placement, constrained, exceptions, sdc).

The layout tool's design rule check, though, treats all that lies outside
the polygon as an obstruction. With the notch pins on the edge, it marked a
short between each of them and the notch, 73 markers on the polygon die and
none on the square over the same floorplan (the tools' notes give the
report). Those are the pins that the top must reach. Placement and routing on the polygon die were not tried. The DEF
keeps the square with the notch blocked, and the LEF and the GDS state the
L.

Not checked
-----------

The timing models, ``make views`` as a whole and a whole sign-off run were
not run on the trial. A top was not routed to the notch pins. The LEF was
read back with OpenROAD, with KLayout's geometry and with our own reader,
but with no other tool. sky130's technology LEF has no OVERLAP layer, so
OpenROAD warns and drops the polygon unless the top's technology defines
one (``LAYER OVERLAP TYPE OVERLAP``).
