rxdsp unit interfaces
=====================

This page fixes the ports between the units of ``rxdsp`` so that each unit can
be written and tested on its own. Every core unit takes ``clk`` (clk_core,
ungated) and ``rst_n`` (active low, asserted asynchronously, released by the
core reset synchronizer). A unit with a clock gate takes ``scan_en`` for the
gate's test enable and instantiates ``rxdsp_clock_gate`` itself. Arrays are
unpacked, ``[CHANNELS]`` and ``[LANES]`` index from 0. Types come from
``rxdsp_pkg``. A "pulse" is high for one clk cycle.

rxdsp_sequencer
---------------

Parameter LANES.

==========================  ================================  =================================================================
Port                        Dir                               Meaning
==========================  ================================  =================================================================
run                         in                                CONTROL.run
record_full                 in                                capture has a full record waiting
settings                    in                                settings_t of the record being processed (valid from swap on)
fifo_used[5:0]              in                                FIFO entries in use, as the core sees the read pointer
result_written              in                                pulse, one result entered the FIFO (or was dropped in host reset)
swap                        out                               pulse, start a point: capture swaps records
read_en                     out                               address valid this cycle (a pass is running)
read_first, read_last       out                               address 0 and address 511 of a pass
read_addr[8:0]              out                               capture read address
lane_active[LANES]          out                               lane has a pair in this pass
lane_channel[LANES][2:0]    out                               channel of the lane's pair
lane_harmonic_m1[LANES]     out                               [2:0] k-1 of the lane's pair
lane_job[LANES]             out                               job identifier of the lane's harmonic
freq[31:0]                  out                               frequency word of the running point
job_valid                   out                               pulse, one job announced (at read address 256, two pulses on
                            consecutive cycles for two jobs)
job_id                      out                               one-bit job identifier, alternates per job
job                         out                               job_t of the job
point_number[15:0]          out                               number of the last point started
busy                        out                               a point is in progress or reserved results are outstanding
==========================  ================================  =================================================================

lane_* and freq are set when a pass starts (read_first) and held until the
next pass starts. Lanes latch them when the first marker reaches them.

rxdsp_capture
-------------

===========================  =========  ===============================================================
Port                         Dir        Meaning
===========================  =========  ===============================================================
sample_pins[69:0]            in         {comb, b2, a2, b1, a1} from the ports, 14 bits each
sample_valid_pin             in         from the port
run                          in         CONTROL.run
side                         in         running side, synchronized into the core
committed                    in         settings_t, the committed set
swap                         in         from the sequencer
read_en, read_first,         in         from the sequencer
read_last, read_addr[8:0]
record_full                  out        a complete record waits for processing
capturing                    out        a record is being filled
settings                     out        settings_t of the record being processed
fill_csb, fill_web           out        port 0 of all five buffers (active low)
fill_wmask[3:0]              out        0011 for record 0, 1100 for record 1
fill_addr[8:0]               out
fill_data[CHANNELS][31:0]    out        sample in both halves
read_csb, read_addr_q[8:0]   out        port 1 of all five buffers
read_dout[CHANNELS][31:0]    in         port 1 data
bus_valid, bus_first,        out        read bus at the elbow, three cycles after read_* from the
bus_last                     sequencer
bus_sample[69:0]             out        {comb, b2, a2, b1, a1}, 14 bits each
===========================  =========  ===============================================================

rxdsp_lane
----------

==========================  ======  ===============================================================
Port                        Dir     Meaning
==========================  ======  ===============================================================
scan_en                     in      test enable of the lane's clock gate
cfg_active                  in      lane_active[l]
cfg_channel[2:0]            in
cfg_harmonic_m1[2:0]        in
cfg_job                     in
freq[31:0]                  in
bus_valid, bus_first,       in      from the capture
bus_last, bus_sample[69:0]
dump_valid                  out     pulse, the pass's sums are on dump_i and dump_q
dump_channel[2:0]           out
dump_job                    out
dump_i[23:0] dump_q[23:0]   out     DI and DQ
==========================  ======  ===============================================================

A pass is a run of samples with bus_valid high from bus_first to bus_last,
with no gap, and sample n of the pass is on the bus in cycle t0 + n. The
lane takes cfg_* and freq when bus_first arrives with bus_valid, computes the
step s = k F mod 2^32 then and keeps it. It needs its own copy because the
sequencer changes cfg_* three cycles before the next pass's first marker,
while the last samples of this pass can still be in the pipeline. The
channel and job are copied again at the last marker, so that they stay with
the dump when the next pass follows back to back.

======  ============  ============================================================
Stage   Edge          Registers
======  ============  ============================================================
A       t0 + n        x_a, the lane's channel picked from the bus, and its phase
                      ph_a = n s mod 2^32
B       t0 + n + 1    cos_b and nsin_b from the quarter table
C       t0 + n + 2    first multiplier stage, x C[15:8] and x C[7:0]
D       t0 + n + 3    second multiplier stage, (hi << 8) + lo, the 29-bit product
E       t0 + n + 4    38-bit accumulators
======  ============  ============================================================

The accumulators start at 2^14 on the first sample, so at the end of the
pass they hold I + 2^14 and Q + 2^14, and DI and DQ are simply their bits
37:15. The last sample's term is in the accumulators after edge t0 + 515, and
dump_valid is high in the cycle after that edge. dump_i and dump_q are read
straight from the accumulators, which change again from the next edge on, so
they are valid only with dump_valid.

The quarter table (``rxdsp_sine_rom``, written by its generator script) is
combinational and gives QS[a] and QS[256 - a] for a = 0 to 128 in every
cycle. A lane needs QS[m] and QS[256 - m] for m = 0 to 255, so it folds m
into the first octant, a = min(m, 256 - m), and swaps the two values back
when m > 128. Each read then covers 129 entries instead of 257. Offsets above
128 are never used and read QS[128] on both ports, so that bit 7 is a plain
override.

Only four control flops, in_pass_q and the three bits of drain_q, run on
the ungated clock. Everything else runs on the lane's gated clock, whose
enable is the OR of

- start, the first marker with bus_valid and cfg_active, in this cycle,
- in_pass_q, for samples 1 to 511 of an active pass,
- drain_q not zero, for the five edges after the last marker that bring the
  last sample to the accumulators and clear dump_valid again.

The gate samples its enable while clk is low and passes the rising edge at
the end of the cycle, so the enable must be high in each cycle whose closing
edge the lane needs, which is cycles t0 to t0 + 516 of an active pass. In
cycle t0 no register knows of the pass yet, so the enable takes the first
marker from the bus itself. That path runs from the capture's elbow register
through two gates to the clock gate and has the whole cycle. An inactive
pass opens nothing and dumps nothing.

rxdsp_dump_buffer
-----------------

Parameter LANES.

==============================  ======  ==========================================================
Port                            Dir     Meaning
==============================  ======  ==========================================================
dump_* [LANES]                  in      from the lanes
ready                           out     pulse, cycle D: all five channels of a job are in
ready_job                       out     its job identifier
bank_i[2][CHANNELS][23:0]       out     stored DI, by job identifier and channel
bank_q[2][CHANNELS][23:0]       out     stored DQ
==============================  ======  ==========================================================

A lane's dump is written into bank[dump_job][dump_channel] at the edge that
ends its dump_valid cycle, and several lanes dump in the same cycle: all five
at once with LANES = 5, while with LANES = 6 the two halves of a pass can
belong to two jobs, one in each bank. A bank keeps its values until a lane of
a later job with the same identifier dumps into it.

Each bank also keeps the set of its channels dumped since its last ready,
across passes. When a cycle's dumps complete the set, ready pulses with
ready_job in the next cycle (cycle D) and the set is cleared. With LANES = 6
both banks can complete in the same cycle, when harmonic k's last channel and
all of harmonic k+1 fall in one pass. The older job is then ready in cycle D
and the other in D+1, so jobs are always handed on in order. The older job is
that of the lowest lane dumping, since a pass's pairs rise with the lane
number.

Two banks hold two jobs in flight, so a pass may touch at most two jobs,
which allows LANES up to 6, or 10. Lane l holds pair pL + l in pass p, so
where LANES is a multiple of five lane l only ever dumps channel l mod 5, and
bank channel c takes data from those lanes alone. With other lane counts
every lane can reach every channel. A simulation check in the unit flags a
dump outside that map.

rxdsp_table_port
----------------

==============================  ======  ==========================================================
Port                            Dir     Meaning
==============================  ======  ==========================================================
job_valid, job_id, job          in      from the sequencer
host_req                        in      pulse, a table access from the core registers
host_write, host_addr[11:0],    in      held from host_req until host_done
host_wdata[31:0]
host_done                       out     pulse, access complete
host_rdata[31:0]                out     read data, valid with host_done and held after it
desc[2]                         out     job_t by job identifier
terms[2][2][4][31:0]            out     error words by job identifier, port, term
cal[2][31:0]                    out     phase table word by job identifier
error_* , phase_*               out/in  port signals of the three macros
==============================  ======  ==========================================================

Prefetch of a job's nine words ends within 16 cycles of job_valid. The four
words of each error table are read on port 0 in four consecutive cycles,
with the phase word in the first of them. Read data is registered beside
each macro in the cycle after the address and copied into the bank in the
next, so the nine words are in place seven cycles after job_valid.

rxdsp_error_stage
-----------------

==============================  ======  ==========================================================
Port                            Dir     Meaning
==============================  ======  ==========================================================
scan_en                         in
ready, ready_job                in      from the dump buffer
bank_i, bank_q                  in      from the dump buffer
terms                           in      from the table port
corrected_valid                 out     pulse, by D+16 (planned D+8)
corrected_job                   out
corrected_i[4][23:0]            out     a1c, b1c, a2c, b2c, held until the next corrected_valid
corrected_q[4][23:0]            out
==============================  ======  ==========================================================

rxdsp_phase_stage
-----------------

==============================  ======  ==========================================================
Port                            Dir     Meaning
==============================  ======  ==========================================================
scan_en                         in
ready, ready_job                in      from the dump buffer
bank_i, bank_q                  in      comb of the job from the dump buffer
corrected_*                     in      from the error stage
desc, cal                       in      from the table port
result_valid                    out     pulse, one result for the FIFO
result_data[39:0]               out
point_done                      out     pulse, the last result of a point was written
psi_valid                       out     pulse
psi_harmonic_m1[2:0]            out
psi_value[19:0]                 out     psi_u(k)
busy                            out     a job is in progress
==============================  ======  ==========================================================

The rotor starts one cycle after psi_w with t = psi_w - k phi1, or at k = 1
with t = -arg(a1c), which is psi_w(1) - phi1. The last result of a job leaves
at D+59 for k = 1, which also vectors a1c, and at D+43 otherwise.

rxdsp_core_regs
---------------

Core side of the register handshake. The request and the held address and
data come from the host port. The request is synchronized inside.

==============================  ======  ===============================================================
Port                            Dir     Meaning
==============================  ======  ===============================================================
cross_rst_n                     in      core side reset of the crossing (core or host reset)
host_request                    in      four-phase request from the host port (host domain)
host_write, host_addr,          in      held by the host port while the request is high
host_wdata
core_ack                        out     four-phase acknowledge (core domain)
core_rdata[31:0]                out     held while core_ack is high
run                             out     CONTROL.run
committed                       out     settings_t
table_req ... table_rdata       out/in  to the table port
status inputs                   in      busy, capturing, side, point_number, sequence of the last point
psi_valid, psi_*                in      from the phase stage
==============================  ======  ===============================================================

rxdsp_host_port
---------------

clk_host domain. Pin registers for reg_*, host registers, CLK_SEL (cleared by
the core reset as the host domain sees it), host side of the register
handshake, POINT_COUNT from the point-done toggle through a three-stage
synchronizer. Outputs clk_sel to the clock mux. Every reset input but
rst_host_port_n and rst_core_port_n asserts on a clk_host edge. Those two
assert at once and hold reg_ack low: the host reset always, the core reset for
core and CLK_SEL accesses, which are answered again after the core reset if
it falls just as they are answered.

rxdsp_result_fifo
-----------------

Write side on clk_core (write pulse, 40-bit data, fifo_used[5:0]), read side
on clk_host (result_valid, result_ready, result_data), six-bit Gray pointers
through synchronizers, in three stages into clk_host and in two into clk_core.
Reset on each side by the crossing reset of that side. Writes while the core
side is in reset are dropped.
