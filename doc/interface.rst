rxdsp interface
===============

This is what an integrator and a testbench see of ``rxdsp``: its ports, the
register port and its registers, the result stream, the resets, and the
outcome wherever two requests meet on one address or resource. The numeric
formats are in the implementation plan, section "Numbers and formats".

Ports
-----

=================  =========  =====  ========  ==================================================
Port               Direction  Bits   Clock     Function
=================  =========  =====  ========  ==================================================
clk_sa             in         1      -         sample clock A, 90 MHz
clk_sb             in         1      -         sample clock B, 64 MHz, asynchronous to clk_sa
clk_host           in         1      -         host clock, 50 MHz, asynchronous
clk_scan           in         1      -         scan clock, 20 MHz, from a test pin
rst_core_n         in         1      async     core reset, active low
rst_host_n         in         1      async     host reset, active low
sample_a1          in         14     selected  wave a1, signed
sample_b1          in         14     selected  wave b1, signed
sample_a2          in         14     selected  wave a2, signed
sample_b2          in         14     selected  wave b2, signed
sample_comb        in         14     selected  phase reference comb, signed
sample_valid       in         1      selected  the five samples are valid in this cycle
result_valid       out        1      clk_host  result_data holds a result
result_ready       in         1      clk_host  the host takes the result in this cycle
result_data        out        40     clk_host  {tag[7:0], Q[15:0], I[15:0]}
reg_req            in         1      clk_host  request, four-phase
reg_ack            out        1      clk_host  acknowledge, four-phase
reg_write          in         1      clk_host  1 for a write
reg_addr           in         12     clk_host  word address
reg_wdata          in         32     clk_host  write data
reg_rdata          out        32     clk_host  read data, valid while reg_ack is high
test_mode          in         1      static    1 in scan test
scan_en            in         1      clk_scan  1 in scan shift
scan_in            in         6      clk_scan  scan chain inputs
scan_out           out        6      clk_scan  scan chain outputs, 0 unless test_mode is 1
=================  =========  =====  ========  ==================================================

"Selected" is the sample clock that the clock mux runs on, clk_sa or clk_sb.
The ADC interface must drive the samples from the same clock that CLK_SEL
selects. test_mode and scan_en are 0 in functional operation.

Register port
-------------

A transfer is a four-phase handshake on clk_host. The host raises reg_req
with reg_addr, reg_write and reg_wdata, and holds all of them until reg_ack
rises. For a read, reg_rdata is valid while reg_ack is high. The host then
drops reg_req, and the block drops reg_ack one or more cycles later. A new
request may start once reg_ack is low. The block samples the port in
registers at the pins. A host register access is answered on clk_host, and a
core register or table access crosses to clk_core and back. On idle tables,
with reg_req dropped as soon as reg_ack is seen, an access takes at most the
clk_host cycles below, counted from the edge that raises reg_req to the edge
that sees reg_ack high, and to the edge that sees it low again (make
latency):

==============  ==================  ==========  ================
Access          clk_core            To reg_ack  With the release
==============  ==================  ==========  ================
host register   clk_sa or clk_sb    3           6
core register   clk_sa, 90 MHz      8           11
core register   clk_sb, 64 MHz      9           12
table read      clk_sa, 90 MHz      11          14
table read      clk_sb, 64 MHz      13          16
table write     clk_sa, 90 MHz      10          13
table write     clk_sb, 64 MHz      12          15
==============  ==================  ==========  ================

A CLK_SEL write may also wait for an earlier switch (see Changing the sample
clock), and a table access for the prefetch (see Tables).

Writes to read-only addresses, reads of write-only addresses and accesses to
unmapped addresses are acknowledged. Such a read returns 0 and such a write
changes nothing. Addresses below 0x100 are host registers, and all others are
served by the core.

Registers
~~~~~~~~~

=============  ============  ======  ===========  ==============================================================
Address        Name          Access  Domain       Contents
=============  ============  ======  ===========  ==============================================================
0x000          ID            R       host         0x52584453
0x001          CONFIG        R       host         [3:0] number of lanes L, [11:8] design revision, [12] 64 grid settings
0x002          CLK_SEL       RW      host         [0] sample clock, 0 for clk_sa, 1 for clk_sb
0x003          HOST_STATUS   R       host         [0] core in reset, [1] side A running, [2] side B running
0x004          POINT_COUNT   R       host         [15:0] points completed since the host reset
0x100          CONTROL       RW      core         [0] run
0x101          FREQ          RW      core         frequency word, shadow
0x102          SETUP         RW      core         [2:0] harmonics minus 1, [11:8] frequency point, [21:16] grid setting, shadow
0x103          COMMIT        W       core         any write commits the shadow settings
0x104          CORE_STATUS   R       core         see below
0x105          POINT_INFO    R       core         [15:0] last point started, [31:16] first point of the sequence in CORE_STATUS[11:8], 0x0000FFFF until the first point after the core reset starts
0x108-0x10F    PSI           R       core         unwrapped psi(k) of harmonic k = 1 to 8, sign-extended from 20 bits
0x400-0x5FF    ERROR0        RW      core         error table of port 1
0x600-0x7FF    ERROR1        RW      core         error table of port 2
0x800-0x9FF    PHASE         RW      core         phase table, 0x900-0x9FF on revision 3 only
=============  ============  ======  ===========  ==============================================================

Bits that this section does not name read 0, and writes to them are ignored.
A write of CONTROL.run = 1 while run is 1 changes nothing but CORE_STATUS[12],
and the capture and the points go on.

CONFIG[12] reads 1 when the phase table holds 64 grid settings, and 0 on
revisions 0 to 2. The grid setting is SETUP[21:16] on revision 3. On
revisions 0 to 2 it is SETUP[20:16], and bit 21 is not stored and reads 0.

CORE_STATUS holds [0] run, [1] busy (a point is being processed or its
results are still in post-processing), [2] capturing (1 while the sequencer
runs and the free record is not yet full, whether or not samples are valid,
and 0 while a full record waits or the sequencer is stopped), [3] the running
side as the core sees it (0 for A, 1 for B), [7:4] the commit sequence number
of the committed set, [11:8] the sequence number of the last point started,
and [12] stalled, on revision 1 and later.

CORE_STATUS[12] reads 1 once a pass has had to wait for room in the result
FIFO, which happens only when the host does not take results as fast as
they come. A point then takes longer than the 4,096 cycles given under
Results. The bit stays 1 through later points until the core reset or a
write of CONTROL, with any data, clears it. It is read-only, and the host
reset leaves it alone. It tells whether any pass has waited since the last
clear, not which point was stretched, since the next point's first pass can
wait before software reads it.

Design revisions
~~~~~~~~~~~~~~~~

CONFIG[11:8] tells software which revision of the block it talks to, and
CONFIG[12] whether the phase table holds 64 grid settings. Apart from
CORE_STATUS[12], SETUP[21] and the PHASE window, every register reads the
same on all of them.

=============  ========  ================  ==========  ===================================================
Design         Revision  CORE_STATUS[12]   CONFIG[12]  Notes
=============  ========  ================  ==========  ===================================================
rxdsp          0         always 0          0           release at 90 MHz
rxdsp-100      0         always 0          0           100 MHz speed grade of the same RTL
rxdsp-eco1     1         stalled           0           rxdsp's base layers with a metal-only change
rxdsp-r2       2         stalled           0           full-mask revision with the tables' SRAM clocks gated
rxdsp-compact  2         stalled           0           rxdsp-r2's RTL on a smaller outline
rxdsp-grid64   3         stalled           1           revision 2 with a phase table of 64 grid settings
=============  ========  ================  ==========  ===================================================

On revision 0 a point stretched by a slow reader cannot be told from one
that was not. Revisions 1 and 2 behave the same at the ports and registers.
They differ in test: on revision 1 the stalled bit is held in a spare
register that is in no scan chain, and on revision 2 it is an ordinary
register in one of the six chains (see Test mode).

Revision 2 stops the clock of each table SRAM port in every cycle in which
that port is not accessed, which software cannot see. A table word reads
back as written, and every point uses the table words as on revision 0.

Revision 3 is revision 2 with the phase table doubled to 512 words, so that
SETUP[21:16] selects one of 64 grid settings and PHASE covers 0x800-0x9FF.
Each table is served on one SRAM port, which software cannot see, since host
reads already wait for the prefetch on revision 2 (see Tables). The stalled
bit and the scan behaviour are as on revision 2. Software that writes a grid setting above
31 must first see CONFIG[12] = 1. On revisions 0 to 2 such a setting keeps
only bits 20:16, and a table write to 0x900-0x9FF is dropped.

The shadow and committed settings, CONTROL, the commit sequence number and
PSI are cleared by the core reset. The tables are not cleared by any reset.
PSI(k) is written as each harmonic of a point is processed, so once a point
is done it holds that point's values for its harmonics.

Tables
~~~~~~

The tables hold the calibration that each point reads. The host writes them
while the sequencer is stopped or while points run, and can read every word
back. No reset clears them.

======  ===========  ========================================  ===============================  ====================
Table   Addresses    Word address                              Word                             Prefetch reads a job
======  ===========  ========================================  ===============================  ====================
ERROR0  0x400-0x5FF  {freq point[3:0], k-1[2:0], term[1:0]}    {Q[15:0], I[15:0]} of port 1     4
ERROR1  0x600-0x7FF  {freq point[3:0], k-1[2:0], term[1:0]}    {Q[15:0], I[15:0]} of port 2     4
PHASE   0x800-0x9FF  {grid[5:0], k-1[2:0]} on revision 3,      {gain[15:0], phase[15:0]}        1
                     {grid[4:0], k-1[2:0]} on revisions 0-2
======  ===========  ========================================  ===============================  ====================

Terms 0 to 3 are e00, e01, e10 and e11. On revisions 0 to 2 the phase table
ends at 0x8FF. On revision 3 the phase word of grid setting 40 and harmonic
3, for example, is at 0x800 + 40 x 8 + 2 = 0x942.

For each harmonic of a point the core prefetches its words into a bank. The
sequencer announces a job at read address 256 of the pass in which the
harmonic's comb is dumped, and the table port reads the job's four error
terms of each port in four consecutive cycles of clk_core, with the phase
word in the first of them. A job announced while another is being read
follows right behind it. Prefetch reads take priority. A host access waits
until no prefetch read is due on any table and then takes its port in the
next free cycle, writes and reads in the order in which they arrive.

On revisions 0 to 2 host writes use port 0 with the prefetch and host reads
use port 1. On revision 3 each table is served on port 0 alone, prefetch
reads, host writes and host reads alike, and port 1 is tied off. Either way
a host read waits for the prefetch reads as a write does, so the wait below
holds on every revision.

With five lanes a pass completes one harmonic, so one job comes every 512
cycles. With six lanes a pass can complete two, and their jobs are announced
in consecutive cycles, so their reads run back to back. A host access
therefore takes its port at most this many clk_core cycles later than on an
idle table:

======  ==============  ==============  ====================================
Lanes   Jobs a pass     Longest wait    At 90 MHz and at 64 MHz
======  ==============  ==============  ====================================
5       1               4 cycles        44.4 ns, 62.5 ns
6       1 or 2          8 cycles        88.9 ns, 125.0 ns
======  ==============  ==============  ====================================

The wait is the same for ERROR0, ERROR1 and PHASE. On clk_sb it adds at
most four clk_host cycles to a table access with five lanes and seven with
six lanes. The outcome where prefetch and host accesses meet is given
under Where requests meet.

Changing settings
~~~~~~~~~~~~~~~~~

Write FREQ and SETUP in any order, then COMMIT. Each commit increments the
commit sequence number (modulo 16). The committed set is latched with each
record when its capture starts, so a point uses the settings of its record.
To find the first point of a new set, wait until CORE_STATUS[11:8] equals the
new sequence number and read POINT_INFO[31:16]. A commit that lands while a
record's capture starts is taken either by that record or by the next one,
never in part.

Changing the sample clock
~~~~~~~~~~~~~~~~~~~~~~~~~

Write CONTROL.run = 0, switch the ADC interface and write CLK_SEL, wait until
HOST_STATUS shows the new side running and the old one stopped, and write
CONTROL.run = 1. Stopping halts the capture at once and discards every record
whose processing has not begun. A point already being processed completes on
whichever clock runs. Starting again captures a new record with the settings
committed by then. If the running side changes while the sequencer runs, the
capture discards a record that is not yet full and starts a new one. clk_core
changes side only when the new side opens, so a record filled between the ADC
interface's switch and that moment would be kept with samples of the other
clock. While the sequencer runs, sample_valid must therefore stay low from
the ADC interface's switch until HOST_STATUS shows the new side.

A switch completes within 8 cycles of the slower clock, and clk_core never has
a pulse narrower than the narrower pulse of either source. The switch has
completed once HOST_STATUS shows the new side running and the old one stopped,
and the old clock must run until then. If the old clock has stopped, the
switch never completes. HOST_STATUS[2:1] show the new side from the third
clk_host edge after that side opens, and CORE_STATUS[3] from the third
clk_core edge (make latency).

A write of CLK_SEL is held without reg_ack until any switch that an earlier
write started has completed, because a select that turns back while a side
is still opening could open both sides. Its own reg_ack therefore does not
mark the end of the switch that it starts. After a core reset the mux first
opens side A, so a CLK_SEL write in the first cycle after the reset waits
for that. If the new side's clock never runs, later CLK_SEL writes wait until
a core reset, which selects side A again. Reads of CLK_SEL are answered at
once.

Results
-------

result_valid and result_data come from registers. result_ready takes the
result in the cycle in which both are high, and the next result, if any, is
shown in the following cycle. result_ready may be held high. Each result
leaves exactly once and in order.

A result is {tag[7:0], Q[15:0], I[15:0]} with tag
{point[2:0], wave[1:0], harmonic - 1 [2:0]}. Each harmonic gives four
results, a1, b1, a2 and b2 (wave 0 to 3), and the harmonics of a point come
in order k = 1 to H. A point is done when its last result enters the FIFO,
and POINT_COUNT then increments within five clk_host cycles (make latency).

The FIFO holds 32 results, and the output register holds one more. When
the host stops taking results, passes wait before they start, so no result
is lost and none is repeated. With eight
harmonics and five lanes a point takes 4,096 core cycles when the host keeps
up.

Resets
------

Both reset pins are asynchronous and are low for at least 100 ns. The core
reset clears the core and the clock mux at once. Every other clear takes
place on edges of the running domain's clock, through two-stage synchronizers
of each pin, by the third edge of that clock after the pin falls. That is
within 60 ns in the host domain, and within 33.3 ns at 90 MHz or 46.9 ns at
64 MHz on the core's side of the crossings, counted from when clk_core runs.
The 100 ns cover three cycles of clk_host, the slowest of these clocks. The
edge counts and times in this section come from make latency.

rst_core_n clears the core, the clock mux, CLK_SEL and both sides of every
crossing. While it is low clk_core stops, result_valid is low, and an access
to a core register, a table or CLK_SEL is held without reg_ack. It completes
after the reset ends, and a write then takes effect in the fresh core. This
includes an access that the block answered just as the pin fell, since reg_ack
falls with the pin and the access is answered again after the reset. Host
registers answer at once. HOST_STATUS[0] reads 1 from the third clk_host edge
after rst_core_n falls to the second edge after it rises. Results in the FIFO
and the output register are discarded. POINT_COUNT keeps its value, but a
point done less than five clk_host cycles before rst_core_n falls may not be
counted. After release the selected side of the clock mux opens, and the
core leaves reset two cycles later on that clock.
HOST_STATUS[1] reads 1 within six clk_host cycles (120 ns) after rst_core_n
rises, and CORE_STATUS[3] reads 0.

rst_host_n clears the host domain and both sides of every crossing. While it
is low reg_ack and result_valid are low, and reg_req must be low, or a write
that the core has already performed is performed again after the release.
The core keeps running, with clk_core, CLK_SEL, CORE_STATUS[3] and the capture
untouched. Results in the FIFO and the output register and results written
while the reset is asserted are discarded, and results written after the core
side has left reset are delivered. POINT_COUNT restarts at 0, and
HOST_STATUS[2:1] read 0 until the fifth clk_host edge after rst_host_n rises.
An access in flight when either reset asserts completes with its own address
and data, or does not happen.

The tag carries the point number modulo 8, and at H = 1 the 32 results that
a host reset can discard from the FIFO are eight whole points. While points
run, the point of the first result after a host reset is therefore not
known. Software that keeps the count stops the sequencer and takes every
result before a host reset, and the next point is then POINT_INFO[15:0] + 1.

Where requests meet
-------------------

The rows on tables hold for ERROR0, ERROR1 and PHASE alike, and on every
revision. A prefetch read is due in each cycle of a job's reads (see Tables).

============================================  ==================================================================
Case                                          Outcome
============================================  ==================================================================
host write to a table during a point          applied in order with the prefetch reads; each harmonic uses the word as it stood at its job's reads, so the running point may use either value
host read of a table during a point           served after the prefetch reads that are due; returns the stored word
prefetch read and host write in one cycle     the prefetch read goes first and the write waits until no prefetch read is due; a job being read, and one right behind it, read the old word
prefetch read and host read in one cycle      the prefetch read goes first; the host read follows and returns the stored word, on the same word or another
host write, then host read of the same word   the read returns the written word
host read, then host write of the same word   the read returns the old word
host write and host read in one cycle         cannot happen, since the register port carries one access at a time
table access to 0x900-0x9FF, revisions 0-2    acknowledged; a read returns 0 and a write changes nothing
CLK_SEL access during the core reset          held without reg_ack until the reset ends, then applied
CLK_SEL write in the first cycle after reset  held until side A has opened, then applied
CLK_SEL write while a switch is under way     held until the switch is complete, then applied
settings commit as a capture starts           the record takes the whole old set or the whole new set
stop while a record is full                   the record is discarded; a new one is captured after start
clock switch while running                    the record being captured is discarded
FIFO full                                     passes wait; results are never dropped; CORE_STATUS[12] is set on revision 1 and later
CONTROL write as a pass waits (revision 1+)   CORE_STATUS[12] reads 1 afterwards, because the wait sets it and the set wins over the clear
CORE_STATUS read as a pass first waits        the read returns the bit as it was before that cycle, and the next read returns 1
core reset while CORE_STATUS[12] is 1         cleared
host reset while CORE_STATUS[12] is 1         kept
result_ready high while the FIFO is empty     no effect
any access during a reset of its domain       held or dropped as above, never half done
============================================  ==================================================================

Test mode
---------

With test_mode high and scan_en low the block is in scan capture, and every
register runs on clk_scan. The test muxes put clk_scan in place of clk_sa,
clk_sb and clk_host, so those three pins may stop. The register port, the
result stream and the sample inputs are then timed by clk_scan, with the same
protocols as in functional operation. Each reset synchronizer passes its pin
straight through. Side A of the clock mux is held open and side B closed, so
clk_core is clk_scan whatever CLK_SEL holds, and points give the same results
as on a sample clock.

CLK_SEL is written and read as usual and still drives the select logic of the
clock mux. HOST_STATUS[2:1] and CORE_STATUS[3] report that logic, not the
clock that runs. After a write of CLK_SEL = 1, HOST_STATUS reads side B
running and side A stopped, and CORE_STATUS[3] reads 1, while clk_core goes
on as clk_scan through side A. A write of CLK_SEL = 0 brings both back to side
A. The procedure for changing the sample clock applies unchanged.

On revision 1, CORE_STATUS[12] is set and cleared in scan capture as in
functional operation, with clk_core running as clk_scan. The stalled
register is in no scan chain, so scan shift neither loads nor unloads it,
and it keeps capturing from the logic around it while the chains shift. Its
value after a shift is therefore not defined until the next core reset or
CONTROL write.

On revisions 2 and 3 the stalled register is in a scan chain like every other
register. Scan shift loads and unloads it, and in capture it is set and
cleared as in functional operation. The clock gates of the table SRAM ports
are held open while scan_en is high, as are the lanes' and stages' gates.
