Hold repair and func_a setup (run r19)
======================================

The specification names a known risk: hold repair for func_b and scan_shift
can cost func_a setup. The flow repairs timing twice, behind the clock tree
(``flow/post_cts.tcl``) and in its own global route stage, each time on the
implementation constraints at the slow and fast corners with a hold margin
of 0.15 ns. Those constraints time every clock at once with test_mode and
scan_en free, and they disable side B's clock gate, so clk_sb never reaches
clk_core and the repair sees the core only on clk_sa (and on clk_scan). We
measured on r19, the build that sign-off run s3 judged, what the repair
added, what it cost func_a, and how func_b's hold is closed without it.

What the repair added
---------------------

Each repair fixes setup first, by sizing alone in r19, and then hold. The
hold buffers are the cells named ``hold*``. We timed the database of each
stage with the func_a constraints at the slow corner and placement
parasitics, once as saved and once with the hold buffers taken out and
their loads put back on the nets that fed them, which is the state between
the two repairs.

======================  ============  ==========  ====================  ===================
Stage                   Hold buffers  Area (um2)  func_a setup before   func_a setup after
======================  ============  ==========  ====================  ===================
behind the tree         141           793.3       0.830 ns              0.830 ns
global route            52 more       207.7       0.945 ns              0.945 ns
final layout            193           1,008.5     -                     0.869 ns (0.922 s3)
======================  ============  ==========  ====================  ===================

The global route stage's figures take out all 193 buffers. The stage also
resized 8 of the first 141, which then took 800.8 um2. The 193 buffers are
0.18% of r19's 567,145 um2 of standard cells. The final setup figure is the
flow's own, with extracted parasitics, and s3's comes from sign-off's
extraction.

Hold repair cost func_a nothing. No hold buffer sits on a path near the
critical one: at the tree stage the least setup slack through any hold
buffer is 8.824 ns in func_a at the slow corner, and 5.049 ns after global
routing. In the flow's logs the setup repair
ended at 0.830 ns behind the tree and at 0.893 ns after global routing, on
all clocks of the implementation constraints, and the global route stage's
metrics give 0.893 ns again after its hold repair. The buffers' use shows at
the fast corner, where func_a's hold at the tree stage would be 0.069 ns
without them and is 0.150 ns with them.

func_b hold
-----------

In func_b clk_core comes from clk_sb through side B's test mux, gate and the
OR, and below the OR it is the same tree. For a path between two clk_core
registers the clock path down to the OR is common to launch and capture and
drops out of the hold check, so such a path has the same hold slack in both
modes, and the repair on clk_sa covers func_b too. We compared the hold
slack of every endpoint in s3's func_a and func_b timing. At ff 15,878
endpoints are timed in both modes, and all but 332 agree within 2 ps (403
at ss). The paths that differ are:

- The first stage of ``u_side_sync``, which takes side B's gate state
  (``u_clock_mux.open_b_q``) into the core. In func_b both ends run on
  clk_sb and it is timed in full, while func_a and the implementation
  constraints treat it as a crossing without a hold check. The repair sees
  it only on clk_scan, where both ends are clocked through the test muxes,
  and it needed no buffer.
- The SRAMs' read data into the capture and table registers. The macros
  give their data after the falling edge, so their hold slack follows the
  half period and is about 2.25 ns larger in func_b.
- The sample inputs, whose budgets count from clk_sb's mean arrival in
  func_b. Their hold slack differs by less than 4 ps.

s3 measured func_b hold in all three corners, with these results:

====================================================  ==========  ==========
func_b hold slack in s3                               ff (ns)     ss (ns)
====================================================  ==========  ==========
worst, ``reg_addr[4]`` to ``u_host.addr_q[4]``        0.119       0.467
``u_side_sync`` first stage, func_b only              0.427       1.452
the same path on clk_scan, scan_shift                 0.388       1.323
====================================================  ==========  ==========

The worst path is a clk_host input and is the same in func_a. The flow's own
timing of the final layout gives func_b 0.130 ns of hold at ff and 0.480 ns
at ss.

Redoing the figures
-------------------

On a build that has been through ``make grt``, ``make hold-cost`` writes
``build/flow/timing/STAGE/hold_cost/MODE.CORNER.txt`` for both stages and
both functional modes at ss and ff. Its lines give the table above::

    hold buffers 141, 793.3 um2
    with the hold buffers: setup wns 0.830 ns, hold worst 0.437 ns
    least setup slack through a hold buffer 8.824 ns, at hold14950
    without them (141 taken out, 0 kept): setup wns 0.830 ns, hold worst 0.253 ns

For another build, ``HOLD_RESULTS`` names its results folder. A rebuild of
the current commit through global routing gave the same lines to the last
digit as r19's own databases. The counts of hold buffers are also the flow's
metrics ``cts__design__instance__count__hold_buffer`` in ``4_1_cts.json``
and ``globalroute__design__instance__count__hold_buffer`` in
``5_1_grt.json``, and the tools README, section "Hold repair in the logs",
gives the lines of the repair logs. The comparison of func_a and func_b
comes from sign-off's timing tables, after a whole sign-off run::

    cd build/signoff/rxdsp/timing
    for corner in ff_n40C_1v95 ss_100C_1v60; do
      awk -F'\t' '$1 == "slack" && $2 == "min" && $3 == "hold" {
          if (FILENAME ~ /func_a/) a[$6] = $5; else b[$6] = $5 }
        END { for (e in b) { if (!(e in a)) print "func_b only", b[e], e
                             else if (b[e] - a[e] > 0.002 || a[e] - b[e] > 0.002) n++ }
              print n, "endpoints differ by more than 2 ps" }' \
        func_a/$corner/sta.tsv func_b/$corner/sta.tsv
    done

which printed for s3::

    func_b only 0.427463 u_side_sync.stage1_q$_DFF_PP0_/D
    332 endpoints differ by more than 2 ps
    func_b only 1.451895 u_side_sync.stage1_q$_DFF_PP0_/D
    403 endpoints differ by more than 2 ps

Open points
-----------

The figures before hold repair are a reconstruction. The flow saves no
database between its setup and hold repairs, so the buffers were taken out
of the saved one, and the hold repair's own sizing (11 cells after global
routing) stays in. At the tree stage the repair counted 7,195 endpoints
below its margin, the worst at -3.913 ns, while the same stage timed afresh
on the implementation constraints without the buffers has a worst hold of
-0.022 ns at ff (``flow/hold_cost.tcl`` with ``constraints/rxdsp.sdc`` as
its mode's constraints). The repair works in the flow's session, which read the
constraints a second time on top of those saved at placement, and we have
not traced the difference.

Nothing in the flow repairs the ``u_side_sync`` path on clk_sb. It met hold
by 0.427 ns in r19, and a later layout relies on sign-off's func_b timing to
catch a miss there. Paths through the SRAMs rest on their typical-only
Liberty, so their figures are estimates.
