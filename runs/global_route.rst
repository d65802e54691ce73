Global route overflow (runs r2 to r4 and r7 to r11)
===================================================

The global router works on met1 to met4 for signals and met3 to met4 for
the clock trunks, with the layer adjustments of ``flow/global_route.tcl``.
Over the whole block it uses 12 to 16% of the tracks, so each overflow was
a track or two in a few gcells, and every report said that the gcells still
had free tracks. We wanted none before detailed routing all the same.

The notch's south edge (r2, r3)
-------------------------------

r2 ended with 7 tracks over on 7 edges, five of them round the notch's
corner. Kept to the tracks, the router left 13 tracks over there, and one
edge was short even of its physical tracks::

    Horizontal congestion  sample_a2[1..4]  capacity:2 usage:4
      bbox = (1428.30, 1407.60) - (1435.20, 1414.50)

The router's gcells are 6.9 um square from the die's corner, so a grid line
runs at y = 1,407.60 um, and the notch starts 1.36 um higher. The pins of
the notch's south edge (clk_sb, sample_a2, sample_b2 and sample_comb on
met2) had their middles at 1,407.82 um and so sat in the row of gcells that
the notch fills but for that sliver, whose two tracks their wires then
shared. The pins now reach further back from the notch, 3.16 um long, with
their middles half a micron below the grid line and their ends still at the
notch (``flow/pins.tcl``). From r3 to r8 the pins lay wholly below the
line, 1.5 um from the notch, which cleared the corner but failed the
floorplan checks, since these want each pin within 1 um of its edge. The
longer pins of r9 pass them and keep the corner clear.

Layer adjustments (r3, r4, r8, r10, r11)
----------------------------------------

With met1 to met4 at 0.45, 0.35, 0.1 and 0.1, as on other flat blocks with
SRAMs, r3 overflowed on 31 edges by 33 tracks, one track each, over the
phase stage's multiplier, the result FIFO and the lanes. Trials on r3's
tree with other adjustments, first route only, the first three kept to the
tracks:

=========================  ==================
met1, met2, met3, met4     Overflow (tracks)
=========================  ==================
0.45, 0.35, 0.1, 0.1       33
0.3, 0.3, 0.05, 0.05       5
0.35, 0.25, 0, 0           3
0.35, 0.25, 0.05, 0.05     0
=========================  ==================

r4 took 0.35, 0.25, 0.05 and 0.05, and its repairs left one track over. On
r6's placement the same settings gave 5, and r8 took 0.2, 0.15, 0.05 and
0.05, which met1 and met2 need for the ways into pins, with 0 at every step
of the stage. Small changes of placement or tree then brought single
tracks back on met2 over the lanes (r10: capacity 16, usage 17), and with
met2 at 0.1 (r11) the stage ends without overflow. The detailed router
closes each of these layouts in five passes of about 3 s, so the smaller
reserve costs nothing there.

Padding in global placement (r7)
--------------------------------

A site of padding on each side of every cell in global placement
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1``) spread the elbow's logic, but
still left 3 tracks over, made the wire 15% longer and took the clk_core
insertion delay at global route to 4.25 ns, against 4.06 ns without the
padding in r8. We took it out again.

clk_scan (r9, r10)
------------------

In r9 the last overflow was two tracks in the gcell just below the notch's
corner, where three nets of clk_scan's tree, at the double spacing of the
tree's non-default rule, meet the wires into the clock mux. clk_scan runs
at 20 MHz, so ``flow/global_route.tcl`` takes the rule off its tree, and the
corner has been clear since.
