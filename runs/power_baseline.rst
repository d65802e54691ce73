Power of rxdsp at release 1.2
=============================

Revision 2 is to be laid out for power, so we first broke down where
rxdsp's power goes and how far the flow's own figures lie from sign-off's.
Sign-off run s28 is ``signoff run signoff/rxdsp.toml --only power,ir`` on
the release 1.2 build of commit ``00882d8`` (layout r44, whole sign-off run
s22), with an output folder of its own. It gave s22's figures exactly, and
its per-instance table is the same as s22's byte for byte.

Workload and activity
---------------------

The power comes from the bench's workload run (``test=workload seed=1``) on
the routed netlist: 732,887.9 ns at clk_sa's 11.111 ns, mode func_a, corner
tt_025C_1v80, with points of 4,096 core cycles. The simulation gave the
activity of 100% of the 207,823 pins that the power check counts, clock pins
included, against the specification's 95%. It runs without cell delays, so
glitches are not counted.

Breakdown
---------

``scripts/power_breakdown.py`` classes every instance of the sign-off's
table by its cell and its place in the netlist, and fails on an instance
that fits no class (``make power-breakdown``, and ``make
power-breakdown-bad`` on a copy with an invented cell). Its output on s28,
in mW:

=========================  ======  =========  =========  =======
Class                      Count   Internal   Switching  Total
=========================  ======  =========  =========  =======
clock tree                 756     4.959      10.002     14.961
clock gates                7       0.038      0.035      0.073
clock mux chain            14      0.023      0.025      0.048
flops and latches          7,735   22.373     1.866      24.239
hold buffers               120     0.002      0.001      0.003
repair buffers             8,603   0.854      4.657      5.511
logic                      37,227  3.522      5.144      8.666
spare cells                648     0.202      0.000      0.202
SRAMs, Liberty             8       38.213     0.192      38.539
SRAMs, 8 mW allowance      8                             64.000
total                                                    156.242
=========================  ======  =========  =========  =======

The sign-off's own groups read 15.081 mW clock, 24.441 sequential, 14.181
combinational and 102.539 macro. So 53.703 mW is in the standard cells and
102.539 mW in the SRAMs, of which 64 mW is the flat allowance of the
specification's limits. Leakage is 0.134 mW, all of it in the SRAMs.

The SRAM figures rest on the macros' typical-only Liberty view and are
estimates. That view charges 13.81 pJ for every edge on clk0 and clk1 of a
2 KB macro and 9.59 pJ on the 1 KB macro, whether the port is selected or
not, so each table burns 4.97 mW (3.45 mW for the phase table) although it
is read about 40 times in a 4,096-cycle point. The three tables take
13.43 mW this way, which is what revision 2's clock gates go after. The tree
cells that clock the tables alone draw only 0.063 mW.

By unit, the lanes take 3.8 to 4.1 mW each, the result FIFO 4.9 mW (its
1,280 storage flops run every cycle), the dump buffer 1.8 mW, and the
capture unit 4.4 mW outside its SRAMs, most of it in the buffers of the five
read buses. Cells that the flow added with flat names go to the unit that
their loads reach.

Flow against sign-off (r44 against s22)
---------------------------------------

Revision 2's repairs and guards are set from how far the flow's figures on
r44 lay from s22's. The flow's figures are its own extraction of the routed
layout (``build/flow/timing/6_final``), and at the tree stage its placement
estimate, run again on r44's tree database. The slew and capacitance rows
are the worst pin of each, at ss in func_a.

===============================  =================  =================  ===========
Figure                           Flow               Sign-off           Difference
===============================  =================  =================  ===========
setup func_a, ss                 +0.889 ns          +0.945 ns          +0.056 ns
setup func_b, ss                 +4.420 ns          +4.387 ns          -0.033 ns
setup scan_shift, ss             +21.403 ns         +21.412 ns         +0.009 ns
hold, ff, worst of all modes     +0.128 ns          +0.130 ns          +0.002 ns
worst slew                       0.675 ns (logic)   0.434 ns (SRAM)    see below
capacitance at the phase table   16.9 fF            18.33 fF           +8.5%
clk_core insertion from clk_sa   3.057 ns (tree)    3.156 ns           +0.099 ns
                                 3.034 ns (routed)                     +0.122 ns
===============================  =================  =================  ===========

Setup and hold agree within 60 ps. Sign-off's capacitance at the worst pin
(``u_phase_table.u_macro/dout0[6]``, limit 27.56 fF) is 8.5% above the
flow's, so a net that the flow repairs to exactly its limit would fail at
sign-off, and revision 2's repairs stop at 90% of each limit. The flow's
worst slew (0.675 ns of 0.75 at a logic input) is not among sign-off's
worst pins, whose top is 0.434 ns at an SRAM address pin, so slew has more
room at sign-off than the flow shows. The insertion delay that the
project's clock check reads on the routed database, with sign-off's
parasitics, is 0.099 ns above the flow's figure at the tree stage, which is
the correction that revision 2's attempts are judged by after the tree.

Not checked
-----------

The workload's activity is that of one bench run. No other run's power was
computed, and glitch power is not counted. The breakdown's units for cells
with flat names follow a rule of the script (loads first), not the RTL.
