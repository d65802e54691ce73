The testbench's reset race at 10 ns
===================================

At 10 ns the testbench's run ``test=reset_core`` failed on every seed
tried, while the same RTL passed it at 11.111 ns (record "Closure of
rxdsp-100 at 10 ns", sign-off runs s7, s8, s10 and s12). The cause was a
race between two processes of the testbench, not the block, and it kept
rxdsp-100's bench, gate simulation, coverage and mutant checks open. The
testbench was taken out of the lock to mend it, and this record gives the
fault, the fix, what else in the testbench was read for the same fault, and
the runs before and after.

Fault
-----

The run ends with a sweep of core resets over 16 steps of 18 ns, placed
around the moment that a harmonic's results are written. Each step waits
for a first result of a harmonic, which the monitor takes at a clk_host
rising edge, and asserts rst_core_n at

  first result + 512 clk_sa periods - 250 ns + 18 ns x step

At 10 ns, 512 periods are 5,120 ns, exactly 256 host periods, so the
offsets from the host edge are even numbers of nanoseconds, and steps 5
(-160 ns) and 15 (+20 ns) assert the reset at the very instant of a
clk_host rising edge. At that instant the reset task drops the point in
progress, and the monitor takes the result that the block offered before
the edge. When the reset task ran first, the monitor compared a word of the
dropped point against point 0, result 0, and failed. At 11.111 ns the
offsets carry 0.832 ns, so the two never met. The old testbench, run by
hand from the sign-off's own build of it (build of ``--only design,bench``
on commit ``d7fb8cc``)::

  period 10     seed 5:  ERROR 726841.340 ns: result 0afeaffdcd has tag point 0, wave 1,
                         harmonic 3; expected point 0 (mod 8 = 0), wave 0, harmonic 1
  period 10     seed 21: ERROR 726858.590 ns: result 0afeaffdcd ... BENCH FAIL
  period 10     seed 22: ERROR 726891.351 ns: result 0afeaffdcd ... BENCH FAIL
  period 10     seed 23: ERROR 726875.059 ns: result 0afeaffdcd ... BENCH FAIL
  period 11.111 seeds 5, 21, 22, 23: BENCH PASS

Seeds 31 to 40 failed at 10 ns in the same way.

Fix
---

The resets now land off the host edges. A constant ``STAGGER`` of
0.125 ns is added to the sweep's delay. Host rising and falling edges and
the testbench's drive instants (an edge plus 1.0 ns) all lie a whole number
of nanoseconds from a host edge, and 125 ps is an odd number of
picoseconds, so a delay measured from a host edge with STAGGER added ends
on none of them, at any clk_sa period on the 1 ps grid. The monitor then
takes each result strictly before or strictly after the reset drops its
point. The sweep keeps its 16 steps of 18 ns over the same window, 125 ps
later.

Making the monitor's order of take and drop explicit was not chosen. The
register master also samples rst_core_n at host edges, the reset is
released 100 ns later, again on a host edge, and there it races the block's
host-side reset synchronizer. An explicit order would settle only the first
of these, and would define an outcome that the interface leaves open, since
the reset clears result_valid inside the host's sampling instant. Moving the
stimulus off the edge removes all three.

The testbench's diff (commit ``a4aa68c``), one line per change:

=====================================  ==============================================================
Change                                 Reason
=====================================  ==============================================================
``STAGGER = 0.125`` and its comment    the offset, an odd number of picoseconds, that ends a delay
                                       off every host edge and drive instant
reset sweep of ``reset_core``          steps 5 and 15 asserted rst_core_n on a host edge at 10 ns
                                       (the fault above); the comment says why the order no longer
                                       decides
longer core reset of ``reset_core``    its release, 12 host periods + 3.3 ns after a start at
(``12 * host_period + 3.3``)           1.37 to 18.36 ns past an edge, fell on a host edge for one
                                       start in 1,700 and on a drive instant for another
third stall of ``backpressure``        1.5 points at 10 ns is a whole number of host periods from
                                       a drive instant, so the end of the stall met the monitor's
                                       drive of result_ready
stall with a full FIFO of              1.5 points at 15.625 ns is 4,800 host periods, so the
``reset_host``                         register read that follows was posted on a host edge at
                                       every period
=====================================  ==============================================================

No check, assertion or run was removed, loosened or shortened. The last
three changes move stimulus only, and no verdict was seen to depend on them.

Other delays read
-----------------

Every delay in the testbench that is computed from a clock period, or is
measured from a time taken on another clock's edge, was worked out at clk_sa
10.000 and 11.111 ns, clk_sb 15.625 ns, clk_host 20 ns and clk_scan 50 ns,
for five and six lanes. Counts of coincidences were confirmed with a copy
of the old and the new testbench that logged each instant, outside the
repository, over 132 runs of each.

=======================================  ========================================================
Delay                                    Finding
=======================================  ========================================================
clock generators (offsets, high and      real asynchrony; with fixed phases clk_sa sits 3.8 ns off
low times)                               the host edge at 10 ns and drifts through every offset at
                                         11.111 ns; with random phases any coincidence can occur.
                                         No change (see weaknesses)
``ADC_DELAY`` after a sample clock       the ADC's state changes only while the sequencer is
                                         stopped. No change
``DRIVE_DELAY`` in the register master   these are the drive instants themselves. No change
and the monitor
``RESET_NS`` in ``reset_pulse``          5 host periods (2 scan periods), so a release keeps the
                                         offset of its assertion. No change
``reset_after_edge`` start               1.37 to 18.36 ns after an edge, never on a rising edge or
                                         drive instant; on the unused falling edge for one value.
                                         No change
``12 * host_period + 3.3``               race for one start in 1,700. Mended
``1.4`` and ``1.2`` points of            end 4.0 to 16.0 ns off a host edge at 10 ns and
``backpressure``                         6.189 to 15.918 ns at 11.111 ns. No change
``1.5`` points of ``backpressure``       on a drive instant at 10 ns. Mended
reset sweep of ``reset_core``            on host edges at 10 ns (22 assertions and 22 releases in
                                         the audited runs, none after the fix). Mended
``1.5`` points at clk_sb of              on a host edge at every period. Mended
``reset_host``
``#(4.1)`` in ``reset_host``             4.1 ns off the edge. No change
``sweep_step`` start                     1.5 to 19.49 ns after an edge; on the unused falling edge
                                         for one value. No change
midpoint of ``commit``                   the first lies on the falling edge, later ones on finer
                                         fractions; a rising edge would need the capture to start
                                         within two transfers of a point's first result, which the
                                         workload case never does (34.8 us and more). No change
watchdog and power-on instants           off the host grid with fixed phases; with random phases
                                         one offset in about 19,000 puts one on an edge, which
                                         shifts a synchronizer's release by a legal cycle. No
                                         change
=======================================  ========================================================

After the fix
-------------

The same seeds, on the testbench of commit ``a4aa68c``::

  reset_core seed 5  period 10: BENCH PASS     period 11.111: BENCH PASS
  reset_core seed 21 period 10: BENCH PASS     period 11.111: BENCH PASS
  reset_core seed 22 period 10: BENCH PASS     period 11.111: BENCH PASS
  reset_core seed 23 period 10: BENCH PASS     period 11.111: BENCH PASS

At seed 5 the step that failed now asserts the reset at 726,841.465 ns, and
the testbench notes "reset drops point 0 after 10 results", the result
having been taken first. Seeds 31 to 40 of reset_core, reset_host and
reset_both passed at both periods (84 of 84 runs with the seeds above), and
62 runs of the reset, backpressure and commit tests with and without random
phases passed. The project's own simulator (``tools/README.rst``) gives the
same outcome, the old testbench failing reset_core at seed 5 and 10 ns and
the new one passing all twelve runs at both periods. It orders the
processes as Verilator does here, so that shows the fix on a second
simulator, not that the order no longer matters, which rests on the
argument above. The whole bench, ``signoff run ... --only design,bench``::

  rxdsp      PASS  bench        18 of 18 items passed, 27 s
  rxdsp-100  FAIL  bench        18 of 19 items passed, 27 s
             fail pending/run/test=reset_core,...: nothing fails under the pending row
             rxdsp-100:bench:run/test=reset_core,...: remove the row

All twelve runs passed for rxdsp-100, and the one failure is the pending row
of the mended run, which was then removed with rxdsp-100's rows for gate
simulation, coverage and mutants. Coverage and the mutant check then passed
at 10 ns for the first time (run m4). Sign-off run s13 judged rxdsp-100's
routed database of release 1.1 (r34) again, from commit ``57efc4f``, and
gave its first SIGNOFF PASS, with the recorded figures unchanged::

  PASS  bench        18 of 18 items passed, 112 s
  PASS  coverage     3 of 3 items passed, 172 s
  PASS  gatesim      24 of 24 items passed, 378 s
  PASS  mutants      2 of 2 items passed, 580 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS rxdsp-100: 31 passed; not applicable: frozen, rebuilt, levels

The scan run's new part (below) came after s13, and the release's whole
runs s14 and s15 judged both changes together (record "Release 1.1").

A second change: the scan run
-----------------------------

While the testbench was out of the lock, one more change strengthened it.
The mutant check had left a fault of the host domain's test mux alive since
the clock mux was rebuilt, because the scan run held every functional clock
still (record "Mutant check of the bench", m4 and m5). Commit ``da9e376``
changes only the scan run and what it needs:

=====================================  ==============================================================
Change                                 Reason
=====================================  ==============================================================
``functional_in_test``, and the        clk_sa and clk_sb may now start in test mode, once the scan
waits of ``clock_a`` and ``clock_b``   run sets the flag; functional runs are unchanged
falling half of ``clock_host``         drives only its mode's clock, so that clk_host is free for a
                                       process of its own in test mode
``clock_host_in_test``                 runs clk_host at 20 ns in test mode, on its own phase
testbench's ADC on clk_sa and clk_sb   follows those clocks only outside test mode, where it
                                       follows clk_scan as before
``timed_switch``                       a second CLK_SEL write of the same value ends when the switch
                                       is done, which gives its length in host cycles
second part of ``test_scan``           with the functional clocks running: register accesses, three
                                       points and a switch each way, whose lengths must equal those
                                       on clk_scan alone
comments of the clocks and of          no longer say that only clk_scan runs in test mode
``test_scan``
=====================================  ==============================================================

The first part of the scan run is as it was, so a block still on a
functional clock in test mode still stops there. The functional clocks
start at their usual offsets after a clk_scan edge, clear of the clk_scan
edges and the drive instants. At 11.111 ns clk_sa drifts through every
phase, and by calculation four of its edges in the run land on a drive instant of the
testbench. In the block clk_sa then reaches only the test mux's NAND, held
off by test_mode, and the testbench's ADC ignores it, so no verdict rests
on their order.

Weaknesses that remain
----------------------

Found while reading the testbench and left as they are, since no verdict
was seen to rest on them:

* One random stream serves the ADC, the monitor's random result_ready, the
  register master's scrambling of the port and the tests. In run ready the
  monitor and the master draw at the same drive instant, so which gets
  which value depends on process order. Only the stimulus changes.
* Waits that poll the monitor's state at a host edge (``wait_points``,
  ``wait_results_in_point``, the drain loop) return at that edge or the next.
  Later stimulus may shift by one host period.
* ``adc_on_b`` is written at host edges and read at sample clock edges, so
  with random phases one sample more or less may be sent around a switch,
  while the sequencer is stopped or the record in flight is discarded.
* A reset released on a sample clock edge (random phases) leaves its
  synchronizer one cycle earlier or later, which is legal and accepted.
* Some starts land on the host's falling edge, which nothing uses today.
* The fault of side B's test mux shows only in the switch's length in the
  scan run, since side B's gate stays closed in test mode.
