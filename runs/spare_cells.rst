Spare cells in both bases
=========================

Release 1.2 puts clusters of spare cells into the base layers of rxdsp and
rxdsp-100, so that a fault found after tape-out costs metal masks only. The
cells, names, ties and placement rules are in the implementation plan,
section "Spare cells". This record gives the runs that placed them, what
failed on the way and the figures against release 1.1.

Placement
---------

``flow/spares.tcl`` runs as the placement stage's last step, after the flow
has legalized the design and before the clock tree. It puts a cluster beside
each named unit and beside each capture buffer's read registers, then covers
the rest of the rows in bins of 25 um, aiming at 225 um so that legalization
keeps every cell within 250 um. It then legalizes the spares among the placed
cells. The flops join the ungated clock and the synchronized reset that a
reference register of their domain reaches through buffers
(``u_core_regs.run_q`` for the core, ``u_host.ack_q`` for the host cluster),
so the tree builder balances them with the rest. The placement log of r39
reads::

  spare core domain: clock _000514_ from u_clock_mux.u_or, reset _000892_ from _041803_
  spare host domain: clock _000513_ from u_host_test_mux.u_output, reset _001059_ from _041970_
  spare clusters: 50, 648 cells; farthest logic cell input609 at 219.5 um

The picture shows the placed layout of r44, the release build, whose routed
DEF is r39's byte for byte, with a yellow ring round each of the 50
clusters (``make spare-picture``).

.. image:: ../doc/figures/rxdsp_spares.png
   :width: 600

What failed on the way
----------------------

The first placement hook ran after global placement, where cells still sit in
halos and off the rows, and the cover could not reach cells that
legalization would later move. The hook moved to the end of the placement
stage. The cover then found no free spot within reach of two kinds of cells:

- the read buffers in the buffer bands of the table stack's outer faces,
  which lie beyond the clock's reach with no other row within 250 um of the
  bands' far ends, and
- some 400 read registers and buffers in the channel between the two error
  tables, which the macro step fills with soft strips from the core's west
  edge.

The floorplan now keeps a two-row spare slot behind each outer band, and the
spare script cuts a hole in the channel strips round each cluster that it
puts there. The slots lie beyond the 1.8 mm that clk_core reaches from the
mux, which the floorplan check holds every clk_core sink to, so their two
clusters have no flop.

r37 was the first full build, with 47 clusters, on the hook before these
changes were complete. Its trial sign-off run s18 failed the antenna check
on one SRAM input (``net2184`` on met4 at ``u_error_table[1]`` din0[25],
ratio 3,264 against 400) and was stopped. The spare check then found spare
cells legalized up to 18 um into a channel mouth and into a channel strip,
because the cluster's box allowed for its cells only in part. The cluster
now keeps 30 um by 15 um of clearance from every keep-out, its cells are laid
within 16 um of its centre, and a spot needs 150 um of row.

r38 tried to keep the base's met1 off the open spare outputs with met1
obstructions, so that an ECO would reach them. The detailed router then left
1,372 violations (1,282 shorts on met1 between the spare tie nets and the
obstructions), rested without repairing antennas, and the trial sign-off
found 22 antenna violations. The obstructions were dropped. The ECO instead
routes its nets with li1 as well, which reaches an output from the side
(record "rxdsp-eco1").

Figures against release 1.1
---------------------------

Sign-off runs s19 (rxdsp, layout r39) and s20 (rxdsp-100, layout r40) on the
bases with spares, against s14 and s15 of release 1.1 (r35, r36). Skew and
insertion are the own clock check's at ss in func_a (func_a100 for
rxdsp-100), and utilization is the floorplan check's over the L.

=========================================  ==========  ==========  ==========  ==========
Figure                                     rxdsp s14   rxdsp s19   100 s15     100 s20
=========================================  ==========  ==========  ==========  ==========
setup func_a100, ss (ns)                   -           -           +0.358      +0.195
setup func_a, ss (ns)                      +0.730      +0.945      +1.436      +1.272
setup func_b, ss (ns)                      +4.478      +4.387      +4.437      +4.416
setup scan_shift, ss (ns)                  +21.165     +21.412     +20.749     +20.938
hold, worst mode, ff (ns)                  +0.136      +0.130      +0.125      +0.129
clk_core skew, ss (ns)                     0.286       0.341       0.270       0.295
clk_core insertion, ss (ns)                3.277       3.156       3.218       3.162
utilization over the L                     46.7%       46.8%       46.7%       46.8%
placed cells                               55,751      55,178      56,494      57,433
spare clusters and cells                   -           50, 648     -           50, 648
cell area (um2)                            563,504     564,499     557,351     562,935
power (mW)                                 155.4       156.2       164.7       165.3
IR drop                                    0.413%      0.414%      0.440%      0.444%
wire length (m)                            2.641       2.664       2.607       2.633
DRC violations                             0           0           0           0
=========================================  ==========  ==========  ==========  ==========

s19 gave SIGNOFF PASS. s20 failed only the record check, on 952 excepted
endpoints against the 946 recorded, since the new placement changed the
endpoints behind the false paths; its figure was recorded again with
``--only exceptions --record``. rxdsp-100's setup slack in func_a100 fell
from +0.358 ns to +0.195 ns with the new placement; its paths were not
compared with release 1.1's.

The spare check (``make check-spares``) passes on both bases placed and
routed: 50 clusters, 648 cells, every flop on its domain's roots, nothing
else connected and no spare in a keep-out. The farthest logic cell lies
222.8 um from a cluster in rxdsp's routed layout and 224.7 um in
rxdsp-100's. Each of its breaks fails it by its own misses::

  break: spare_c02_flop0 renamed c02_flop0
  MISS  c02 has no flop0
  check_spares: FAIL, 4 misses
  break: spare_c00_nand0/B taken off spare_c00_tie_lo
  MISS  spare_c00_nand0/B is open, not on spare_c00_tie_lo
  check_spares: FAIL, 1 misses
  break: cluster c19 moved by 0.0 402.6 um, overlapping 5 logic cells
  MISS  reach: 54485 logic cells, 1494 beyond 250 um, worst 372.4 um (_053048_, nearest c14)
  check_spares: FAIL, 1 misses

The floorplan check reports ``spare flops set aside: 48 sdfrtp_1`` and
passes, and the scan-shift check passes with six chains of 1,288 and 1,289
flops, as in release 1.1. With one spare flop renamed without its prefix,
both fail (``chains hold 7732 of 7733 scan flops``). The switchover check
stays as listed: rxdsp's narrowest pulse is 5.5525 ns at ss and 5.5531 ns at
ff (release 1.1: 5.5525 and 5.5512), rxdsp-100's 4.9935 and 4.9963 ns
(release 1.1: 4.9945 and 4.9969). rxdsp-100's figures are 1.0 ps and 0.6 ps
worse than release 1.1's, against the plan's "no worse". The chain's cells
are fixed, but the routes between them changed with the placement round
them (the net ``_000523_`` between the test mux and the gate grew from 6 to
26 um, ``_000514_`` shrank from 64 to 46 um), and no attempt was made on
this release to hold them.
