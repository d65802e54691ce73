rxdsp-eco1
==========

rxdsp-eco1 adds CORE_STATUS[12] (stalled) and CONFIG[11:8] = 1 to rxdsp in
metal only, from the spare cells of rxdsp's routed base. The interface
specification gives the two fields and where requests meet, and the
implementation plan, section "rxdsp-eco1", gives the method. The RTL, the
constraints and the locked testbench stay as released.

The change
----------

``eco/rtl.patch`` adds the register ``u_core_regs.stalled_q`` (core clock
and reset), the sequencer's output ``pass_waiting = pass_due && !credit_ok``,
the read of the register at CORE_STATUS[12] and the localparam ``REVISION``
read at CONFIG[11:8]. ``eco/tb.patch`` adds the checks of the two fields to
the regs, backpressure, reset_host and scan runs, and a stalled sequence
that the backpressure run plays in functional operation and the scan run in
scan capture, so the bench keeps its twelve runs.

In gates the change takes ten spare cells of three clusters:

================  ========================  ==========================================
Cluster           Cells                     Function
================  ========================  ==========================================
c38, sequencer    xor0, buf0                inverted pass_due xor pass_start, which is
                                            0 exactly when a pass waits, driven by the
                                            buf_4 to the core registers
c03, core regs    flop0, inv0, oai0,        the stalled register, next state
                  aoi0, inv1                wait or (stalled and no CONTROL write);
                                            stalled under a register access of
                                            CORE_STATUS joined into rdata_q[12]'s next
                                            state
c02, host regs    nand0, nand1, inv0        a local answer at CONFIG's address takes
                                            the B1 term off the o21ai that gives
                                            u_host.rdata_q[8]'s next state
================  ========================  ==========================================

The change list's generator, ``flow/eco_change_list.py``, takes for each
unit the cluster nearest one of its registers: ``u_host.ack_q`` gives c02,
``u_core_regs.run_q`` c03 and ``u_sequencer.read_first`` c38. The spare map
names beside each cluster the unit of the nearest named cell, which for c03
is the sequencer and for c38 the lane band.

``eco/rxdsp-eco1.changes`` lists 29 pins on 18 nets, 10 of them new
(``eco1_*``), and the tie nets of the three clusters; its header gives both
counts. ``flow/eco_change_list.py`` writes it from the routed base: it
simulates every net over 256 random register states, with the address
registers drawn near the addresses that matter, and takes the net that equals
the wanted function, nearest to its cluster, without met4 in its base wiring,
and with a driver above the smallest size where a copy allows. make writes
it again from the base and stops if it differs from the committed list.

How the rest is held
--------------------

``flow/eco_connect.tcl`` applies the list to the base's DEF and removes the
wires of the 21 nets whose pins change. ``flow/eco_def.py hold`` writes a
scratch DEF in which every other net is special wiring at the layers'
default widths, with its end extensions written out, and its RECT patches
layer blockages, since the reader drops special rectangles narrower than the
layer. The router therefore sees every held shape as fixed and routes only
the 21 nets, on li1 to met3. ``flow/eco_def.py splice`` puts their routes
back into the patched DEF, and the antenna check of ``flow/eco_finish.tcl``
must find nothing before the database is written. The flow's final step then
writes the database, netlist and GDS as for a routed design::

  eco connect: 29 pins moved, 21 nets to route again, 11 of them had wires
  eco hold: 58281 nets held as special wiring, 20257 of their patches as blockages, 21 nets left to route
  eco route: 0 violations on the changed nets, 67303 among the held shapes alone
  eco splice: 21 nets take their new routes
  eco finish: no antenna violation, database written

In the scratch copy the router's own check also reports the held shapes
against each other and against their patches, which it sees as other nets'.
These are not in the real layout, which keeps each net whole, and the check
that decides counts only violations that touch a changed net. Fed the report
of the first routing attempt below, it fails with two.

What failed on the way
----------------------

- The first routes came from OpenROAD's detailed router in the same scratch
  copy. On met1 to met3 it ended with three violations (two shorts on met1
  where a changed net met a held one), and on li1 to met3 with two, a short
  of ``_000948_`` against ``net961`` and a spacing of the c03 tie net against
  ``u_sequencer.point_number[9]``. The base's met1 runs over many open spare
  outputs. The layout tool's router routed all 21 nets with no violation on
  them in three rounds.
- The first trial sign-off of the ECO failed the frozen check on met4 and
  via3: ``_001129_`` and ``net8781`` had lost an M3M4 via, since a net that
  gains a pin is routed again below met4. The generator now takes only nets
  without met4, and reads CORE_STATUS through the net of a register access at
  CORE_STATUS (``_001227_``), which has none.
- The next trial failed electrical on slew: two o21ai_0 outputs carried a
  spare input and up to 70 um of new wire (1.30 ns and 1.21 ns against
  0.75 ns). The generator now prefers a copy with a stronger driver (the
  buffered ``net4979`` for the inverted pass_due), and CONFIG[8] gates the
  o21ai's B1 input instead of loading its output.

After these, a trial sign-off with ``--only structure,equiv,electrical,
slack,frozen`` passed, and the whole run of the release followed (record
"Release 1.2").

Frozen figures
--------------

``signoff/rxdsp-eco1.toml`` keeps ports, pins, pin order, outline, base
layers and clock tree from rxdsp's routed DEF, and the layers met4, via3,
met5 and via4. The trial run reported::

  pass base_layers: 0 changes
  pass clock_tree: 0 changes
  pass layer/met4: 0 changes
  pass layer/via3: 0 changes
  pass cells_added: 0 (at most 0)
  pass cells_removed: 0 (at most 0)
  pass nets_rerouted: 21 (at most 21)

Faults planted in the patched RTL
---------------------------------

Each of ``eco/faults`` applies on top of the patched RTL. ``make
eco-faults`` (``scripts/eco_faults/run.sh``) builds the patched bench with
Verilator on the patched RTL, on each fault and on the released RTL, and
plays the twelve runs of the design file on each; the patched RTL must pass
them all, and every other copy must fail one. With a "fault" that adds a
comment only (``make eco-faults-bad``) it fails, ``comment_only FAIL (not
caught)``. In the release build (record "Release 1.2") and in CI it gave:

=======================  ==========================================================
Fault                    Failing runs
=======================  ==========================================================
stalled_set_stuck_low    backpressure (10 errors), reset_host (1), scan (9)
stalled_clear_missing    backpressure (5), scan (4)
stalled_wrong_bit        backpressure (10), reset_host (1), scan (9)
revision_wrong           regs (1), backpressure (1), scan (2)
=======================  ==========================================================

On the released RTL the regs (1 error), backpressure (11), reset_host (1)
and scan (11) runs fail, and the other eight pass. The check takes about
five minutes with three copies built side by side; the benches use the
behavioural kit cells and SRAM models of the clock gate check.
The read of CORE_STATUS in the cycle in which a pass first waits cannot be
placed on that cycle from the ports, since both sides pass synchronizers,
so the bench checks only that the reads across the first wait give 0 and
then 1. A clear that won over a set in the same cycle would be set again a
cycle later while the pass still waits, and no read shows the difference;
the bench does not tell it from the specified order.
