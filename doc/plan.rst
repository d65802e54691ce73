Slaney-RXDSP implementation plan
================================

Slaney-RXDSP is the harmonic receiver back end of a two-port large-signal
network analyzer. It takes five 14-bit sample streams (waves a1, b1, a2, b2
and the phase reference comb), measures each wave at up to eight harmonics of
the stimulus, corrects the results with each port's error terms and a
calibrated phase reference, and hands them to the host through a FIFO. The
block is ``rxdsp``, one flat sky130hd layout planned at about 38,000 cells,
with eight SRAM macros, clocked at 90 MHz from sample clock A or at 64 MHz
from sample clock B.

This document is the specification that the RTL, the reference model and the
testbench are written from. Ports, registers and the outcome of colliding
requests are in the interface specification.

The RTL is frozen at commit ``8b97a8c``, after the first pass to GDS and the
whole sign-off run. Its logic is that of ``20cecb4``, on which the layout was
built, since the later commit changed comments only. From there on an RTL
change needs a reason from a report, a review or a failing test. The
shorter file headers of ``1169a06`` are comments too, and the synthesized
netlist stayed byte for byte that of run r19. After the freeze the clock mux
cells changed in ``68afde6``, for the switchover pulse width that a review of
run r19 found short of the specification (its run record "clk_core's duty
cycle and the chain ahead of the tree" gives the figures).

Data flow
---------

Samples are registered at the pins and written into five capture buffers,
one 512x32 SRAM per channel. Word n holds sample n of record 0 in bits 15:0
and sample n of record 1 in bits 31:16, each sign-extended from 14 bits. One
record fills while the other is processed.

A point is the processing of one record. It runs as P = ceil(5H/L) passes
of 512 cycles for H harmonics and L lanes. Pairs are numbered harmonic first,
i = 5(k-1) + c with channels c = 0 to 4 for a1, b1, a2, b2 and comb, and pass
p gives pair pL + l to lane l. A lane whose pair index is 5H or more is gated
off for that pass. In every pass the read address runs 0 to 511 without a gap,
all five buffers are read, and each lane picks its channel from the 70-bit
read bus.

Each lane correlates its channel with harmonic k of the frequency word and
dumps the rounded I and Q sums into the dump buffer at the end of the pass.
When the last of a harmonic's five channels has been dumped (cycle D), the
error-term stage corrects the four waves with the port error matrices, and
the phase stage measures the comb, unwraps its phase across harmonics and
rotates the four corrected waves. The four results of the harmonic then enter
the 32-entry result FIFO, which the host drains through ``result_*``.

Numbers and formats
-------------------

All arithmetic below is exact integer arithmetic on two's complement values.
``>>>`` is an arithmetic shift right, ``sat_n(v)`` clamps v to the n-bit
signed range, and an angle is an unsigned 16-bit fraction of a turn
(65536 = 360 degrees) that wraps modulo 2^16 unless stated otherwise. The
reference model in ``model/`` implements exactly these steps, and the RTL must
agree with it bit for bit.

Samples
~~~~~~~

A sample x is a 14-bit signed value (-8192 to 8191).

NCO and correlation
~~~~~~~~~~~~~~~~~~~

The frequency word F is 32 bits, in cycles per sample times 2^32. For
harmonic k (1 to 8) the step is s = k F mod 2^32, and the phase of sample n
(n = 0 to 511 within the record) is p(n) = n s mod 2^32, so sample 0 always
has phase 0. The table index is j = p(n)[31:22], ten bits.

The sine table is built by quarter-wave symmetry from
QS[m] = floor(32767 sin(2 pi m / 1024) + 0.5) for m = 0 to 256, so QS[0] = 0
and QS[256] = 32767. With quadrant q = j[9:8] and offset m = j[7:0]:

=========  ==============  ==============
q          COS[j]          SIN[j]
=========  ==============  ==============
0          QS[256 - m]     QS[m]
1          -QS[m]          QS[256 - m]
2          -QS[256 - m]    -QS[m]
3          QS[m]           -QS[256 - m]
=========  ==============  ==============

Each lane forms, over the 512 samples of a record,

  I = sum of x(n) COS[j(n)],   Q = -(sum of x(n) SIN[j(n)])

which is the sum of x(n) times (-SIN[j(n)]) term by term. A product is at
most 8192 x 32767 in magnitude (29 bits signed), and the sum of 512 of them
fits a 38-bit signed accumulator with no overflow. The dump values are

  DI = (I + 2^14) >>> 15,   DQ = (Q + 2^14) >>> 15

as 24-bit signed numbers. They never exceed 23 bits, so no saturation is
needed. A full-scale tone at an exact bin gives about 2^21.

Error terms
~~~~~~~~~~~

Each port has a 2x2 complex error matrix per (frequency point, harmonic),
stored as four words in its error table. A term is a complex number with
signed 16-bit I and Q, value = word / 2^13 (range -4 to just under 4). The
error-term stage computes, for port 1 with (am, bm) = (a1, b1) and for port 2
with (am, bm) = (a2, b2),

  a = e00 am + e01 bm,   b = e10 am + e11 bm

with complex products. Each output component is the exact sum of four 24 x 16
bit products, then rounded and saturated:

  a_I = sat_24((e00_I am_I - e00_Q am_Q + e01_I bm_I - e01_Q bm_Q + 2^12) >>> 13)

and likewise a_Q = e00_I am_Q + e00_Q am_I + e01_I bm_Q + e01_Q bm_I, and b
with e10 and e11. These are the corrected waves a1c, b1c, a2c and b2c. The
requirement that "each harmonic's corrected waves are due within 16 cycles of
its accumulator dump" is read as applying to these error-corrected waves, the
usual meaning of the term. They are planned for D+8, and an assertion in the
stage checks D+16 for every harmonic.

CORDIC, vectoring
~~~~~~~~~~~~~~~~~

arg(x, y) of a 24-bit complex value is computed with 16 iterations and these
exact steps:

1. If x < 0: x, y = -x, -y and z = 2^19, else z = 0. Values are widened first,
   so -(-2^23) is exact.
2. X = 4x and Y = 4y as 28-bit signed values, z a 20-bit angle
   (2^20 = one turn).
3. For i = 0 to 15, with the old X and Y on the right-hand side:
   if Y >= 0: X = X + (Y >>> i), Y = Y - (X >>> i), z = z + A[i];
   else: X = X - (Y >>> i), Y = Y + (X >>> i), z = z - A[i].
4. arg = ((z + 8) >> 4) mod 2^16.

A[i] = floor(atan(2^-i) / (2 pi) x 2^20 + 0.5), so A[0] = 131072. z wraps
modulo 2^20. Zero input gives a defined but meaningless angle.

CORDIC, rotor
~~~~~~~~~~~~~

The rotor for an angle t and a calibrated gain G (unsigned 16 bits, value
G / 2^14) is computed as:

1. x0 = (G x 39797) >> 16, where 39797 = round(2^16 / K) removes the CORDIC
   gain K = 1.64676 of 16 iterations.
2. If t[15:14] is 01 or 10: X = -4 x0 and t = t - 2^15, else X = 4 x0. Y = 0,
   z = sign-extended t times 16, as a 20-bit signed value. X and Y are 20-bit
   signed.
3. For i = 0 to 15: if z >= 0: X = X - (Y >>> i), Y = Y + (X >>> i),
   z = z - A[i]; else X = X + (Y >>> i), Y = Y - (X >>> i), z = z + A[i].
4. R_I = (X + 2) >>> 2 and R_Q = (Y + 2) >>> 2, 18-bit signed, about
   G cos(t) and G sin(t) times 2^14.

Phase reference and rotation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The phase table holds, for each grid setting and harmonic, the calibrated
phase cal(k) (an angle) and gain g(k). For each harmonic k of a point:

- psi_w(k) = arg(comb_k) - cal(k), an angle, where comb_k is the comb's dump.
- The unwrapped phase is a 20-bit signed value in units of 2^-16 turn:
  psi_u(1) = psi_w(1) read as signed; for k >= 2,
  d = psi_w(k) - psi_u(k-1)[15:0] read as signed 16 bits, and
  psi_u(k) = psi_u(k-1) + d. This is a one-cycle loop, one harmonic per cycle.
- At k = 1, phi1 = arg(a1c) + psi_w(1), an angle.
- The rotation angle is t(k) = psi_w(k) - k phi1, an angle.
- Each corrected wave w is multiplied by the rotor R of (t(k), g(k)):
  out_I = sat_16((w_I R_I - w_Q R_Q + 2^20) >>> 21) and
  out_Q = sat_16((w_I R_Q + w_Q R_I + 2^20) >>> 21).

This is w g(k) exp(j(psi(k) - k phi1)) scaled by 2^-7, as the requirements
state it: rotated by the comb phase and by minus k times the a1 fundamental's
phase. At k = 1 the angle is -arg(a1c), so a1 leaves real and positive. Note
that the angle is not -(psi(k) + k phi1): the two differ by
2(psi(k) - k psi(1)), which a k = 1 test cannot see, so the tests include
harmonics with psi(k) far from k psi(1).

Results
~~~~~~~

Each harmonic gives four results in the order a1, b1, a2, b2. A result is
40 bits, {tag[7:0], Q[15:0], I[15:0]}, with tag
{point[2:0], wave[1:0], harmonic - 1 [2:0]} and wave 0 to 3 for a1, b1, a2
and b2. Points are numbered from 0 after the core reset, in the order in which
their processing starts, and the tag holds the number modulo 8.

Sequencing and flow control
---------------------------

The capture fills the free record with valid samples while the other record
is processed. A point starts when the sequencer runs, a record is full and
the previous point's last pass has ended. The records then swap and the new
point's passes follow back to back, so eight harmonics on five lanes take
8 x 512 cycles per point. The bench measures this as
``FIGURE point_cycles N``. When a point's passes take less time than the
next record's fill, the fill sets the pace, and with a sample valid in every
cycle points at H = 1 follow every 514 cycles. The first record after the
CONTROL write that sets run begins with the first valid sample once the write
reaches the core, at most six clk_host cycles after the edge that raises
reg_req and before reg_ack rises (make latency).

Settings (frequency word, H, frequency point, grid setting) are written into
shadow registers and take effect together when the host writes COMMIT. The
committed set, with a 4-bit commit sequence number, is latched with each
record when its capture starts, so a point always uses the settings of its
own record.

Stopping the sequencer (CONTROL.run = 0) halts the capture at once and
discards every record whose processing has not begun. A point already being
processed completes. Starting again captures a new record with the settings
committed by then. The capture also discards a record that is not yet full
and starts again whenever the running side of the clock mux changes.

Result FIFO entries are reserved by credits. A pass starts only if the FIFO
entries in use (as the core sees the read pointer) plus the entries already
reserved plus four for each harmonic that the pass completes fit in 32. The
reservation is taken when the pass starts and released as each result is
written into the FIFO. A stalled host therefore pauses the passes and never
loses a result, including results of a pass whose samples are still in the
lane pipeline when the next pass is due.

Capture buffers
~~~~~~~~~~~~~~~

Port 0 writes the filling record with a two-byte mask, and port 1 reads the
processed record. The macro does not allow both ports on one word in the same
cycle, even for different bytes. When a fill write would hit the read
address, it is held for one cycle in a one-word holding register, and while
the register is full each new sample waits there in turn. The read address
moves every cycle of a pass, so the held write can always go the next cycle,
and in lockstep the fill simply runs one word behind the read. An assertion
in the SRAM wrapper checks that the two addresses never meet.

Memories
--------

===================================  ==================================  =========================================  ===========================  ==================
Instance                             Macro                               Address                                    Port 0                       Port 1
===================================  ==================================  =========================================  ===========================  ==================
u_capture[0..4].u_buffer             sky130_sram_2kbyte_1rw1r_32x512_8   sample n                                   fill write                   lane read
u_error_table[0..1].u_buffer         sky130_sram_2kbyte_1rw1r_32x512_8   {freq point[3:0], k-1[2:0], term[1:0]}     prefetch read, host write    host read-back
u_phase_table                        sky130_sram_1kbyte_1rw1r_32x256_8   {grid[4:0], k-1[2:0]}                      prefetch read, host write    host read-back
===================================  ==================================  =========================================  ===========================  ==================

Each wrapper holds its macro as ``u_macro``. An error table word is
{Q[15:0], I[15:0]} with terms 0 to 3 for e00, e01, e10 and e11, and a phase
table word is {gain[15:0], phase[15:0]}. On port 0 a prefetch read goes first
and a host write waits for a free cycle, so a host write during a point is
applied in order with the prefetch reads and the running point may use either
value.

The macros give read data after the falling edge, so each used dout pin
feeds a register placed within about 100 um of it. Their Liberty view is
typical only, so paths through them carry signoff's 10% derate and their
figures are estimates.

Units
-----

=========================  ===========================================================  ========
Module                     Function                                                     Clock
=========================  ===========================================================  ========
rxdsp                      top level, wiring only                                       all
rxdsp_clock_mux            test muxes, glitch-free mux of clk_sa and clk_sb             sa, sb
rxdsp_reset_sync           reset synchronizer with test bypass, asserting at once       each
rxdsp_reset_edge           reset synchronizer with test bypass, asserting on edges      each
rxdsp_sync                 bit synchronizer of two or three stages                      each
rxdsp_clock_gate           integrated clock gate with test enable                       core
rxdsp_sram_512             wrapper of the 512x32 macro                                  core
rxdsp_sram_256             wrapper of the 256x32 macro                                  core
rxdsp_capture              sample pin registers, fill, holding register, read bus       core
rxdsp_sequencer            points, passes, lane assignment, credits, jobs               core
rxdsp_lane                 NCO, sine tables, two multipliers, I and Q accumulators      core
rxdsp_dump_buffer          dump banks, harmonic completion                              core
rxdsp_table_port           table arbitration, prefetch of terms and calibration         core
rxdsp_error_stage          error correction, two complex multipliers                    core
rxdsp_phase_stage          CORDICs, unwrap, rotation, result tags                       core
rxdsp_core_regs            core side of the register handshake, core registers          core
rxdsp_host_port            register port, host registers, CLK_SEL, point counter        host
rxdsp_result_fifo          32 x 40 flop FIFO with Gray pointers                         both
=========================  ===========================================================  ========

Pipeline
~~~~~~~~

The sequencer's read address reaches the buffers' port 1 from a register. The
read data is registered beside each macro, crosses to the elbow in the next
cycle in a second register, and enters the lanes three cycles after the
address left the sequencer. A first and a last marker travel with the data.
Each lane takes its configuration (channel, harmonic, job) at the first
marker, multiplies in two stages, accumulates in one, and dumps after the
last marker. Jobs (one per harmonic that a pass completes) are announced by
the sequencer at read address 256 of the pass. The table port then prefetches
the four error terms of each port and the phase table word into a bank
chosen by the job's one-bit identifier, which also selects the dump buffer's
bank.

At cycle D the error-term stage starts. Each port has one pipelined complex
multiplier doing e00 am, e01 bm, e10 am and e11 bm in four cycles, and the
corrected waves are ready at about D+8. The phase stage runs the comb through
the vectoring CORDIC from D, at k = 1 then a1c, computes the rotation angle,
runs the rotor CORDIC, and multiplies the four waves in one complex
multiplier, one wave a cycle. The four results reach the FIFO within 64
cycles of D. Cycle D falls nine cycles after the cycle in which the pass
reads address 511 (make latency), so a pass's results reach the FIFO within
73 cycles of its last read. In the RTL the corrected waves are ready at D+8,
and the last result comes at D+59 for the first harmonic, which also vectors
a1c, and at D+43 for the others. The CORDICs take one iteration per cycle,
since two chained iterations leave almost nothing at the slow corner.

With L = 6 two harmonics can complete in one pass. Each post-processing unit
then takes the second job right behind the first.

Clocks
------

=========  ==========  ==========  ===========================================================
Clock      Port        Period      Reaches
=========  ==========  ==========  ===========================================================
clk_sa     clk_sa      11.111 ns   side A of the clock mux, and clk_core in func_a
clk_sb     clk_sb      15.625 ns   side B, and clk_core in func_b
clk_host   clk_host    20 ns       register port, host registers, FIFO read side
clk_scan   clk_scan    50 ns       every register in scan_shift
=========  ==========  ==========  ===========================================================

clk_core is the output of the clock mux at the notch's inner corner. Each
source first passes a test mux that selects clk_scan when test_mode is high.
Each side then has an integrated clock gate, and the two gated clocks are
ORed. The test muxes are two NAND stages and the OR is an inverter on each
gated clock and a NAND, so that each edge passes one pull-down and one
pull-up and clk_core keeps the sources' duty cycle. Side A's gate is held open in test mode and side B's closed, so
clk_core is clk_scan. A side opens only after its own two-stage synchronizer
has seen the select and the other side's gate closed, which takes at most
three cycles of the old clock and three of the new one. If the old clock has
stopped, a switch never completes. clk_host has its own test mux.

Integrated clock gates (sky130_fd_sc_hd__sdlclkp, test enable on scan_en) sit
on each lane, the error-term stage and the phase stage. The capture buffers
and the control logic run every cycle.

The switchover target is judged at clk_core. Over 100 random-phase switches
in each direction, no clk_core pulse may be narrower than the narrower pulse
of either source, which is 5.5555 ns (half of clk_sa's period), and the new
clock must run within 8 cycles of the slower clock. Since clk_sa's high and
low pulses add up to its period, this holds only if the chain from the pin
to clk_core delays rising and falling edges alike.

clk_core is one tree from the mux, with at most 0.6 ns of skew and 3.5 ns of
insertion delay from either source pin in both functional modes. At the slow
corner the port, test mux, side gate and OR take about 0.85 ns, which leaves
about 2.6 ns for the tree.

Modes
~~~~~

==========  ===============================================  ==============
Mode        Case analysis                                    clk_core is
==========  ===============================================  ==============
func_a      test_mode 0, scan_en 0, side B's gate disabled   clk_sa
func_b      test_mode 0, scan_en 0, side A's gate disabled   clk_sb
scan_shift  test_mode 1, reset pins inactive, scan_en free   clk_scan
==========  ===============================================  ==============

Despite its name, scan_shift leaves scan_en free, so that it times the
capture cycles as well as the shift. In a capture cycle one clk_scan edge
clocks both the core and the host tree, and a host register can feed a core
register ahead of the later core edge. The functional modes cut that path as
a crossing, so only a test mode can check its hold. scan_shift therefore
carries no crossing exceptions either, and every path between registers is
timed on clk_scan with scan_en at either value.

Resets
------

==========  ===================================================================================
Pin         Clears
==========  ===================================================================================
rst_core_n  clk_core domain, both sides of the clock mux, CLK_SEL, and both sides of every crossing
rst_host_n  clk_host domain and both sides of every crossing
==========  ===================================================================================

Each reset is released through a synchronizer in each domain that it clears.
rst_core_n is asserted asynchronously in the clk_core domain, whose clock
stops while it is low, and in the clock mux. Every other clear, of the host
domain by either reset and of the core's side of the crossings by rst_host_n,
also asserts on edges of that domain's clock, through a two-stage synchronizer
of the pin. At the ports, either pin holds result_valid low at once, and
reg_ack as the interface specification gives it in section "Resets". The clock
mux is cleared by rst_core_n alone, through its own synchronizers, so a
host-only reset never stops clk_core. In test mode each reset synchronizer
passes its pin straight through.

A reset of one domain must never corrupt the other, running domain.
Registers that hold data across a crossing (address, write data, read data,
FIFO words) and the register-port pin registers have no reset, and only the
enables and handshake states are cleared. An access that is in flight when a
reset asserts therefore either completes with its own address and data or
does not happen at all. The same holds for CLK_SEL, whose write data comes
from a register without reset.

Test
----

Full scan with six chains of balanced length covers every register. Flops are
swapped for scan flops after the floorplan, and the chains are stitched by
location after the first global placement. A lockup latch separates the core
and host trees where a chain passes between them, and no chain ends on a
synchronizer's first stage. scan_out is gated by test_mode.

Floorplan
---------

The outline is an L. The ADC interface fills a notch of a quarter of the
bounding square at the northeast corner, and the die is the square with the
notch blocked for placement and routing on every layer. If S is the side of
the square, the L's core is 3/4 S^2 and holds the cells and macros at 45%
utilization at the start:

  S = sqrt((macro area + cell area) / (0.75 x 0.45))

The first synthesis (see Sizes) gave 441,144 um2 of cells, 488,936 um2 once
the flops are scan flops, and the eight macros take 2,182,482 um2. That gives
S = 2,813.3 um, which the outline script rounds up to whole rows:
S = 2,815.2 um and a notch of 1,407.6 um. This outline is the one that
joins the locked limits.

The clock mux sits at the notch's inner corner, with clk_sa entering on the
notch's west edge and clk_sb on its south edge right beside it. The
sequencer and the lanes fill a band around the corner, where the five read
buses meet. a1 and b1 stand in a column in the north arm beside the notch,
b1 at the far end, and a2 and b2 in a column in the east arm below the
notch. The comb buffer sits south of the elbow, and the two error tables
and the phase table along the west edge, beside the error-term and phase
stages. Results and the register port use the west edge and test pins the
south edge. Every macro keeps a 60 um halo on every face, since every face of
the 2 KB macro carries signal pins, and is placed in R0, MX, MY or R180 so
that its met4 supply pins stay vertical under the met5 straps.

Standard-cell rows end 1.75 mm (Manhattan) from the mux. The rows were cut
when the port, test mux, side gate and OR took about 1.5 ns of the 3.5 ns
insertion budget at the slow corner, which left about 2.0 ns for the tree,
and a sink further out than that could not be reached in time. The NAND
chain of the mux now takes about 0.85 ns, and the cut rows leave that gain
as margin. The farthest sink of the placed
design, an SRAM clock pin, is 1,777 um from the mux.

Signals route on met1 to met4. The grid has met1 rails, vertical met4
straps and horizontal met5 straps, and each SRAM's met4 supply pins join it
from met5. VPWR and VGND enter on met5 at the block's outer edges (west,
south, the north end of the north arm and the east end of the east arm),
never on the notch edges.

Sizes
-----

We planned the block at 38,000 cells and set the lane count L from the
first synthesis to come nearest that figure (5 or 6, since four lanes need
ten passes and 5,120 cycles for eight harmonics). With five lanes the first
synthesis gave 45,830 cells and 7,636 flops, and six lanes would have added
about 3,300 cells, so L is 5. That netlist, from the RTL before the table
port's registers on the table dout pins, is the one that runs p1 to p10, r1
and r2 were built from.

The table gives the synthesized netlist of the current RTL, that of
release 1.6's rxdsp (layout run r114), unit by unit. In the flat netlist the
registers keep their hierarchical names and are counted by them. The other
cells carry names of the synthesis tool's own, so each is counted with the
unit whose registers, macro pins or output ports it feeds, and a cell that
feeds several units is counted apart. ``scripts/unit_sizes.py`` counts them
from the netlist.

==================================================  =======  =======  =========
Unit                                                Plan     Cells    Registers
==================================================  =======  =======  =========
capture, five channels                              1,500    813      483
sequencer                                           600      705      158
lanes, 5 x 3,327                                    20,500   16,634   1,825
dump buffer                                         -        1,059    494
table port                                          -        1,776    873
error-term stage                                    6,500    10,661   1,120
phase stage                                         4,000    8,407    893
result FIFO                                         3,000    3,798    1,381
host port, core registers, crossings, clock mux     1,900    1,451    517
cells that feed several units                       -        266      -
cells that feed output ports only                   -        9        -
total                                               38,000   45,579   7,744
==================================================  =======  =======  =========

The error-term and phase stages exceed their plan because each 24 x 16 bit
real product costs about 870 cells in this library, even with three real
products for each complex one.

The cell count appears in three forms. 45,830 is the first synthesis above,
as the synthesis tool counts it, the eight SRAM macros included. 45,579
counts the standard cells of the current netlist, which is sign-off's
``synth_cells`` figure in sign-off run s72, and 45,292 is its
``logic_cells`` figure, which its size check holds against the
specification's ceiling.

Speed grade rxdsp-100
---------------------

``rxdsp-100`` is a 100 MHz speed grade of the block, built beside ``rxdsp``
from the same RTL. It has the same function, pins, supplies, SRAMs and five
lanes, and release 1.0's outline. Only clk_sa is faster. The grade is laid
out with clk_sa at 10.000 ns, and its one routed database is signed off in
four modes. func_a100 is the main mode, and func_a, func_b and scan_shift
keep the 90 MHz limits of the sections above.

==========  ===========================================================  ==============
Mode        Clocks and case analysis                                     clk_core is
==========  ===========================================================  ==============
func_a100   clk_sa 10.000 ns, clk_sb 15.625 ns, clk_host 20 ns, and      clk_sa
            func_a's case analysis
==========  ===========================================================  ==============

The specification sets the grade's own targets:

- setup at ss (1.60 V, 100 C) with 5% on-chip variation, and hold at ss and
  ff, with 3% of the period as setup uncertainty (0.300 ns on clk_sa) and
  50 ps for hold
- clk_core skew at most 0.6 ns and insertion delay at most 3.5 ns from
  either source pin, in func_a100 and func_b at ss, tt and ff
- a switchover at 100 MHz that over 100 random-phase switches each way
  leaves no clk_core pulse narrower than 5.000 ns and runs the new clock
  within 8 cycles of clk_sb
- a point time of at most 4,300 core cycles for eight harmonics
- static IR drop of at most 3% on each rail at the power of the 100 MHz
  workload, with 8 mW for each SRAM

In func_a100 the sample inputs arrive 40% of clk_sa's period late, 4.000 ns
at most and 0.5 ns at least. The register port and the result stream keep
their 9 ns on clk_host, and every crossing is bounded by 10.000 ns.

Budgets at 10 ns
~~~~~~~~~~~~~~~~

The budgets follow from the period as they do at 90 MHz. The macros give
read data after the falling edge, so a read has half a cycle to reach its
register, and a sample has what the input delay leaves of the cycle.

==========================================  ==========  ==========
Budget                                      rxdsp       rxdsp-100
==========================================  ==========  ==========
clk_sa period                               11.111 ns   10.000 ns
setup uncertainty, 3%                       0.333 ns    0.300 ns
cycle left for logic and wires              10.778 ns   9.700 ns
SRAM read, half a cycle                     5.56 ns     5.00 ns
sample input delay, 40%                     4.444 ns    4.000 ns
cycle left for the sample inside the block  6.667 ns    6.000 ns
host ports on clk_host (20 ns)              9 ns        9 ns
crossing bound                              11.111 ns   10.000 ns
==========================================  ==========  ==========

In the flow's final report of release 1.0 (layout run r30), the worst func_a
paths have +0.66 to +0.72 ns of slack at 11.111 ns. They run through the
phase stage's complex multiplier and from each lane's NCO phase to its
cosine registers. At 10 ns every path from clk_sa to clk_sa loses 1.078 ns,
the 1.111 ns by which the period is shorter less the 0.033 ns by which the
uncertainty is smaller, so on that layout these paths would miss by 0.36 to
0.42 ns. The RTL stays as it is, and the grade is synthesized, placed and
routed at 10 ns instead. Sign-off run s7 of layout run r31 gives +0.358 ns of
setup slack in func_a100 at ss (record "Closure of rxdsp-100 at 10 ns").

Outline
~~~~~~~

The grade keeps release 1.0's square of 2,815.2 um and its notch of
1,407.6 um as a fixed setting, rather than deriving them from its own
netlist (design review, row G1). The netlist synthesized at 10 ns has 47,210
standard cells and 448,936 um2 of cells, 497,328 um2 once the flops are scan
flops. With the macros' 2,182,482 um2 the formula of the floorplan would
give S = 2,817.8 um, one row more than the fixed side, and the fixed outline
gives a starting utilization of 45.1%. After placement the floorplan check
of layout run r31 measures 46.7% over the L's 5.90 mm2 core.

Spare cells
-----------

A fault found after tape-out should cost metal masks only, so both bases
carry clusters of spare cells in their base layers. ``flow/spares.tcl``
places them once the placement stage has legalized the design and before the
clock tree is built. Each cluster holds the cells below, and one
``conb_1`` whose LO output ties every spare input low. Outputs stay open.

========  ==========  =====  ==============================================
Kind      Cell        Count  Connections in the base
========  ==========  =====  ==============================================
inv       inv_2       2      A tied low
nand      nand2_2     2      A, B tied low
nor       nor2_2      2      A, B tied low
aoi       a21oi_2     1      A1, A2, B1 tied low
oai       o21ai_2     1      A1, A2, B1 tied low
mux       mux2_2      1      A0, A1, S tied low
xor       xor2_2      1      A, B tied low
buf       buf_4       1      A tied low, drives a long net in an ECO
flop      sdfrtp_1    1      D, SCD, SCE tied low; CLK and RESET_B on the
                             ungated clock and synchronized reset of the
                             domain around it
========  ==========  =====  ==============================================

Cells are named ``spare_<cluster>_<kind><index>`` and the tie
``spare_<cluster>_tie``. The flop of the cluster beside the host registers
is on the host clock and the host reset, and every other flop on clk_core
and the core reset, both joined before the tree is built so that the tree
balances them and an ECO changes no clock or reset net. Gates are
dont_touch. Flops are not, since a dont_touch flop stops the tree builder,
and the spare check counts them in the final layout. In rxdsp-100,
rxdsp-r2, rxdsp-compact and rxdsp-grid64 each spare cell is held FIRM from
the repair behind the tree on (``SPARES_FIRM``), since the later
legalizations had moved a gate and a flop into soft blockages. rxdsp's
layout, and so rxdsp-eco1's base, keeps them free. Spare flops
are in no scan chain, so the six chains keep their order and length.

Every logic cell must lie within 250 um (Manhattan) of a cluster, and no
spare may lie in a macro halo, a placement blockage or the notch. The
script first puts a cluster beside each named unit (host registers, core
registers, result FIFO, sequencer, lane band, error-term stage, phase stage)
and beside each capture buffer's read registers. It then counts the logic
cells and the rows in bins of 25 um and, while a bin lies farther than
225 um from every cluster, puts a cluster at the free spot within reach of
the first such bin that covers the most uncovered bins. Rows count as well
as cells, because repair and the clock tree later add cells in rows that are
empty at placement. A spot is free when no keep-out lies within 30 um by
15 um of it and the rows there have 150 um of room. Both bases get 50
clusters and 648 cells, about 1.3% of the standard cells, more than the 35 to
40 first planned, because the logic of the channels and bands round the eight
SRAMs needs clusters of its own.

Two cases needed changes to the floorplan:

- The read buffers of the table stack's outer faces sit in buffer bands
  beyond the clock's reach, where no other row lies within 250 um of the
  bands' far ends. ``flow/buffer_bands.tcl`` keeps two short rows behind
  each such band as a spare slot. Its soft blockage keeps the placer out
  until the cluster arrives. These two clusters lie beyond the 1.8 mm that
  clk_core reaches from the mux, so they hold no flop. The read buffers are
  the only logic within their reach, and a patch there needs gates alone.
- The macro step fills the channel between the two error tables, which ends
  at the core's west edge, with two soft strips, yet the placer puts some
  400 of the tables' read registers and buffers there. The script cuts a hole
  in the strips round each cluster that it puts in the channel, so that the
  cluster lies in no blockage.

rxdsp-eco1
----------

``rxdsp-eco1`` is the first functional change, made in metal only on
rxdsp's base: CORE_STATUS[12] (stalled) and CONFIG[11:8] = 1, as the
interface specification gives them. The RTL, the constraints and the locked
testbench stay as released. The change is one register and four gates in
the core registers' cluster, two gates in the sequencer's cluster and three
in the host read path.

==================  ==================================================================
Item                Implementation
==================  ==================================================================
RTL and testbench   ``eco/rtl.patch`` and ``eco/tb.patch``, applied by make to a copy
                    in ``build/eco1/source``
reference netlist   the patched RTL synthesized, for the equivalence check
change list         ``eco/rxdsp-eco1.changes``: spare instance, pin and net, generated
                    from the routed base by ``flow/eco_change_list.py`` and checked
                    against it by make
wait term           inverted pass_due xor pass_start in the sequencer's cluster,
                    driven by its buf_4 to the core registers' cluster
stalled register    the core registers' cluster's flop, already on clk_core and the
                    core reset
reads               CORE_STATUS[12] and CONFIG[8] joined into the next state of the
                    read data registers
routing             the changed nets on li1 to met3; every other net held as special
                    wiring; met4, via3, met5 and via4 are the base's
sign-off            ``signoff/rxdsp-eco1.toml``: the locked limits, func_a, func_b and
                    scan_shift, [frozen] from rxdsp's base, cells_added and
                    cells_removed 0, nets_rerouted at most 21
planted faults      ``eco/faults``: four faults of the new logic, each of which the
                    patched bench must fail, as it must on the released RTL
                    (``make eco-faults``, in ``make signoff`` and CI)
hand-off            ``make SIGNOFF_NAME=rxdsp-eco1 views``, whose LEF is compared with
                    rxdsp's (``lef_compare.txt``)
==================  ==================================================================

The base's nets are found by their function rather than their name. The
change list generator simulates every net of the routed netlist over random
register states and takes the net whose values equal the wanted function of
the registers, the nearest one to the cluster where copies exist. A net
that runs on met4 in the base is never taken, since it would be routed again
below met4. The equivalence check then proves the result against the patched
RTL's synthesis. The stalled register is a spare flop in no scan chain, so the new
bit is covered by functional tests only.

rxdsp-r2
--------

``rxdsp-r2`` is revision 2, a full-mask revision of rxdsp for lower power.
It carries rxdsp-eco1's function as RTL, so CORE_STATUS[12] is an ordinary
register in a scan chain, and CONFIG[11:8] reads 2. It stops the clocks of
the three tables' SRAM ports whenever a port is not accessed. Outline, pins,
supply points, power grid, macro placement, constraints and the spare plan
are rxdsp's. rtl/, eco/ and the locked testbench stay as released.

==================  ==================================================================
Item                Implementation
==================  ==================================================================
RTL                 ``eco/rtl.patch`` then ``revision2/rtl.patch``, applied by make to
                    a copy in ``build/r2/source``
testbench           the locked testbench with ``eco/tb.patch`` then
                    ``revision2/tb.patch``, which expects revision 2; every table
                    test runs unchanged
table clock gates   ``rxdsp_sram_512_gated`` and ``rxdsp_sram_256_gated`` put clk0
                    and clk1 of each table through an ``rxdsp_clock_gate``
                    (sdlclkp_2), enabled by the inverse of the port's csb and test
                    enabled by scan_en; the capture buffers keep the plain wrapper
planted faults      ``revision2/faults``: a gate enabled a cycle late, a read-back
                    gate never enabled, and the wrong revision, each of which the
                    revision bench must fail, as it must on revision 1's RTL
                    (``make r2-faults``)
sign-off            ``signoff/rxdsp-r2.toml``: the locked limits, func_a, func_b and
                    scan_shift, and the two power goals below
==================  ==================================================================

Each table port's csb comes straight from a register of the table port
(``select0`` and ``select1``), so its gate, whose latch is open while the
clock is low, passes exactly the edges at which the port is selected. A
macro whose clock has stopped keeps its read data, and the table port takes
the data in the cycle after the access as before. In scan shift every gate
is held open by scan_en, so the macros see clk_scan as on rxdsp.

Power targets
~~~~~~~~~~~~~

rxdsp's sign-off run s22 at release 1.2 gives 156.242 mW in the sustained
workload, 102.539 mW of it in the SRAMs and 53.703 mW in the standard cells
(record "Power of rxdsp at release 1.2"). Revision 2 must reach 90% of the
total and 95% of the cells' share:

==============================  ==============================  ============
Goal                            Derivation                      Bound
==============================  ==============================  ============
power_mw                        0.90 x 156.242 mW               140.6 mW
power_mw - macro_power_mw       0.95 x 53.703 mW, rounded down  51.01 mW
==============================  ==============================  ============

The SRAMs' Liberty view charges every edge the same, so the six gated ports
(4 x 4.97 mW + 2 x 1.72 mW a port pair, 13.43 mW in all) lose almost all
of their clock power, about 13.3 mW after the tables' own accesses. That
credit rests on the typical-only view, which charges an idle edge as an
access, so on silicon the saving is smaller and the block figure is an
estimate. The cells' goal does not rest on the SRAM view. The gates leave
about 2.3 mW for the layout to find, and the cells' goal 2.7 mW.

Layout
~~~~~~

The layout starts from rxdsp's flow, with these settings of its own (record
"rxdsp-r2 layout for power" gives the attempts behind them):

==========================  ==================================================================
Setting                     Reason
==========================  ==================================================================
table gates at the mux      ``flow/clock_cells.tcl`` fixes the six gates in a row 45 um
                            south of the notch's corner, clear of the mux chain, so that the
                            tree builder hangs them high in the body arm and buffers each
                            gated branch out to its table
gates one level up          ``flow/table_gate_levels.tcl`` moves a gate whose SRAM pin
                            arrives over 20 ps after the latest register onto the net
                            ahead of its leaf buffer, so that the gate takes that
                            buffer's place
no kept placement buffers   the timing-driven placement weights nets but keeps none of its
                            trial buffers, which were 8,000 of rxdsp's cells
leaf slew 0.200 ns          the tree's leaves aim at 0.200 ns at ss, about 135 ps at tt or
                            90% of the specification's clock slew limit, with fewer and
                            smaller leaf buffers
rxdsp's first stage         ``flow/first_stage.tcl`` and ``flow/or_load.tcl`` give the OR
                            and each test mux rxdsp's loads, with rxdsp's cells, sizes and
                            places, since those loads set the narrowest clk_core pulse
repair margins              slew and capacitance repaired to 90% of their limits, since
                            sign-off reads up to 9% more load than the flow
power recovery              cells sized down on the global routes wherever every mode
                            keeps 0.40 ns of setup slack
failing paths alone         setup repair behind the tree and on the global routes changes
                            the cells of failing paths alone (``REPAIR_FEW_CELLS``)
spares held                 every spare cell stays where the tree stage left it
                            (``SPARES_FIRM``), clear of the soft blockages
slew on the routed layout   the drivers of nets over 0.65 ns by the kit's maximum-RC rules
                            one size larger, then rounds of repair on the extracted wires
                            (``ROUTE_REPAIR_*``, as rxdsp-compact), since sign-off read
                            pins at 0.763 ns that the flow's repair had left at 90%
==========================  ==================================================================

Every attempt is judged after the tree by its clk_core insertion, corrected
by the 0.099 ns that r44's tree stage read under the routed figure of the
project's check, against an aim of 3.30 ns, and after routing by sign-off's
power.

rxdsp-compact
-------------

``rxdsp-compact`` is the derivative for the cost-down receiver ASIC, which
gives the block a slot a fifth smaller than rxdsp's. It is revision 2's
function: rxdsp-r2's patched RTL and patched testbench, unchanged, so
CONFIG[11:8] reads 2. Pins (names, edges and order), constraints, supply
scheme, power grid, clock structure, scan and spare plan are rxdsp-r2's.
The outline and the macro placement are its own, in
``flow/macros_compact.tcl``.

Outline
~~~~~~~

rxdsp's side of 2,815.2 um is 45 times 62.56 um, the least length that is
both whole rows (23 x 2.72 um) and whole sites (136 x 0.46 um). The slot
takes 40 of those steps:

==========================  ==========================================
Item                        rxdsp-compact
==========================  ==========================================
side S                      40 x 62.56 um = 2,502.4 um
notch                       S / 2 = 1,251.2 um, at the northeast corner
die area                    6,262,006 um2, 79.0% of rxdsp's 7,925,351
core                        the die less two rows on every side
core's L                    2,491.36 x 2,491.52 um less the notch's
                            1,245.68 x 1,245.76 um, 4.655 mm2
==========================  ==========================================

The outline is set by the slot, not by the specification's 45%, so the
derivative starts at its own utilization. The eight SRAMs take 2,182,482 um2
and the netlist 489,796 um2 once its flops are scan flops, which is 57.4% of
the core's L at the start. rxdsp grew by 1.8 points in placement (taps,
spares, read buffers and repair), so ``make check-floorplan`` holds the
placed rxdsp-compact to 57.4 to 61.0%: never below its starting figure,
and at most twice rxdsp's growth above it. rxdsp's 40 to 60% stays as it
is.

Macros
~~~~~~

An arm is 1,251.2 um wide, so it takes one column of 2 KB macros, and the
five macros of the west side share the full core height. The arrangement
follows the data flow:

- a1 and b1 stand in a column against the notch's west edge, where their
  samples enter. b1 is at the far end in R180 and a1 below it in R0, so both
  read faces look into one channel, and b1's clk1 comes to its lower left.
- The three tables are stacked up the west side in MY, error table 1 at the
  bottom and error table 0 above it. MY puts the prefetch port's controls
  and clk0 on the east face, towards the error-term and phase stages, and the
  read-back port's controls on the west face, towards the host port by the
  west pins.
- The phase table tops the stack 220.8 um further west, eight tap steps, so
  that the taps beside the mux stay where the first stage's cells stand. Its
  upper face reads into the north arm's west strip, and the rows east of it
  join the elbow. Flush with the error tables it left an 80 um passage under
  a1 for every net between the elbow and the west strip, and the global
  route overflowed there at every placement density that kept the north
  arm's tree short (record "Release 1.7").
- a2 and b2 stand in a column at the east arm's far end, a2 in MX under the
  notch and b2 in R0 below it, so both read faces look into one channel that
  opens west to the lanes. The column keeps 258 um off the south-east
  corner, where b2's clk1 would lie beyond the clock's reach.
- The comb buffer sits on the south edge, two halos east of error table 1,
  in R0 with its read face north to the lanes.
- The elbow, between the tables, the comb, the east column and the notch,
  holds the clock mux at the corner, the sequencer, the lanes and the
  error-term and phase stages, some 0.6 mm2 of rows.

.. image:: figures/rxdsp-compact_floorplan.png
   :width: 500

The floorplan check (``make check-macros``, run r160) places them at:

=================================  ======  ====================================
Instance                           Orient  Box (um)
=================================  ======  ====================================
u_capture[1].u_buffer (b1)         R180    537.74 2,047.56 to 1,220.84 2,464.10
u_capture[0].u_buffer (a1)         R0      537.74 1,536.96 to 1,220.84 1,953.50
u_phase_table                      MY      45.08 1,059.20 to 524.86 1,456.70
u_error_table[0].u_buffer          MY      265.88 557.16 to 948.98 973.70
u_error_table[1].u_buffer          MY      265.88 53.46 to 948.98 470.00
u_capture[4].u_buffer (comb)       R0      1,009.24 39.66 to 1,692.34 456.20
u_capture[2].u_buffer (a2)         MX      1,783.42 798.66 to 2,466.52 1,215.20
u_capture[3].u_buffer (b2)         R0      1,783.42 288.06 to 2,466.52 704.60
=================================  ======  ====================================

Halos and channels
~~~~~~~~~~~~~~~~~~

Every face keeps a 30 um halo, the core edges and the notch included, since
every face of the 2 KB macro has signal pins. The router reaches a face's
met3 and met4 pins from the halo, and 30 um holds 44 met3 and 88 met1
tracks along the face, against the 45 or so pins of one port on one face.
rxdsp's 60 um halos and 180 um channels were sized for a larger L.

A channel between two read faces is two halos and rows for the read
registers, which the flow fixes in front of their pins since read data
comes after the falling edge. The west side's 2,491.5 um of core height
holds five macros one above another, 2,063.7 um, with 60 um of halos at the
two core edges and 240 um at the four gaps between them, and leaves 128 um
of rows, less what the macros' top edges lose on the router's 6.9 um grid.
Since the phase table stands west of a1's column, the 80 um between them is
no channel: the phase table's upper face and a1's lower face both look into
open rows. The rows are shared as follows:

======================================  ========  =======  =================================================
Channel                                 Width     Rows     Holds
======================================  ========  =======  =================================================
b1 over a1                              94.1 um   34.1 um  56 capture read registers and a spare cluster
above the phase table                   open      open     its 32 read-back registers, in the west strip
phase table over error table 0          85.5 um   25.5 um  64 read registers of two table faces
error table 0 over error table 1        87.2 um   27.2 um  64 read registers of two table faces
under error table 1                     53.5 um   23.5 um  a buffer band for its prefetch read data
a2 over b2                              94.1 um   34.1 um  56 capture read registers and a spare cluster
comb beside error table 1               60.3 um   none     two halos
comb beside b2                          91.1 um   31.1 um  rows that join the pocket under b2
======================================  ========  =======  =================================================

Sixty-four registers with their buffers take about 2,500 um2, a tenth of a
table channel's rows. A spare cluster needs two rows and some room above
and below, so the spare script keeps 9 um clear above and below a cluster's
site here, not rxdsp's 15 um, which no channel could give.

Error table 1's lower face reads too, and the rows under it lie beyond the
clock's reach west of x = 741 um. It stands five rows above its halo's
reach to the core edge, because the tap step drops any strip of rows under
its 14 um least width between a halo and a core edge. The flow puts a
buffer band there, as on rxdsp's outer faces, with a spare slot behind it,
and the face's registers sit in the rows within reach further east (the
read register script takes longer steps along the face for this). a2's top
edge lands 6 um under the notch's halo line, and the one row in that sliver
ends at a2's halo.

Pins
~~~~

The pins keep rxdsp's names, edges and order at a 4 um pitch, placed by
query from the new edges:

============  ====  =============  ===========  ===================================================
Edge          Pins  Span           Edge length  Placement
============  ====  =============  ===========  ===================================================
notch west    30    116.3 um       1,251.2 um   clk_sa at the corner, sample_valid, sample_a1, sample_b1
notch south   43    167.9 um       1,251.2 um   clk_sb at the corner, sample_a2, sample_b2, sample_comb
west          124   492.3 um       2,502.4 um   from the notch's height, beside the host port
south         15    56.1 um        2,502.4 um   clk_scan and the test pins, from the comb's east halo
============  ====  =============  ===========  ===================================================

rxdsp puts the test pins under the comb buffer. Here they start at the
comb's east halo, where the rows under b2 take their wires, so that no group
of pins is walled off behind a macro.

Supply, rows and reach
~~~~~~~~~~~~~~~~~~~~~~

VPWR and VGND enter on met5 at the outer edges as on rxdsp: every 27.2 um
along the west edge and the east arm's east end, and every 271.4 um along
the south edge and the north arm's north end, never on the notch edges. The
sign-off configuration lists them as printed by ``flow/power_sources.py``
from the floorplan.

Rows end 1.75 mm (Manhattan) from the notch's corner, as on rxdsp, because
every released insertion figure already includes the mux chain and 200 um
more would use up the 3.30 ns aim (design review, C1). Beyond that line
only buffer bands and their spare slots have rows. Every SRAM clock pin
lies within 1,777 um of the mux: the farthest are b2's clk1 at 1,739 um and
error table 1's clk1 at 1,717 um (r160).

=============  ==========  =========================================================
Region         Rows        Holds
=============  ==========  =========================================================
north arm      0.460 mm2   the b1 and a1 channel, and the strip west of them with the
                           host port, the FIFO's read side, the crossings by the
                           west pins and the phase table's read-back registers
body           0.836 mm2   the elbow (mux, sequencer, lanes, error-term and phase
                           stages), the rows east of the phase table, the table
                           channels and the strip west of the error tables
east arm       0.046 mm2   the a2 and b2 channel and the pocket under b2
buffer band    870 um2     error table 1's prefetch read buffers, and the slot behind it
=============  ==========  =========================================================

The floorplan check, ``make check-macros``, prints each macro's box and
halo, the channels, the rows by region, each used read face's farthest pin
to a row and each SRAM clock pin's distance from the mux, and the pins by
edge. It fails on a clock pin beyond 1,777 um or a used read face whose
farthest pin has no row within 100 um beyond its halo. ``make
check-macros-bad`` moves error table 1 against the west core edge (its clk1
then lies 1,949 um out) and removes the rows under error table 0, and must
fail by those two misses.

Layout settings
~~~~~~~~~~~~~~~

The layout starts from rxdsp-r2's flow and keeps every setting of its own
(table gates at the mux, leaf slew, first stage, repair margins, power
recovery). The settings that differ from rxdsp's scripts' defaults are
these:

=======================  ================================================================
Setting                  Value and reason
=======================  ================================================================
MACRO_SCRIPT             ``macros_compact.tcl``, the arrangement above
MACRO_HALO               30 um on every face, read by the pins, taps, buffer bands, read
                         registers, spares and the checks
TEST_PINS_FROM           ``comb_east``: test pins from the comb's east halo
SPARE_CLEARANCE_Y        9 um above and below a spare cluster's site
SPARE_MUX_KEEPOUT        clusters 40 um clear of the notch's corner, where the tree's arm
                         buffers and first stage arrive after the spares
READ_REGISTER_STEPS      longer steps along a read face, for error table 1's lower face
check-floorplan range    57.4 to 61.0% utilization over the L
REPAIR_FEW_CELLS         1: setup repair behind the tree and on the global routes changes
                         the cells of failing paths alone, where the flow's repair sized
                         11,100 cells up for 226 failing endpoints (r73); the cells'
                         power fell 0.89 mW (r77, s54p)
ROUTE_REPAIR_SLEW,       0.65 ns, 0.3 ns and the kit's maximum-RC rules: after detailed
ROUTE_REPAIR_SETUP,      routing, the drivers of nets over 0.65 ns with sign-off's
ROUTE_REPAIR_RULES       slow-corner rules one size larger, then rounds of repair on the
                         extracted wires that keep 0.3 ns of setup slack (r73 to r81)
GLOBAL_PLACEMENT_ARGS    ``-density 0.64``: the north arm's trunk stays short, and the first
                         global route ends with no edge over capacity (r160)
CLOCK_NORTH_BALANCE      1: the tree builder's delay chain on the north arm is taken out
                         behind the tree, and after the first global route the arm gets
                         the clock buffer behind its arm buffer that leaves the least
                         spread over all sinks on the global routes
                         (``flow/north_balance.tcl``; clkbuf_8 in r160)
CLOCK_MUX_LOW_LAYERS     1: the clock mux's own nets on met1 and met2, as rxdsp-grid64
ROUTE_RESERVE            0.2, 0.05, 0 and 0 on met1 to met4: single tracks over the result
                         FIFO by the west pins overflowed under the power grid's met4
                         straps with the default shares and with rxdsp-grid64's
                         (r152, r153)
ROUTE_REPAIR_TIE_ROOM    1: tie cells that the repair of the routed layout adds keep the
                         free site on each side that placement keeps, since a new conb_1
                         against an o21ai_0 broke npc.2 (r157, s97)
=======================  ================================================================

The channel mouths' soft blockages in ``flow/macros_compact.tcl`` are 40 um
wide each way from a mouth, not 20: the spare script read 20 um strips as
rows and put a cluster in one (r62's spare check).

Every shared script reads these with rxdsp's value as its default, so the
released designs build as before.

Targets
~~~~~~~

rxdsp-compact keeps rxdsp's targets and rxdsp-r2's power goals (at most
140.6 mW, and 51.01 mW in the cells), the die area goal of 6,262,100 um2,
func_a at least +0.20 ns at ss in the sign-off run, and the insertion aim
of 3.30 ns. Before detailed routing the global route must end with no
overflow. The switchover pulse is reported against 5.5555 ns and rxdsp's
5.5525 ns (ss) and 5.5531 ns (ff).

rxdsp-grid64
------------

``rxdsp-grid64`` is revision 3, for the instrument model that steps the
harmonic phase reference over 64 grid settings instead of 32. It is revision
2's function with the phase table doubled to 512 words, which puts it in the
same 2 KB macro (sky130_sram_2kbyte_1rw1r_32x512_8) as the other seven
SRAMs, on rxdsp's outline. CONFIG[11:8] reads 3 and CONFIG[12] reads 1.
rtl/, eco/, revision2/ and the locked testbench stay as released. A first
plan for this release doubled the error tables to 32 frequency points
instead, which needs ten macros, and was dropped (design review, D1 to D4).

==================  ==================================================================
Item                Implementation
==================  ==================================================================
RTL                 ``eco/rtl.patch``, ``revision2/rtl.patch`` and then
                    ``grid64/rtl.patch``, applied by make to a copy in
                    ``build/grid64/source``
testbench           rxdsp-r2's patched testbench with ``grid64/tb.patch``, which
                    expects revision 3
phase table         ``u_phase_table``, 512 x 32, word address {grid[5:0], k-1[2:0]},
                    word {gain[15:0], phase[15:0]} as before
grid setting        six bits from SETUP[21:16] through the committed set and the job
                    descriptor to the phase table's address
planted faults      ``grid64/faults``: grid bit 5 dropped from the phase address,
                    SETUP[21] ignored, and a host access that takes port 0 in a cycle
                    in which a prefetch read is due; the patched testbench must fail
                    on each, and on rxdsp-r2's RTL
                    (``make SIGNOFF_NAME=rxdsp-grid64 grid64-faults``)
sign-off            ``signoff/rxdsp-grid64.toml``: the locked limits, func_a, func_b
                    and scan_shift, and rxdsp-r2's two power goals
==================  ==================================================================

Table ports and read registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every table is served on port 0 alone. Revision 2 already let a host access
take its port only in a cycle with no prefetch read due, reads on port 1 as
well as writes on port 0, so revision 3 keeps that schedule and moves the
host read over to port 0. Prefetch reads go first, and host writes and host
reads follow in the order of arrival. A host read now comes back through
the port 0 capture registers, in the same pipeline as a prefetch read, and
the table port loads the read data register from them when the access in
that stage is a host read.

A job reads its four error terms of each port in four consecutive cycles
and the phase word in the first. With five lanes one job comes per pass, at
read address 256. With six lanes a pass can complete two harmonics, whose
jobs the sequencer announces in consecutive cycles, so their reads run back
to back. A host access therefore waits at most 4 cycles of clk_core with
five lanes and 8 with six lanes, as the interface specification gives it.

Port 1 of each table is tied off in ``rxdsp_sram_512_port0``: clk1 held
low, csb1 high and a constant address. Each table then has one clock pin in
use, one clock gate and one read face, and revision 2's three port 1 gates
and 96 read-back registers go. A tied clk1 keeps its tie net, so the
floorplan check lists a clock pin driven only by a tie cell on a line of its
own and does not measure it (design review, E2).

The 32 port 0 read registers of each table stay on the ungated clk_core, as
on revision 2. The tables stand along the west edge, with their read
registers 1,560 to 1,750 um from the mux, as far out as the latest sinks of
the tree, so a gate in front of them would add its delay to the latest
branch and threaten the 3.30 ns aim (design review, E1). The 96 read-back
registers that go save about 0.35 mW of clock power (0.040 pJ a clock edge
at 90 MHz), which more than pays for the larger phase table.

The three table gates are revision 2's, one on each clk0, enabled by the
port's registered select and test enabled by scan_en. They sit early in the
tree as on rxdsp-r2, and the tree's gate script takes three gates for this
design.

Register map
~~~~~~~~~~~~

=============  ===========  ==========================================  =============================
Register       Address      Revision 3                                  Revisions 0 to 2
=============  ===========  ==========================================  =============================
CONFIG         0x001        [11:8] reads 3, [12] reads 1                [12] reads 0
SETUP          0x102        [21:16] grid setting                        [20:16]; bit 21 reads 0
PHASE          0x800-0x9FF  {grid[5:0], k-1[2:0]}                       0x800-0x8FF; 0x900-0x9FF
                                                                        reads 0, writes change
                                                                        nothing
=============  ===========  ==========================================  =============================

The core registers pass 0x800-0x9FF to the table port on revision 3, and the
table port decodes bit 11 for the phase table and bits 8:0 as its word
address. Everything else in the map is revision 2's.

Floorplan
~~~~~~~~~

rxdsp-grid64 keeps rxdsp's outline, pins and supply points: the 2,815.2 um
square with the 1,407.6 um notch at the northeast corner, the core 5.52 um
(twelve sites) and 5.44 um (two rows) inside the die, and the clock mux at
the notch's inner corner. The core's L is 5.90 mm2. All eight macros are now
the 2 KB macro (683.10 x 416.54 um), and the macro placement is its own, in
``flow/macros_grid64.tcl``, found by instance name and placed in the data
flow's order. The released macro scripts are left as they are.

.. image:: figures/rxdsp-grid64_floorplan.png
   :width: 500

Macros
^^^^^^

In R0 a 2 KB macro has port 0's read data, write data and mask on its
bottom face, port 0's controls, most of its address and clk0 at the bottom
of its west face, port 1's read data and clk1 (at the right) on its top
face, and port 1's controls on its east face. An arm is 1,402 um wide, so
it holds one column of two macros. The capture
buffers read on port 1 and write on port 0, so both their clock pins are in
use. A table reads and is written on port 0 alone, so only its clk0 is in
use and it has one read face. We place the macros as follows:

- a1 and b1 stand in a column against the notch's west edge, where their
  samples enter. b1 is at the arm's far end in R180 and a1 below it in R0,
  so both read faces look into one channel, and b1's write controls face the
  notch edge. MX would bring b1's clk0 to 2,034 um from the mux.
- a2 and b2 stand in a column 430 um east of the notch's corner, a2 under
  the notch in MX and b2 below it in R0, both read faces into one channel
  whose west mouth opens to the lanes. a2's write controls face west and its
  write data the notch edge.
- The comb buffer stands on the south edge, two halos east of the phase
  table, in MY: its read face looks north into the elbow and clk0 comes to
  its lower right, 1,385 um from the mux. That leaves the rows between it and b2 joined to the east
  arm's strip, and the test pins at the south edge run out from under its
  east end.
- The three tables stand on the west edge. The phase table is in the
  southwest corner in R180 and error table 1 above it in MY, both reading
  into the channel between them, with clk0 and the port 0 controls turned
  east towards the stages and the mux. Port 1 is tied off, so a table can
  stand in an outer corner as long as its clk0 is within reach.
- Error table 0 stands two halos under a1 in R180. Its read face looks up
  into the north arm's west strip, and clk0 comes to its top right, 989 um
  from the mux. In MX, the other orientation that reads up, clk0 would lie
  at the macro's far west end, about 1,670 um out, and the port 0 controls
  would face the west edge instead of the error-term stage.
- The west pins run from the notch's height down to 913 um. Error table 0
  stands as high as a1 lets it, so the rows between the two error tables
  (310 um) lie open to 78 of the 124 west pins, and the rest reach
  them within about 100 um past a table's corner. The FIFO's read side and
  the host port are placed there, beside their pins.
- The elbow, between the tables, the comb, the east column and the notch,
  holds the mux, the sequencer, the lanes and the error-term and phase
  stages.

``make check-macros`` (runs r88 to r90) places them at:

=================================  ======  =====================================
Instance                           Orient  Box (um)
=================================  ======  =====================================
u_capture[1].u_buffer (b1)         R180    694.14 2,358.06 to 1,377.24 2,774.60
u_capture[0].u_buffer (a1)         R0      694.14 1,819.86 to 1,377.24 2,236.40
u_capture[2].u_buffer (a2)         MX      1,837.70 957.36 to 2,520.80 1,373.90
u_capture[3].u_buffer (b2)         R0      1,837.70 419.16 to 2,520.80 835.70
u_capture[4].u_buffer (comb)       MY      779.24 39.66 to 1,462.34 456.20
u_phase_table                      R180    35.88 39.66 to 718.98 456.20
u_error_table[1].u_buffer          MY      35.88 550.26 to 718.98 966.80
u_error_table[0].u_buffer          R180    35.88 1,336.86 to 718.98 1,753.40
=================================  ======  =====================================

Halos and channels
^^^^^^^^^^^^^^^^^^

Every face keeps a 30 um halo, the core edges and the notch included, since
every face of the 2 KB macro has signal pins. The busiest face in use is a
table's port 0 face, with 70 pins over 450 um (32 read data, 32 write data,
4 mask and 2 address bits). Its met4 pins leave straight out into the rows
in front, and a 30 um halo still has 44 met3 and 88 met1 tracks along the
face for the wires that turn there. Each macro's top edge is snapped to
0.8 um above a line of the router's 6.9 um grid, which widens some gaps by
a few um.

A capture channel is two halos and 60 um of rows. The 28 read registers of
one face take 270 um of one row in front of their pins, and the other rows
take the read bus's buffers and a spare cluster with rxdsp's 15 um of
clearance above and below (two rows and 30 um). A table channel is two
halos and 30 um of rows, for a buffer band in front of each face with its
two spare slot rows behind it (six rows, 16.3 um) and the first rows within
the clock's reach for the read registers of both faces. A gap that no read
face looks into is two halos and no rows.

=====================================  ========  =======  ===================================================
Gap                                    Width     Rows     Holds
=====================================  ========  =======  ===================================================
b1 over a1                             121.7 um  61.7 um  56 capture read registers, the read bus, a spare
                                                          cluster
a2 over b2                             121.7 um  61.7 um  the same for a2 and b2
error table 1 over the phase table     94.1 um   34.1 um  two buffer bands, their spare slots, and read
                                                          registers east of the reach line
phase table beside the comb            60.3 um   none     two halos; the phase table's port 0 controls and the
                                                          comb's read select and address run up it
a1 over error table 0                  66.5 um   none     two halos, over 24.8 um where the boxes overlap
error table 0 over error table 1       370.1 um  310 um   rows open to the west pins
=====================================  ========  =======  ===================================================

Soft blockages cover the mouths of the read channels, 40 um each way from
a mouth.

Pins and supply
^^^^^^^^^^^^^^^

The pins are rxdsp's, at the same positions, since no halo reaches a die
edge: clk_sa and clk_sb at the notch's corner with the samples along the
notch edges, 124 pins on the west edge from 1,409 um down to 913 um, and
the 15 test pins on the south edge from the notch's x. Thirteen of the test
pins lie under the comb's last 50 um and reach the rows beside b2 within
80 um. VPWR and VGND enter on met5 at rxdsp's points on the outer edges,
every 27.2 um along the west edge and the east arm's east end and every
271.4 um along the south edge and the north arm's north end, never on the
notch edges. ``signoff/rxdsp-grid64.toml`` lists them as
``flow/power_sources.py`` prints them from the floorplan.

Rows and the clock's reach
^^^^^^^^^^^^^^^^^^^^^^^^^^

Rows end 1.75 mm (Manhattan) from the notch's corner, as on rxdsp, and
every SRAM clock pin in use must lie within 1,777 um of the mux. The
farthest are the phase table's clk0 at 1,664 um and b2's clk1 at 1,662 um
(r90). The three tied-off clk1 pins are listed apart and not measured.

The elbow needs about 0.9 mm2 for the lanes, the sequencer and the stages
at the placement density (design review, D4), so the floorplan check fails
below 0.90 mm2 of rows within 1 mm of the mux.

===================================  ==========
Rows                                 Area (r90)
===================================  ==========
within 1 mm of the mux               1.059 mm2
within 1.75 mm of the mux            2.065 mm2
north arm                            0.491 mm2
east arm                             0.321 mm2
body                                 1.255 mm2
buffer bands and spare slots         2,807 um2
===================================  ==========

The phase table's read face lies 1,760 to 2,150 um from the mux and error
table 1's 1,670 to 2,060 um, mostly beyond the reach. The flow puts a
buffer band in front of each face in their shared channel, and each read
buffer (buf_4) goes to the band nearest its face: 27 in the phase table's
and 31 in error table 1's in r90. The read registers stand in the channel's
rows east of the reach line and beyond its mouth. The read register script
tries steps of up to 48 register widths along a face for them, but only
once every row of the face has failed with the short steps, so that the
other faces keep their registers in front of their pins. The registers of both faces stand
1,459 to 1,730 um from the mux. Both read paths are timed at ss, since the
band buffer drives up to 470 um of wire in the half cycle. At placement they
read +3.853 ns (phase table) and +3.851 ns (error table 1) with ideal clocks
and no derate (r90).

The floorplan check, ``make check-macros``, prints each macro's box, the
gaps, the rows by region and within 1 mm and 1.75 mm of the mux, each used
read face with the pins beyond the reach and those on a band, each clock
pin's distance, and the pins by edge. It fails on a clock pin in use beyond
1,777 um, a tied clock pin on a port in use, a used read face whose
farthest pin has neither a row nor, beyond the reach, a buffer band within
100 um past its halo, or less than 0.90 mm2 of rows within 1 mm of the mux.
``make check-macros-bad`` turns b1 to MX, cuts the rows and bands in front
of the phase table's read face, cuts the rows between the notch's corner
and the east column, and drives error table 0's clk0 from a tie cell, and
each must fail by its own miss.

Utilization
^^^^^^^^^^^

The eight macros take 2,276,308 um2 and the netlist 490,609 um2 once its
flops are scan flops, which is 46.9% of the core's L at the start, the
derivative's own figure. rxdsp grew by 1.8 points in placement, so
``make check-floorplan`` holds the placed design to 46.9 to 50.5%, never
below its starting figure and at most twice rxdsp's growth above it. r90
read 48.1% after placement.

Layout settings
^^^^^^^^^^^^^^^

The layout starts from rxdsp-r2's flow and settings (table gates at the mux,
leaf slew, first stage, repair margins, power recovery). The settings that
differ from the shared scripts' defaults are these:

========================  =================================================================
Setting                   Value and reason
========================  =================================================================
MACRO_SCRIPT              ``macros_grid64.tcl``, the arrangement above
MACRO_HALO                30 um on every face
READ_REGISTER_STEPS       steps of 24 to 48 register widths, for the read registers of the
                          phase table's and error table 1's faces
READ_REGISTER_STEPS_LAST  1: the long steps only after every row of a face has failed with
                          the short ones
READ_BUFFER_NEAREST_BAND  1: each read buffer in the band nearest its face, since the two
                          bands lie within each other's reach
TABLE_GATE_COUNT          3: one gate on each table's clk0, for the gate row at the mux and
                          the tree's gate script
check-floorplan range     46.9 to 50.5% utilization over the L
check-macros settings     tied clock pins apart, buffer bands beyond 1,750 um, and at least
                          0.90 mm2 of rows within 1,000 um of the mux
CTS_REPAIR_DESIGN         1: slew and capacitance repaired behind the tree first, since the
                          spare flops' reset net reaches that stage unbuffered (r92)
CTS_REPAIR_ALL_CELLS      1: the flow's timing repair over all cells behind the tree, where
                          a repair of failing paths alone left -0.671 ns (r94)
REPAIR_FEW_CELLS          1: on the global routes only failing paths' cells change, where
                          the flow's repair sized 3,641 cells up with nothing failing (r91)
ROUTE_RESERVE             0.2 0.1 0 0: no global routing reserve on met3 and met4, which
                          no cell pin uses, under the result FIFO's single-track overflow
ROUTE_REPAIR_SLEW,        0.65 ns, 0.3 ns and the kit's maximum-RC rules, rxdsp-compact's
ROUTE_REPAIR_SETUP,       repair on the routed layout
ROUTE_REPAIR_RULES
CLOCK_ROOT_DIRECT         1: the body arm's buffer on the first stage's buf_12 itself, without
                          the tree builder's cells between, which delayed the arm that sets
                          the insertion by 0.16 ns (r121 against r135)
CLOCK_MUX_LOW_LAYERS      1: the clock mux's short nets on met1 and met2, so that the gcell at
                          the notch's corner keeps its vertical tracks (r135 against r136)
CLOCK_SIDE_A_BUFFER       a clkbuf_8 21.16 um west and 2.72 um south of the notch's corner as
                          side A's first tree buffer on its test mux's output, whose load
                          keeps clk_sa's narrowest pulse at least as wide as release 1.5's
                          at both corners (r166, r169)
========================  =================================================================

Every shared script reads these with rxdsp's value as its default, so the
released designs build as before.

Targets
~~~~~~~

rxdsp-grid64 keeps rxdsp's targets: setup in func_a, func_b and scan_shift
at ss, hold at ss and ff, clk_core skew at most 0.6 ns and insertion at most
3.5 ns in both functional modes, static IR drop at most 3% on each rail, the
point time of 4,096 cycles, DRC, LVS, antennas, the spares' reach and the
locked die area. It adds these, judged on its own sign-off run or, where
that run cannot judge them, by the project's own checks:

===============================  ============================  =======================================================
Goal                             Bound                         Reason
===============================  ============================  =======================================================
power_mw                         at most 140.6 mW              rxdsp-r2's goal (90% of rxdsp's 156.242 mW), not relaxed
power_mw - macro_power_mw        at most 51.01 mW              rxdsp-r2's goal (95% of rxdsp's cells), not relaxed
func_a setup at ss               at least +0.20 ns             paths through the SRAMs rest on a typical-only view
clk_core insertion at ss         aim 3.30 ns                   room for a later ECO; judged after the tree and on the
                                                               routed layout, with the margin to 3.5 ns reported
global routing                   no overflow                   before detailed routing
switchover                       reported against 5.5555 ns    and against rxdsp's 5.5525 ns (ss) and 5.5531 ns (ff),
                                                               listed while short
===============================  ============================  =======================================================

The power goals should hold without new levers. The macro count is
unchanged, and the larger phase table sees a clock edge only when it is
accessed, about 8 reads in a 4,096-cycle point plus host accesses, which
adds about 10 uW of leakage and access energy. Against that the design has
96 registers and three gates fewer than rxdsp-r2.

Verification and build
~~~~~~~~~~~~~~~~~~~~~~

The reference model takes the number of grid settings as an option.
``python3 model/make_cases.py --grid64`` writes ``tests/cases/grid64``:
the cases ``boundary`` (grid settings 31 and 32) and ``top`` (grid setting
63), in the format of the other cases but with a phase table of 512 words
whose halves differ in every word. ``python3 model/check_model.py --grid64``
compares every set with the floating-point chain and checks that reading
the upper-half sets with grid bit 5 dropped misses every point. Without the
option both scripts behave as before, and the released cases regenerate
byte for byte.

The patched testbench writes and reads back every word of the three tables,
runs points at grid settings 31, 32 and 63 against the model's cases, and
reads and writes each table while points run. It loads all 512 phase words
before a point, so that a lost grid bit reads a written word of the lower
half. The planted faults must each fail it.

The routed netlist is proved equal to the derivative's patched RTL, and the
patched testbench, gate simulation, coverage and mutants run on it. The
clock gate check holds each table's port 0 clock to exactly the cycles that
select it, and a shift run with scan_en high shows every table gate passing
clk_scan. The own checks (floorplan, macros, read paths, scan shift, skew
and insertion, switchover, spares, reset) run with the derivative's
settings. make signoff builds and judges six designs, with the released
designs' routed DEFs equal to release 1.4's, and make views builds the
derivative's hand-off. CI adds its testbench, coverage and mutants, its
placement, floorplan checks, early check and equivalence, and stays within
20 minutes alone.

============  ===================================================================
Item          Name
============  ===================================================================
design        rxdsp-grid64, ``SIGNOFF_NAME=rxdsp-grid64``
files         ``signoff/rxdsp-grid64.toml``, ``designs/rxdsp-grid64.json``,
              patches and faults in ``grid64/``
build         ``build/grid64/source`` (patched RTL and testbench),
              ``build/flow-grid64`` (layout)
cases         ``tests/cases/grid64``
============  ===================================================================
