Register-by-register equivalence of the routed netlist (layout run r19)
=======================================================================

The sign-off's rtl check compares the routed netlist with the RTL register
by register. On the build of s3 (layout run r19) it proved the next states
of 6,498 of 7,730 registers and left the other 1,232 to 64 random runs of
20,000 cycles, which found no difference. Its note names only the first
three of them, all in the error-term stage's multipliers, and the README and
the sign-off record put all of them there, as 1,230. We now prove every register of the
routed netlist against its RTL register with ``make equivalence-registers``,
in about a minute on four threads, and a broken copy is seen to fail.

Where the open points are
-------------------------

A run of ``signoff run signoff/rxdsp.toml --only rtl`` on copies of r19's
routed DEF and synthesized netlist gave the same note (PASS, 254 s), and the
check's list of the points that it does not prove puts the 1,232 in the
multipliers of two stages, the five lanes and the phase rotor. Most of them
hold products.

================================================================  ======
Registers left to random cycles                                   Points
================================================================  ======
error-term multipliers, ``u_error.g_port[0..1].u_multiplier``        482
phase-stage multiplier, ``u_phase.u_multiplier``                     225
lane partial products, ``u_lane[*].u_unit.{i,q}_{hi,lo}_c``          350
lane phase steps, ``u_lane[*].u_unit.step_q``                        131
phase rotor, ``u_phase.u_rotor.rotor_x``, ``rotor_z``, ``start``      44
total                                                              1,232
================================================================  ======

The sign-off's configuration has no key that lets its check take a proof
from elsewhere. ``[[retimed]]`` only hands registers to the random runs,
and a block proved at its own level has to be a hardened block with a
layout of its own. So nothing in ``signoff/rxdsp.toml`` can close these
points, and the note stays on every sign-off run.

What was tried
--------------

The complex multiplier alone, synthesized with the flow's synthesis script
and an 11.111 ns clock, gave 4,201 cells and 406 registers, and was proved
register by register against its RTL in 1.5 s. That netlist is not the one
on the chip, though, and the flat netlist keeps no boundary of the module at
which a proof could cut it out, so we did not take this further.

The claim of ``make equivalence``, run on the routed netlist, proved it
equal to the RTL at its outputs and SRAM pins in 33 s, with registers free
to pair as they may. With every one of the 7,732 flops made an output on
both sides, the same claim proved each flop equal to its RTL register in
every cycle in 26 to 57 s. But the broken copy below left it undecided after
253 s of a 300 s budget, so it was not seen to fail on a fault in a
multiplier, and it was dropped.

The strict claim pairs every register of the netlist with its RTL register
by name and proves its next state, clock and reset. The RTL has no lockup
latches, so the step gives each latch's input to the scan data pins that
the latch fed, which a held ``scan_en`` shuts off. Synthesis left out 52 RTL
register bits that nothing reads (bit 21 of each lane's high partial
products and the low 21 bits of the phase multiplier's sums), which stay
without a partner. On r19's routed netlist the step passed in 53 s, with
all 74 outputs and 470 SRAM pins proved as well::

  equivalence: 7741 registers paired one to one, next state and pins proved; 52 RTL register bits and 0 netlist registers without a partner

The same step on r19's placed netlist passed in 66 s.

The broken copy
---------------

``make equivalence-registers-bad`` swaps the A1 and B1 inputs of the
a22oi gate nearest the D pin of
``u_error.g_port[0].u_multiplier.in_phase_high[20]``, a register that the
sign-off left to random cycles. The check found that register's next state
different within 43 s. Because of the 52 unpaired RTL bits it builds no
trace and ends with exit 2 rather than 1, so the target passes on exit 1, or
on exit 2 with that register named, and on nothing else::

  broken gate: _055944_ (sky130_fd_sc_hd__a22oi_1), A1 on _016260_, B1 on _016258_
  equivalence: next state of u_error.g_port[0].u_multiplier.in_phase_high[20] differs

Figures
-------

=====================================  =====================  ==========================
Layout run r19                         sign-off rtl check     ``make equivalence-registers``
=====================================  =====================  ==========================
registers whose next state is proved   6,498 of 7,730         7,741 of 7,741 paired
registers left to random cycles        1,232                  none
broken multiplier copy                 not tried              fails (exit 2, named)
time                                   434 s (s3), 254 s      53 s, four threads
                                       (rerun)
=====================================  =====================  ==========================

The two count registers differently: the sign-off by the RTL's bits, the
step by the netlist's flops and clock gates.

Left open
---------

The runs were made on copies of r19's databases, not on a fresh build.
``make equivalence-registers`` needs the routed database, and CI, which stops
after placement, does not run it. The strict claim leaves glitches and
crossings between the clocks to timing and simulation, as the placed check
does, and it does not look at the scan path, which the scan shift check
covers. The sign-off's note that 1,232 points rest on random cycles remains,
since its check cannot take this proof.
