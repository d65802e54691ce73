Design review
=============

Before design work the requirements and the plan were read against concrete
cases, working only from those two documents. Each rule of the plan was
followed through cases chosen to break it, such as a host that stalls, a
reset in the middle of a transfer or two macros side by side in one arm, and
the budgets of time, insertion delay and area were recomputed from the
figures that the plan gives. Each fault below is stated with its failing
case. The plan was fixed for every one, and the last column names the test
or run that covers it. A second reading of the plan and the requirements
found cases S1 to S4, and the RTL's own review found S5. A reading of the
signed-off build (layout run r19, sign-off run s3) against the requirements
found T1 to T3, which change the clock mux and the hand-off. They were added
in the same way. A reading of the plan for the 100 MHz speed grade
``rxdsp-100`` against the specification found G1 to G5, which concern the
grade's outline, the choice of its starting layout, its design file, its
release and the lock of the testbench. A reading of the plan of the spare
cells and the metal-only change ``rxdsp-eco1`` (release 1.2) against the
requirements and the released project found H1 to H6. The first plan of
release 1.3, a layout-only power variant of rxdsp, was read against cases
that found P1 to P5, and the plan that replaced it, revision 2
``rxdsp-r2``, was read again and found Q1 to Q5. The plan of the compact
derivative ``rxdsp-compact`` (release 1.4) was read with the released
floorplan script, records and the SRAMs' views, and cases worked through
the smaller outline found C1 to C3. The first plan of release 1.5, which
doubled the error tables to 32 frequency points with ten macros, was read
with the released floorplan and the SRAMs' views and found D1 to D4. The
plan that replaced it, revision 3 ``rxdsp-grid64`` with 64 grid settings,
was read again and found E1 to E4. A reading of the released RTL's reset
synchronizers against the plan's rule that a reset of one domain never
corrupts the other found F1. Bench runs are named by their ``+test``
argument.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - FIFO admission counted only stored results. With L = 5, H = 8 and
       result_ready low, pass 8 starts with 28 entries stored and 4 in
       flight, and the next point's first results are lost.
     - serious
     - Credits: a pass starts only if stored, reserved and its own results
       fit in 32.
     - bench run backpressure
   * - R2
     - The capture macros could not be placed as planned. Two 2 KB macros in
       a row need 1,426 um in a 1,385 um arm, faces on the notch lost their
       pins, and a quarter turn laid the met4 supply pins along the met5
       straps.
     - serious
     - Columns in both arms, 60 um halo on every face, orientation R0, MX,
       MY or R180 only.
     - floorplan check in CI; global route without overflow and routing
       without opens (run r19, sign-off run s3)
   * - R3
     - A host-only reset cleared the clock mux's synchronizers and stopped
       clk_core for about ten sample periods while the core ran on, which
       corrupted the record in flight.
     - serious
     - The mux, its synchronizers and CLK_SEL are cleared by the core reset
       alone.
     - bench run reset_host
   * - R4
     - After a swap the fill and the read both start at word 0, so all 512
       cycles of a pass collide on one word, which the macro forbids even
       for different bytes.
     - serious
     - One-word holding register delays a colliding write by a cycle, and an
       assertion in the SRAM wrapper checks that the addresses never meet.
     - bench runs workload (valid every cycle across swaps) and gaps
   * - R5
     - The 16-cycle limit after the dump held only for the error-corrected
       waves. The phase-normalized results come at D+25 to D+31 or later.
     - moderate
     - "Corrected waves" means the error-corrected waves, due by D+16 for
       every harmonic. Final results enter the FIFO within 64 cycles of D.
       The plan states this reading.
     - assertions in the error-term and phase stages, live in every bench run
   * - R6
     - The plan rotated by -(psi(k) + k phi1), where the requirements say
       psi(k) and minus k phi1. The two differ by 2(psi(k) - k psi(1)), so a
       k = 1 test cannot tell them apart.
     - moderate
     - Rotation by w g(k) exp(j(psi(k) - k phi1)), with a1 at k = 1 real and
       positive.
     - reference model check; bench run rotation (H = 4, psi(k) far from
       k psi(1))
   * - R7
     - A registered result_ready pops the FIFO a cycle late, so a host that
       holds ready high takes one result twice.
     - moderate
     - result_ready drives the read enable directly. result_valid and
       result_data stay registered.
     - bench run ready
   * - R8
     - Two chained CORDIC iterations a cycle need 10.2 ns of 10.78 at ss even
       with a fast adder.
     - moderate
     - One iteration a cycle.
     - placed timing at ss after the first synthesis
   * - R9
     - clk_core insertion at ss came to about 4.0 to 4.2 ns on the far
       branches against 3.5 ns, and no corner was named.
     - moderate
     - Measured at all three corners with ss binding. About 1.5 ns to the mux
       output and 2.0 ns for the tree, no gate on the capture buffers, mux
       cells beside the clock pins.
     - own skew and insertion script on the routed database (run r19: skew
       0.297 ns and insertion 3.301 ns at ss)
   * - R10
     - A CLK_SEL write during the core reset, or in the first host cycle
       after it, was acknowledged and then lost.
     - moderate
     - CLK_SEL accesses are held without reg_ack while the host's view of
       the core reset is asserted.
     - bench run reset_core
   * - R11
     - Scanned reset synchronizers clear their whole domain when a 0 shifts
       through them.
     - moderate
     - Reset synchronizers pass the pin straight through in test mode, and
       the reset pins are held inactive in shift.
     - own scan shift simulation on the routed netlist (run r19)
   * - R12
     - The ADC interface cannot follow the selection, and the capture's
       discard keyed on CLK_SEL rather than the real switch, so one corrupt
       point could be delivered.
     - moderate
     - Switch procedure with the sequencer stopped and a running-side
       status. The capture restarts when the running side changes.
     - bench run switch; own switchover script, 100 switches each way, on
       the RTL and the routed netlist of r19
   * - R13
     - Settings written one register at a time could be latched half old and
       half new at a capture start.
     - moderate
     - Shadow settings and a commit register. The committed set is latched at
       capture start, and a status field gives the first point that uses it.
     - bench run commit
   * - S1
     - A reset of one domain clears held address and data asynchronously
       while the other domain uses them. If the data clears just before a
       clk_core edge and the enable just after, an error table word is
       overwritten with 0. CLK_SEL could load 0 the same way.
     - serious
     - Registers that hold data across a crossing, and the pin registers of
       the register port, have no reset. Only enables and handshake states
       are cleared, so an access either completes with its own data or does
       not happen.
     - bench run reset_both (resets swept over every cycle of a transfer,
       table content and CLK_SEL read back)
   * - S2
     - In a scan capture cycle one clk_scan edge clocks both trees. A host
       register can feed a core register before the later core clock edge,
       and no mode checks that hold path, because the functional modes cut
       it and scan_shift fixed scan_en at 1.
     - moderate
     - The scan_shift constraints leave scan_en free and carry no crossing
       exceptions, so shift and capture paths are both timed on clk_scan.
     - sign-off timing, mode scan_shift (run s3)
   * - S3
     - A record captured on clk_sa before a clock switch, with settings for
       clk_sb committed before it, was kept and reported as the first point
       of the new set.
     - moderate
     - Stop halts the capture and discards every record whose processing has
       not begun. Start captures afresh with the settings committed by then.
     - bench runs switch and commit
   * - S4
     - The credit rule missed the previous pass's results while they were
       still in the lane pipeline. A host that reads four results and stalls
       loses four results of the next point.
     - serious
     - FIFO entries are reserved when a pass starts and released as each
       result is written.
     - bench run backpressure (stall after the first four results)
   * - S5
     - CLK_SEL written back while the new side is still opening, for example
       in the first host cycles after a core reset, lets each side see the
       other closed and both gates open, which puts a glitch on clk_core.
     - serious
     - A CLK_SEL write is held without reg_ack until any switch that an
       earlier write started has completed.
     - bench runs reset_core and switch take the held path; no test turns
       the select back within a switch yet (a known weakness, Results document, section "Estimates and weaknesses")
   * - T1
     - The plan judged the switchover pulse against the narrower pulse that
       either source gives at clk_core, not against the sources' own. On
       r19 at ss the mux's chain delayed falling edges 0.51 ns more than
       rising ones, and clk_sa's low pulse at clk_core was 5.04 ns against
       5.5555 ns at the pin, with or without a switch.
     - moderate
     - The target is read as the specification writes it. The test muxes are
       two NAND stages and the OR is an inverter on each gated clock and a
       NAND, so each edge passes one pull-down and one pull-up. 3 to 7 ps of
       distortion remain, and the target stays open with that figure.
     - ``make switchover`` on the RTL and on the routed netlist at ss and
       ff, 100 switches each way; runs r20 to r28
   * - T2
     - The hand-off LEF blocked every layer over the whole square, notch
       included, and the notch-edge pins stopped 0.28 to 0.4 um short of the
       notch, so the top could neither place the ADC interface there nor
       reach the sample and clock pins.
     - serious
     - The LEF gives the L as an OVERLAP shape with obstructions over the L
       only, the notch-edge pins end on the notch's edge, and the GDS holds
       no shape in the notch.
     - ``make check-lef-notch`` and ``make check-gds-notch``, each with a
       broken copy that must fail; run r25
   * - T3
     - The switchover and clk_core skew checks had never been seen to fail,
       and the switchover's SDF gave side B's gate no delay, since it was
       written under func_a's case analysis.
     - moderate
     - Faults in the sign-off configuration: both mux sides opening at
       once, and the north arm's clock net stretched fifty times. The SDF
       keeps both gates' arcs.
     - sign-off faults check (faults clock_mux_overlap and late_clock_arm)
   * - G1
     - Deriving the outline again from a netlist synthesized at 10 ns breaks
       the locked die area. At 45% the 2,815.2 um square has room for only
       2,946 um2 (0.6%) more cell area, scan flops included, than release
       1.0's netlist. One more row makes the die 7,940,673 um2 against the
       goal of 7,925,400 um2, and moves the notch-edge pins and the supply
       points listed in the sign-off configuration.
     - serious
     - rxdsp-100 takes release 1.0's outline, pins and supply points as
       fixed settings, and the outline step reports the starting
       utilization that they give its netlist.
     - floorplan check on rxdsp-100; die-area goal in its sign-off run s7
   * - G2
     - Choosing between a re-implementation at 10 ns and a timing ECO of
       release 1.0 at placement compares unlike stages. This flow's placed
       timing reads about 1.2 ns worse than after the tree on the same
       netlist (p10 -0.244 ns placed, r1 +0.922 ns after the tree), which is
       more than the 1.078 ns that the shorter period costs, so it would call
       for RTL changes that routed timing does not need.
     - serious
     - The two starts are compared after the tree and its repair, with
       propagated clocks. The reason for any RTL change comes from routed
       timing.
     - run record "Closure of rxdsp-100 at 10 ns", with both starts (r31,
       r32) timed at the same stage
   * - G3
     - An RTL change for rxdsp-100 kept under the released design file would
       be judged against release 1.0's RTL. The rtl check, coverage and
       mutants would test the 90 MHz logic, and a retimed netlist fails
       equivalence.
     - serious
     - rxdsp-100 has its own design file, which names the RTL that it is
       built from and has the same testbench and runs. Release 1.0's design
       file and RTL stay as built.
     - rtl, coverage and mutants checks of rxdsp-100's whole sign-off
       runs (s7 passed the rtl check; coverage and mutants were judged only
       once the testbench's race at 10 ns was mended, record "The
       testbench's reset race at 10 ns")
   * - G4
     - The fallback of a release with rxdsp-100 listed as open cannot pass
       ``signoff run --release``, which fails on open rows.
     - moderate
     - In the fallback ``--release`` runs on rxdsp alone, and the release
       record holds rxdsp-100's whole sign-off run with its verdict.
     - record "Release 1.1"
   * - G5
     - With the testbench missing from the lock, the lock check passes
       however the testbench changes, and the pending list is not locked
       either.
     - moderate
     - From release 1.1 on, the lock holds the testbench and its cases, and
       the lock check must report the locked files by count: 47 with the
       testbench, 46 while it is out of the lock to mend its reset race.
     - CI's lock step, run with ``-v``, which checks the count named in
       ``.ci/run``
   * - H1
     - The scan-shift and floorplan checks count every sdf* cell as a scan
       flop and fail unless all are stitched, so 35 to 40 spare sdfrtp_1 in
       no chain make both checks fail on both bases and on rxdsp-eco1.
     - serious
     - Both checks set aside cells named spare_* and report them on a line
       of their own. The spares stay scan flops.
     - ``make check-floorplan`` and ``make scan-shift`` on each design;
       ``make check-floorplan-bad`` (BREAK=spare) and ``make
       scan-shift-bad-spare``, where one spare flop renamed without the
       prefix fails the chain count; ``make check-spares-bad``
   * - H2
     - Joining a spare flop's CLK to a clk_core leaf in the ECO changes that
       leaf's pins, so it is routed again, on met4 and via3 or not at all,
       and its delay moves. RESET_B on the core reset net has the same
       problem.
     - serious
     - In both bases each spare flop's CLK and RESET_B join the ungated
       clock and the synchronized reset of its domain before the tree is
       built. The ECO changes no clock or reset net.
     - ``make check-spares`` on each base (clock and reset roots of each
       flop); rxdsp-eco1's frozen check with clock_tree kept; ``make
       SIGNOFF_NAME=rxdsp-eco1 clock-skew``
   * - H3
     - The set term comes from the sequencer and the status read mux sits
       with the core registers. Only a buf_4 among the spares can drive a
       net of that length within its maximum capacitance.
     - moderate
     - The wait term is formed in the sequencer's cluster and driven by that
       cluster's buf_4 to the stalled register in the core registers'
       cluster.
     - rxdsp-eco1's sign-off run: slew, capacitance and setup in every mode
   * - H4
     - A target that counts only the nets the change list connects misses
       the tie nets, which are routed again when a spare input leaves them.
     - minor
     - nets_rerouted is bounded by the nets connected plus the tie net of
       each cluster used, 18 + 3 = 21, stated in the change list's header.
     - the frozen check's figures and the nets_rerouted goal in rxdsp-eco1's
       sign-off run
   * - H5
     - Every own check as in release 1.1 cannot mean a passing switchover
       check, which misses by 3.0 to 5.5 ps in release 1.1, and spares do
       not touch the clock mux chain.
     - minor
     - The switchover row stays in the pending list, with figures no worse
       than release 1.1's.
     - ``make signoff``; the pending row against release 1.1's. Release
       1.2 meets it for rxdsp and rxdsp-eco1 and misses it for rxdsp-100,
       1.0 and 0.6 ps worse (listed miss, record "Release 1.2")
   * - H6
     - Software cannot tell whether CORE_STATUS[12] exists, since ID and
       CONFIG read the same on all three designs.
     - minor
     - CONFIG[11:8] is the design revision: 0 on the bases, 1 on
       rxdsp-eco1, changed in the same metal patch.
     - patched testbench (regs, scan, backpressure and the stalled sequence
       check CONFIG and the bit on rxdsp-eco1); the locked testbench reads
       CONFIG on the bases; ``make eco-faults`` (fault revision_wrong)
   * - P1
     - A layout-only goal of 85% of the cells' power cannot be met: the
       7,741 flops' clock pins alone take about 33 mW at 0.048 pJ a cycle,
       so 15% would need a third to a half of the tree, buffers and logic.
     - serious
     - Revision 2 gates the tables' SRAM clocks in RTL. The layout's own
       goal is 95% of the cells' power, and flops are one class in the
       breakdown.
     - record "Power of rxdsp at release 1.2" (s28); rxdsp-r2's sign-off
       goals and breakdown beside rxdsp's
   * - P2
     - The flow repairs on its own parasitics, and sign-off extracts more
       load at ss: a net repaired to exactly its capacitance limit fails
       there, and a hold path left at 0 ps at ff reads about -7 ps.
     - serious
     - Repairs stop at 90% of the slew and capacitance limits, hold is
       repaired as in rxdsp, and power recovery keeps 0.40 ns of setup
       slack on the global routes.
     - rxdsp-r2's whole sign-off run: slew, capacitance, hold at ff and
       func_a at least +0.20 ns. s41 passes electrical, hold +0.128 ns at ff
       and func_a +0.347 ns
   * - P3
     - Placing every cell again moves the routes between the clock mux
       chain's fixed cells; in release 1.2 this alone made rxdsp-100's
       pulse 1.0 ps (ss) and 0.6 ps (ff) narrower.
     - moderate
     - The chain's cells and the three arm buffers keep rxdsp's positions
       and sizes, and the table gates sit clear of the chain.
     - ``make SIGNOFF_NAME=rxdsp-r2 switchover`` beside rxdsp's figures:
       5.5495 and 5.5530 ns against 5.5525 and 5.5531 ns after s41, 3.0 and
       0.1 ps narrower (listed miss, record "rxdsp-r2 layout for power")
   * - P4
     - A bench test for rxdsp-eco1's surviving mutant (POINT_COUNT bits
       15:12) reopens that release and needs at least 2,097,152 core
       cycles.
     - moderate
     - Not in this release; the survivor stays listed with its cause.
     - none; the listed weakness in the Results document
   * - P5
     - The power bound stands in the project's own configuration, outside
       the lock, where a changed factor or baseline would pass unnoticed.
     - minor
     - Not adopted, since a late change's targets stay out of the locked
       limits. Each goal carries its derivation and the run it comes from.
     - the record "Release 1.3": goals, derivation and s22's figures
   * - Q1
     - The gates' credit was overstated: the 1 KB phase table charges
       9.59 pJ an edge, so the six pins give 13.4 mW, about 13.3 mW after
       the tables' own reads, against the 15.6 mW that 90% needs.
     - serious
     - Figures corrected; the layout's share, about 2.3 mW, has a goal of
       its own (95% of the cells' power); the hold lever is dropped.
     - record "Power of rxdsp at release 1.2"; rxdsp-r2's power by class
       beside rxdsp's
   * - Q2
     - The SRAMs' Liberty view charges an idle edge as much as an access, so
       most of the saving rests on a typical-only estimate, and power_mw
       could pass while silicon saves less.
     - serious
     - power_mw is marked an estimate, the gates' credit is given on its
       own, and the cells' goal does not rest on the SRAM view.
     - the Results document and the record "Release 1.3": power by class, the SRAM share
       marked as an estimate
   * - Q3
     - An insertion aim of 3.30 ns leaves 0.14 ns over rxdsp, while a gate
       in series before the farthest sinks costs 0.30 to 0.42 ns at ss.
     - serious
     - The gates sit at the mux, and a gate whose SRAM pin comes late
       takes the place of its leaf buffer; each attempt is judged after the
       tree against 3.30 ns; the bar stays 3.5 ns.
     - ``make SIGNOFF_NAME=rxdsp-r2 clock-skew`` at three corners: 3.247 ns
       from clk_sa at ss after s41, within the aim
   * - Q4
     - "Reported and listed" set no bound on the switchover pulse.
     - moderate
     - The pulse is barred at rxdsp's 5.5525 ns (ss) and 5.5531 ns (ff) and
       listed as in rxdsp.
     - ``make SIGNOFF_NAME=rxdsp-r2 switchover``: on r138 (release 1.7)
       5.5501 ns at ss and 5.5531 ns at ff, missed at ss by 2.4 ps and met
       at ff, listed in the pending list
   * - Q5
     - The interface specification had CORE_STATUS[12] on revision 1 only
       and in no scan chain, so a bench written from it would expect 0 on
       revision 2.
     - moderate
     - The revisions table has revision 2, the bit exists on revision 1 and
       later, and its scan behaviour is given for each revision.
     - rxdsp-r2's patched bench (CONFIG reads 2, the stalled bit as on
       revision 1); ``make r2-faults`` (fault revision_wrong)
   * - C1
     - Every released insertion figure already includes the mux chain
       (rxdsp 3.156 ns, rxdsp-r2 3.247 ns at ss, farthest sink 1,777 um from
       the mux). Error table 1 in the south-west corner puts its clk1 at
       1,987 um, 3.36 to 3.47 ns at 0.55 to 1.1 ns a mm, over the 3.30 ns
       aim, and rows out to the north arm's corner would take FIFO flops
       to where rxdsp's attempts read 3.59 to 3.93 ns.
     - serious
     - The reach stays rxdsp's: rows end 1.75 mm from the mux, every SRAM
       clock pin within 1,777 um, error table 1 260 um from the west core
       edge.
     - ``make SIGNOFF_NAME=rxdsp-compact check-macros`` (r160: farthest
       clock pin 1,739 um) and its bad copy with error table 1 in the
       corner (1,947 um, fails); ``make SIGNOFF_NAME=rxdsp-compact
       clock-skew`` on the routed design against 3.30 ns: release 1.7's
       r160 (parasitics of s98) reads 3.218 ns from clk_sa and 3.240 ns
       from clk_sb at ss, skew 0.314 ns (record "Release 1.7", section
       "rxdsp-compact's floorplan and north arm")
   * - C2
     - Both faces of every table read. With 30 um halos a 60 um channel has
       no rows, and error table 1's lower face would run 172 to 560 um to
       a row, 34 to 110 fF a pin against the view's 27.56 fF.
     - serious
     - Every used read face has a row within 100 um beyond its halo, or a
       buffer band beyond the reach; channels are two halos plus 20 to
       34 um of rows, sized in the plan.
     - ``make SIGNOFF_NAME=rxdsp-compact check-macros`` (r160: every face
       within 5 um) and its bad copy without rows under error table 0
       (fails); sign-off's capacitance and slew on the read data (s99:
       electrical passes); the read paths' slack at ss in func_a, ``make
       read-paths`` after s99: 3.357 ns (b1) to 4.036 ns (b2), an estimate
       on the typical-only view; ``make read-paths-bad`` with the phase
       table's read data false (fails)
   * - C3
     - The specification's 45% is rxdsp's; the slot starts at 57.4% and
       grows about 1.8 points in placement, 0.7 points under the check's
       60% ceiling, and the plan did not say that the figure differs.
     - serious
     - The plan states 57.4% as the derivative's own starting figure, and
       the check holds it to 57.4 to 61.0%.
     - ``make SIGNOFF_NAME=rxdsp-compact check-floorplan`` in CI (r61:
       58.6%) and its bad copy; r81 placed at 58.6% (passes), r86 in
       release 1.4's ``make signoff`` (passes), and release 1.7's r160 at
       58.6% (passes)
   * - D1
     - Ten macros on rxdsp's L need two columns of three, which do not fit.
       The east column has 1,402.2 um under the notch, and three 2 KB macros
       with the notch and edge halos and two read channels need 1,429.6 um
       before any rows. The north column leaves channels of at most 46 um,
       and its top macro faces the core edge across a bare halo.
     - serious
     - Plan replaced by rxdsp-grid64, which keeps eight macros. No column
       holds more than two 2 KB macros, and every channel is derived in the
       plan.
     - ``make SIGNOFF_NAME=rxdsp-grid64 check-macros`` (macro boxes, spacing
       and channels) on r90's floorplan passes: two columns of two 2 KB
       macros, the tables' column of three on the west edge with the
       derived channels (94 um between the phase table and error table 1)
   * - D2
     - The outer tables' read faces have no legal register site. A table in
       the south-west corner in MY has its dout0 pins 1,649 to 2,037 um from
       the mux, so about 20 of its 32 read registers would stand beyond the
       clock's reach, or the tree would need 0.14 to 0.27 ns more than
       rxdsp-r2's 3.247 ns.
     - serious
     - Each table is served on port 0 alone, so only its clk0 must lie
       within the reach. A read face beyond the reach feeds a buffer band,
       its registers stand within the reach, and the read path is timed at
       ss.
     - ``make SIGNOFF_NAME=rxdsp-grid64 check-macros`` (read faces, buffer
       bands, reach); ``make SIGNOFF_NAME=rxdsp-grid64 read-paths`` at ss;
       the insertion after the tree (``make SIGNOFF_NAME=rxdsp-grid64
       cts``) against 3.30 ns. Passes: only the tables' clk0 pins are
       measured (the phase table's at 1,664 um), the two far faces feed
       buffer bands; read paths at ss on release 1.7's r169 after s101
       +3.950 ns (phase table) and +3.618 ns (error table 1), estimates;
       insertion 3.223 and 3.221 ns on r169 with s100's parasitics; in
       release 1.5, 3.088 and 3.110 ns
       after the tree (r99, corrected), 3.080 and 3.092 ns on the routed
       layout with s63's parasitics
   * - D3
     - The table port's read registers load on the ungated clk_core every
       cycle, about 4 uW each at 90 MHz, so 128 more of them add 0.40 to
       0.53 mW and their tree about 0.2 mW, against rxdsp-r2's margin of
       0.007 mW under the 51.01 mW goal for the cells.
     - serious
     - Port 1's 96 read-back registers go with the tables served on port 0
       alone, and rxdsp-grid64 adds no read register. The 51.01 mW goal is
       kept. The gated read registers of the first fix were dropped again
       (E1).
     - sign-off power in the sustained workload by class, beside rxdsp-r2's
       (``make SIGNOFF_NAME=rxdsp-grid64 power-breakdown`` with rxdsp-r2's
       run to compare). Sign-off's power check stops on rxdsp-grid64 (a
       'tool:' row), so the project's ``make SIGNOFF_NAME=rxdsp-grid64
       power-ir`` stands in: 50.25 mW in the cells against 51.01 mW and
       139.27 mW in all after s65 (estimates), where the same check reads
       50.90 and 139.91 mW on rxdsp-r2's release layout. The stopped
       check's instance table, classed with ``--table-only`` beside
       rxdsp-r2's s69, gives 50.31 mW in the cells and 0.41 mW less in the
       flops, with 90 fewer (s71, record "Release 1.5")
   * - D4
     - The plan left the lanes, sequencer and stages about 0.56 mm2 at the
       elbow, where they need about 0.9 mm2 at the placement density.
       rxdsp's first floorplan, with 0.47 mm2, missed by 7.47 ns (run p1).
     - serious
     - The floorplan check fails below 0.90 mm2 of rows within 1 mm of the
       mux. rxdsp-grid64's arrangement gives about 1.04 mm2, where rxdsp's
       gives about 0.96 mm2 counted the same way.
     - ``make SIGNOFF_NAME=rxdsp-grid64 check-macros`` (rows by region);
       placed timing by mode (``make SIGNOFF_NAME=rxdsp-grid64 place``).
       1.059 mm2 of rows within 1 mm, and the bad copy with 0.744 mm2
       fails; r90's data paths at -0.486 ns before the tree's repair, and
       func_a +0.529 ns at ss in sign-off run s63
   * - E1
     - A clock gate in front of the tables' read registers, which stand
       1,560 to 1,750 um from the mux, adds its delay to the latest branch.
       In rxdsp-r2's run r47 a gate on a leaf beside the mux put its far
       sink 0.16 ns after the latest register (3.346 ns corrected, over the
       3.30 ns aim), and a gate near the far sinks costs 0.30 to 0.42 ns.
       The tree's gate script also expects revision 2's six table gates and
       stops on three.
     - serious
     - The read registers stay ungated, as on revision 2. Dropping the 96
       read-back registers already saves about 0.35 mW. The gate script
       takes the derivative's three gates.
     - the insertion after the tree (``make SIGNOFF_NAME=rxdsp-grid64 cts``)
       and on the routed layout (``make SIGNOFF_NAME=rxdsp-grid64
       clock-skew``) against 3.30 ns; sign-off power by class beside
       rxdsp-r2's. Insertion 3.223 and 3.221 ns on release 1.7's routed
       layout (r169) with s100's parasitics, inside the aim; in release
       1.5, 3.088 and 3.110 ns after the tree (r99,
       corrected) and 3.080 and 3.092 ns on the routed layout (r106) with s65's
       parasitics, inside the aim; the cells' power by the project's own
       check 0.65 mW below rxdsp-r2's (D3), the breakdown by class not run
   * - E2
     - The floorplan check measures every clk0 and clk1 that has a net, and
       a pin tied low keeps its tie net. The phase table's clk1 in the
       south-west corner lies about 2,700 um from the mux and error table
       1's about 1,785 um, so the check would fail on pins that carry no
       clock.
     - moderate
     - The check lists a clock pin whose only driver is a tie cell on a
       line of its own and does not measure it. A bad copy that ties a clk0
       in use must fail.
     - ``make SIGNOFF_NAME=rxdsp-grid64 check-macros`` and
       ``check-macros-bad``. The three tied clk1 pins stand on lines of
       their own, unmeasured, and the copy that ties error table 0's clk0
       fails by "driven by a tie cell alone, on port 0 in use"
   * - E3
     - Error table 1's read face (MY, dout0 at x 189 to 577 um, y about
       545 um) lies 1,696 to 2,084 um from the mux, 27 of its 32 pins
       beyond 1.75 mm, and the plan gave a buffer band and a timed path to
       the phase table alone. With the read register script's default
       steps about 32 registers of the two faces find no room.
     - minor
     - Both faces feed buffer bands in their shared channel, with longer
       register steps along them, and both read paths are timed at ss.
     - ``make SIGNOFF_NAME=rxdsp-grid64 check-macros``; the placement log's
       "read registers" line (none without room); ``make SIGNOFF_NAME=rxdsp-grid64
       read-paths`` at ss and ``read-paths-bad``. r90 placed 236 read
       registers with none left without room and 58 read buffers in the
       bands; both paths timed at ss after s63 (+3.874 and +3.634 ns,
       estimates), and the bad copy fails on the phase table
   * - E4
     - The planted fault "a host read served ahead of an earlier write to
       the same word" cannot fail the testbench. The register port carries
       one access at a time and a write's done follows its macro edge, so
       the mutant behaves as the design.
     - minor
     - Replaced by a host access that takes port 0 in a cycle in which a
       prefetch read is due, which corrupts a point's terms.
     - ``make SIGNOFF_NAME=rxdsp-grid64 grid64-faults`` and
       ``grid64-faults-bad``. The fault fails runs ready and cases (the
       RTL's own assertion first, and the testbench's checks with
       assertions off); the comment-only copy is reported not caught
   * - F1
     - Every reset synchronizer asserted at once, so the host reset
       cleared the FIFO pointers and the core registers' handshake in
       clk_core, and the core reset cleared core_in_reset, the point-done
       synchronizer and the CLK_SEL write in clk_host, between the running
       domain's clock edges. These flops feed flops that the same reset
       leaves alone. An edge inside the reset's spread of arrival times
       could start a pass without its FIFO credits, load part of a commit
       or a shadow setting, leave a table request half made so that the
       register port stops from 0x100 up, answer a CLK_SEL read late, or
       load part of POINT_COUNT. A zero-delay bench gives every flop the
       reset at once and cannot see it.
     - serious
     - The core's own reset still asserts at once, since clk_core stops
       while it is low. Every other clear asserts and releases on edges of
       the cleared domain's clock, through two flops that sample the pin.
       Two synchronizers that assert at once and reset no register hold
       reg_ack and result_valid low, and an access answered as the core
       reset falls is answered again after it. The FIFO's write pointer and
       the point-done toggle cross into clk_host in three stages.
     - ``make reset-race``: the routed netlist with SDF at ss, each reset
       swept in 0.05 ns steps over a cycle of the other clock around five
       events, 2,132 trials. Release 1.5's netlist failed 246 in all five
       cases and the mended one none (record "Reset race on the routed
       netlist"), and in release 1.7 every design's release layout passed
       all trials (record "Release 1.7"); ``make reset-race-bad`` fails on
       the old netlist

The second reading also asked for the longest wait of a host table access
at each lane count. From the table port's schedule it is 4 cycles of
clk_core with five lanes and 8 with six, where two jobs follow each other.
A job reads nine words, four from each error table and one from the phase
table, but the three tables read them side by side in four cycles, so the
nine reads counted for five lanes take four cycles. The interface
specification gives these figures, under Tables.
