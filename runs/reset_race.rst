Reset race on the routed netlist
================================

A reset of one domain clears the running domain's side of every crossing.
When that clear falls between the running domain's clock edges, a flop it
clears can feed, through logic, flops of that domain that the reset leaves
alone, and a clock edge that comes while the change is still travelling
loads some of them and not others. In the RTL of commit ``6d6ab9b`` the
crossing clears asserted at once from the pin, so the enables and handshake
flops of the FIFO, the core registers and the host port could change at any
moment of the other clock. The mended RTL asserts them on edges of the
running domain's clock, and the synchronizers of the FIFO's write pointer
and of the point-done toggle have a third stage. A zero-delay simulation
gives every flop the reset at the same instant, so we checked both designs
on their routed netlists with delays.

The testbench (``make reset-race``)
-----------------------------------

The testbench runs the routed netlist with the kit's cell models, SDF delays
and no timing checks, and sweeps the assertion of one reset over one cycle
of the other domain's clock, in 0.05 ns steps from half a cycle before the
event's clock edge at its pin to half a cycle after it. It judges each trial
at the ports only. Flops of the netlist are read to find the event and to
confirm its edge once per run, never to judge a trial.

====  ===============================  =====  =========  ==================================================
Case  Event                            Reset  Swept      Passes when
====  ===============================  =====  =========  ==================================================
1     FIFO full, a pass waiting (H=1)  host   clk_core   the first result is the waiting point's, points
                                                         continue whole and in order, and once stopped and
                                                         drained the results equal 4 x POINT_COUNT
2     FREQ, SETUP, COMMIT or CONTROL   host   clk_core   the register reads back whole old or whole new,
      write performed                                    COMMIT's sequence number is 7 or 8 and the next
                                                         point has the H of that set (1 or 8)
3     table write performed            host   clk_core   the next table read and CORE_STATUS read are
                                                         answered, and the word is whole old or whole new
4     CLK_SEL read answered            core   clk_host   no reg_ack is seen a whole cycle after the pin
                                                         fell, and the read returns CLK_SEL, not ID
4     point done counted               core   clk_host   POINT_COUNT rises by exactly one and keeps that
                                                         value after the core restarts
====  ===============================  =====  =========  ==================================================

In every case the next access must be answered, and while a pin has been
low since the last clk_host edge result_valid must be low, and reg_ack too
for the host reset. The host's reset is the same pin, so reg_req falls with
rst_host_n. The count case races the first count that carries into bit 2,
so that a count loaded in part can show. A failed trial is followed by both
resets before the next one.

Both netlists came from the flow's routed result, and their SDF from the
flow's extracted parasitics of mode func_a at the slow corner
(ss_100C_1v60), written by ``scripts/switchover/write_sdf.tcl``. Each run
took four simulations at a time on one thread each.

Before and after
----------------

=================  ==========  ==========================  ==========================
Case               Trials      Commit 6d6ab9b              Mended RTL
=================  ==========  ==========================  ==========================
1 fifo             222         8 failed                    0 failed
2 write            888         28 failed                   0 failed
3 table            222         7 failed                    0 failed
4 clk_sel          400         51 failed                   0 failed
4 count            400         152 failed                  0 failed
run time                       1,776 s                     1,736 s
verdict                        FAIL                        PASS
=================  ==========  ==========================  ==========================

The netlist of commit ``6d6ab9b`` showed every case of the fault. Lines from
its report::

  full at -4.706 ns: result 1 has point 5 wave 0 harmonic 1, expected point 4 wave 0 harmonic 1 of 1
  SETUP at -2.255 ns: 0x102 reads 0x00000707 after the write cut off, old 0x00000000, new 0x001f0f07
  FREQ at -1.655 ns: 0x101 reads 0x111f1f07 after the write cut off, old 0x00000000, new 0xffffffff
  COMMIT at -1.956 ns: after the commit cut off the sequence number is 11
  ERROR1 at -0.556 ns: no reg_ack for a read of 0x664 after 201 cycles
  read at -2.550 ns: reg_ack for 0x002 rose while rst_core_n was low; the CLK_SEL read returned 0x02000000
  point at -2.800 ns: POINT_COUNT went from 0x0003 to 0x0005 across the core reset

Its failing offsets, in ns from the event's clock pin edge:

=======  ====================================  =====================================================
Case     Offsets                               Outcome
=======  ====================================  =====================================================
fifo     -4.706 to -4.555, -4.305 to -4.155    the waiting point never came, the next one did
write    SETUP -2.355 to -1.655, FREQ -1.806   shadow registers and the committed sequence number
         to -1.606, COMMIT -2.005 to -1.655    loaded in part
table    -0.556 to -0.255 (7 trials)           the register port stopped answering from 0x100 up
                                               until the core reset
clk_sel  -2.550 to -0.050 (51 trials)          reg_ack a whole cycle after the pin fell, and at
                                               -2.550 a word that was neither ID nor CLK_SEL
count    -10.000 to -2.950 (142 trials)        the point was not counted
count    -2.900 to -2.450 (10 trials)          POINT_COUNT loaded in part (0x0003 to 0x0001 or
                                               0x0005)
=======  ====================================  =====================================================

In cases 1 to 3 and in the count's narrow band the windows are 0.15 to
0.7 ns wide, so a step of 0.05 ns places four or more trials in each. The
other failures of the old netlist are not races. Its host port still
answered a CLK_SEL read at a clk_host edge up to 2.5 ns after the pin fell, and its
clear of the point-done synchronizer dropped a count whose toggle had
already reached the last stage.

The mended netlist passed all 2,132 trials::

  1     FIFO full, a pass waiting                      host   clk_core 11.111 ns     222       0
  2     FREQ, SETUP, COMMIT, CONTROL write performed   host   clk_core 11.111 ns     888       0
          passed: COMMIT taken 222, CONTROL taken 222, FREQ taken 222, SETUP taken 222
  3     table write performed                          host   clk_core 11.111 ns     222       0
  4     CLK_SEL read answered                          core   clk_host 20.000 ns     400       0
  4     point-done counted in POINT_COUNT              core   clk_host 20.000 ns     400       0
  Verdict: PASS

Every raced write and table write was taken on the mended netlist, because
its clear reaches the core's side of the crossing on the second clk_core
edge after the pin, after the write's own edge at every offset of the
sweep. Every CLK_SEL read was held through the reset and answered after it
with CLK_SEL's value, and every raced count was counted once.

``make reset-race-bad`` with the netlist and SDF of commit ``6d6ab9b`` ran
the table, CLK_SEL and count cases at 0.25 ns in 125 s and failed as it
must, with 43 of 204 trials failed (2 table, 10 CLK_SEL, 31 count).

What went unchecked
-------------------

The committed frequency word, frequency point and grid setting of a COMMIT
are not visible at the ports, so case 2 judges a commit by its sequence
number and by the H of the next point. The same enable loads the FREQ and
SETUP shadows, which the FREQ and SETUP trials read back whole. A CLK_SEL
write raced by the host reset was not swept, since CLK_SEL holds one bit
and cannot be half written. Only clk_sa at 90 MHz and the slow corner were
run. An earlier run of the old netlist, before the count case raced a
count that carries, saw only lost counts there, since a count from 0 to 1
changes one bit.

A point done just before a core reset is not counted in either design. On
the mended netlist, a copy of the testbench aligned on the first stage of
the point-done synchronizer, outside the repository, lost the count for
every reset from 70 ns to 40 ns before the counting edge in 2.5 ns steps,
while the toggle was still in the first two stages, and counted it from
37.5 ns on. The interface specification now states it in section
"Resets": a point done less than five clk_host cycles before rst_core_n
falls may not be counted, and its results are discarded by the same reset.

The runs above used the flow's parasitics and were started by hand with
the same script, before sign-off had run on the new layout. ``make
reset-race`` takes its SDF from sign-off's parasitics instead. After
sign-off run s72 it ran on release 1.6's rxdsp (layout r114) in 1,888 s and
passed every trial::

  reset_race: PASS, fifo 222 trials 0 failed, write 888 trials 0 failed, table 222 trials 0 failed,
  clk_sel 400 trials 0 failed, count 400 trials 0 failed

It was not run on the other five designs. rxdsp-100 and rxdsp-eco1 carry
rxdsp's reset RTL, and the patches of the revisions change neither the
reset synchronizers nor the clears of the crossings.
