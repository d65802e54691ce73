Mutant check of the bench (runs m1 to m5)
=========================================

The sign-off's mutant check draws 30 mutants over the whole RTL and 20 more
in control logic, and the bench must catch 26 and 14 of them. Run m1, on
commit ``e2be1da``, caught 27 of 30 and 14 of 20, and left nine survivors.
We went through each of them against the interface specification, asking
what an integrator would see go wrong, and either added a test that shows
it or worked out why no input within the specification can show it. The
RTL stayed as frozen, and since the draw depends on the RTL's text alone,
m2 and m3 drew the same mutants as m1.

Runs
----

===  ============  ================  ==================  ==========================================
Run  Commit        All (of 30)       Control (of 20)     Change before the run
===  ============  ================  ==================  ==========================================
m1   ``e2be1da``   27 caught         14 caught           none, the bench as signed off
m2   ``17334df``   28 caught         14 caught           rounding case in bench run cases
m3   ``db064c5``   28 caught         14 caught           clock gate check added outside the bench
m4   ``a4aa68c``   27 caught         14 caught           rxdsp-100 at 10 ns, reset race of the bench mended
m5   ``da9e376``   28 caught         14 caught           scan run with the functional clocks running
===  ============  ================  ==================  ==========================================

m1 to m3 were ``signoff run signoff/rxdsp.toml --only mutants``, at four
threads, m4 was ``signoff run signoff/rxdsp-100.toml --only
design,bench,coverage,mutants -j 4`` and m5 rxdsp's ``--only mutants``
again, and each passed. In every run one more mutant of each group was
proved equivalent and replaced. Lines from the reports of m1 and m2:

.. code-block:: text

   m1  mutants all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   m2  mutants all  93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   m2  3,all,caught,"test=cases,seed=11,random_phase,no_clk_sb,verilator+rand+reset+1", ...

Survivors
---------

==========  ====================================================  =================================================  ====================
Survivor    Mutant                                                Test                                               Killed in
==========  ====================================================  =================================================  ====================
3 (all)     bit 1 of the first sum of sum_i in the phase          bench run cases, rounding case: b1's rotated I     m2
            stage's complex multiplier stuck at 1                 lies one below a rounding step at every harmonic
11 (all)    clk_core inverted at the gate cell of lane 2          ``make clock-gates``: every gated clock rises      survives (see below)
                                                                  only with its own clock
16 (all)    stage 1 of bit 3 of the FIFO's read pointer           none, no input within the specification shows it   survives
            synchronizer never reset
92 (ctrl)   the sequencer's job register loads when no job is     none, equivalent with five lanes                   survives
            announced
96 (ctrl)   u_phase.multiply_wave never reset                     none, equivalent                                   survives
99 (ctrl)   u_table_port.stored_host never reset                  none, no input within the specification shows it   survives
100 (ctrl)  table_pending_q inverted while no table access ends   none, no input within the specification shows it   survives
109 (ctrl)  u_capture_unit.fill_on never reset                    none, no input within the specification shows it   survives
110 (ctrl)  lane 1's gate enable held high (start | in_pass_q     ``make clock-gates``: a lane clock stops outside   survives (see below)
            stuck at 1)                                           its passes
==========  ====================================================  =================================================  ====================

Survivor 3 adds 2 to every rotated I sum, which changes a result only when
the sum lies within 2 of a rounding step, about one result in a million.
The new rounding case has constant samples, so every rotation of the record
gives the same dumps, and error terms searched so that the rotated I of b1
and the Q of a2 sit one below a step and the I of b2 on one, at each of its
three harmonics. Two points of it take bench run cases from 372 to 451 us of
simulated time, and the 12 runs together took 10.8 s of simulation on
``db064c5`` against 10.7 s on ``e2be1da`` (31 s for the whole bench check with
its build, within the 40 s that the sign-off allows).

Survivors 11 and 110 change no port in a zero-delay simulation. Lane 2 on
the falling edge takes each bus word and gives its dump half a cycle early,
with the same sums, and a lane gate that never closes only burns power.
They need a look at the gated clocks, so we first bound a monitor into the
gate cells from ``tb/``, but the sign-off's design check refuses that:

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design:
        tb/rxdsp_gate_monitor.sv:38 bind sky130_fd_sc_hd__sdlclkp_2

The monitors now form the project's own check ``make clock-gates``, which
runs the bench's workload and scan runs on behavioural cells and SRAMs of its
own. The sign-off's mutant count does not include it, so both stay
survivors there. Planted by hand in a scratch copy of the RTL (lane 2's
cell pin inverted, lane 1's enable term held high), each fails the check:

.. code-block:: text

   gated clock rose while its source clock was 0   (u_lane[2].u_unit.u_clock_gate)
   the lane's clock ran outside a pass             (u_lane[1].u_unit)

The check's own bad inputs fail in the same way (``--bad inverted``, every
gate cell on an inverted clock, and ``--bad open``, every lane gate held
open), and the RTL passes.

The other six cannot be caught by any test within the specification:

- 16: a synchronizer flop without reset still loads the read pointer at
  every clk_core edge. Both resets clear the read pointer at once, and the
  write side leaves reset only two clk_core edges later (or, in test mode,
  after a reset of at least 100 ns, which spans two clk_scan edges). The flop
  is 0 before it is next used.
- 99 and 109: the same holds for stored_host and fill_on, whose inputs are
  cleared by the core reset (fetched_host, and run through CONTROL). clk_core
  stops during the core reset, but it restarts with two edges before the
  core leaves reset, and a host reset does not reach them.
- 96: multiply_wave is set to 0 together with multiply_run at each rotor
  result and used only while multiply_run is high.
- 92: the job register then loads in the cycle before the announcement, at
  read address 254, with the same pass harmonic, point number and settings,
  since a swap never falls inside a pass. The table port reads it only with
  job_valid, and with five lanes there is no second job in a pass.
- 100: table_pending_q then toggles while it waits, so a new access may
  start a cycle sooner. It matters only if a table access cut off by a host
  reset outlives the reset. Even behind a prefetch such an access is written
  within nine core cycles of its request, and the next request reaches the
  core after at least 100 ns of reset and two synchronizers (13 core cycles
  at 64 MHz). In test mode, where both sides run on clk_scan and the resets
  pass straight through, it comes one edge after the write at the soonest.

What was run
------------

The bench check (``--only design,bench``) passed all 12 runs on ``17334df``
and ``db064c5``. Coverage (``--only coverage``) did not move:

===========  =====================  =====================
Commit       Lines                  Branches
===========  =====================  =====================
``e2be1da``  97.07% (993 of 1,023)  97.22% (524 of 539)
``17334df``  97.07% (993 of 1,023)  97.22% (524 of 539)
``db064c5``  97.07% (993 of 1,023)  97.22% (524 of 539)
===========  =====================  =====================

The model check passed with the new case (11 checks), and the other cases
regenerate unchanged.
``make clock-gates`` passed on the RTL and failed on both bad inputs.
Gate-level simulation and the rest of the sign-off were not run, and the
clock gate check runs on the RTL only.

A survivor since the clock mux's change (m4, m5)
-------------------------------------------------

The clock mux was rebuilt out of NAND stages after m3 (commit ``68afde6``),
and since the draw depends on the RTL's text, the "all" group then drew a
new mutant 5: the select of the host domain's test mux stuck at 0 at its
functional NAND (``u_host_test_mux.u_functional``, pin A_N). In test mode the
host domain then runs on clk_host OR clk_scan. Every later run caught 27 of
30, release 1.0's s5 and release 1.1's s9 and s11 included, while the README
went on quoting m3's 28. The survivor was not listed until m4, which drew it
again on rxdsp-100 at 10 ns, once the testbench's reset race had been mended
(record "The testbench's reset race at 10 ns").

An integrator sees this fault. A chip that leaves clk_host or a sample
clock running during scan test gets a host port and a core that take extra
clock edges. The testbench held every functional clock still in test mode,
so it could not show it. Its scan run now keeps its first part as it was,
then starts clk_sa, clk_sb and clk_host at their own periods and runs
register accesses, three more points and a switch each way, whose length in
host cycles must equal the same switch on clk_scan alone (10 cycles each
way). The run grew from 408 to 534 us of simulated time.

Planted by hand in scratch copies of the RTL, each in the same place as the
mutant (the functional NAND's A_N tied low, the test NAND unchanged), each
copy passed the old testbench and failed the new one at 10 and 11.111 ns:

.. code-block:: text

   host test mux  ERROR 470007.900 ns: result 30003907db has tag point 1, wave 2, harmonic 1;
                  expected point 9 (mod 8 = 1), wave 1, harmonic 1   (20 errors)
   side A's mux   ERROR 437907.900 ns: point 9, harmonic 1, wave a1 (result 0): got 200000009e; ...
   side B's mux   ERROR 474307.900 ns: a switch to side B took 8 host cycles with the functional
                  clocks running, 10 without   (2 errors)

Side B's fault shows only in the switch's length, since in test mode side
B's gate stays closed. m5 then caught mutant 5 in the scan run and left the
other eight survivors above::

  m4  mutants all       90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
  m5  mutants all   93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
  m5  5,all,caught,"test=scan,seed=12,test_mode", rtl/rxdsp_clock_select.sv:15: ...

m4 also judged rxdsp-100's coverage at 10 ns for the first time, 97.07% of
lines (993 of 1,023) and 97.22% of branches (524 of 539), as at 11.111 ns.
The planted copies were built and run outside the repository, and no
gate-level run of the new part was made before the whole sign-off runs of
release 1.1 (record "Release 1.1").

rxdsp-eco1 (sign-off run s24)
-----------------------------

rxdsp-eco1's draw comes from its patched RTL, so it differs from the bases'
in the host port and the core registers. s24 caught 27 of 30 of the "all"
group (2 proved equivalent) and 14 of 20 of the control group (1 proved
equivalent). Its survivors are those of the bases, and one more::

  1,all,survived,,".../rxdsp_host_port.sv:150: u_host.addr_q[6] stuck at 0 in
    'ADDR_POINT_COUNT: local_rdata[15:0] = point_count_q;', in the logic of
    u_host.local_rdata (...)"

The mutation sits on input bit 6 of an equality compare.

The mutated netlist of s24 decodes address 0x004 with two compares, and the
mutated one selects only bits 15:12 of the read data (the other gives bits
11:0). With the fault, a read of 0x044 returns POINT_COUNT's bits 15:12,
which stay 0 until 4,096 points have completed, some 17 million core
cycles, far beyond any bench run. The regs run reads 0x044 after three
points and gets 0 either way. An RTL copy in which the whole decode of
0x004 ignores address bit 6, built and run outside the repository with the
patched bench, fails the regs run: 0x044 reads 0x00000003. No test was
added for the survivor; a test would need the point count above 4,095.
