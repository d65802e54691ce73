Faults of the first routed layouts (runs r4 to r6)
==================================================

The detailed router closed r4 with no violation before its antenna repair,
and the repair's new wires left 45. r5 left one, and the sign-off checks on
r5 found two antenna faults and 44 overloaded SRAM pins that the flow's own
checks had passed. All three kinds came from the floorplan's edges and the
SRAMs, and r6 routed clean and passed those checks.

Pins at the notch's west edge (r4)
----------------------------------

Thirty met3 spacing violations lay in a line at x = 1,407.3 um, on clk_sa,
sample_a1 and sample_b1::

    Metal Spacing  net:sample_b1[5] obstruction
      bbox = (1407.30, 1496.87) - (1407.60, 1497.17) on met3

The pins kept met3's least spacing, 0.3 um, from the notch's routing block,
but the block is wide metal, for which the rule asks 0.4 um. The notch-edge
pins now keep the wide-metal spacing (``flow/pins.tcl``).

Supply pins on the north edge (r4)
----------------------------------

Ten "port not drawn" markers and five shorts between VPWR and VGND lay on
met5 at y = 2,805 to 2,815 um. Each supply pin reached 10 um into the die,
while its stub stopped short of the topmost met5 strap, so the pins of one
net lay on the other's strap. Each pin now ends where its stub ends
(``flow/power_pins.tcl``). The feed points of ``signoff/rxdsp.toml`` lie on
the stubs and did not move.

A cell against the notch (r5)
-----------------------------

One met1 spacing violation stood between a clock leaf's net at a scan flop
in the north arm and the notch's met1 block, at x = 1,407.56 um. The rows
beside the notch ran right up to its edge. They now end two sites short of
it (``flow/floorplan.tcl``).

Two pins of one SRAM on one net (r5)
------------------------------------

Sign-off's ``check_antennas`` failed two nets that the flow's passed::

    net9521 on met4 at u_capture[1].u_buffer.u_macro/din0[26]
      (ratio 12691.73, at most 400.00)

The capture buffers write 77 data bits to two pins of one macro each, such
as din0[n] and din0[n+16]. The router joined the second pin to the first
over met4, and sign-off's check does not count the macro's pin as part of
the net's wire, so it read that met4 as a wire on the second pin's gate
alone. Each further pin of such a net now gets a buffer of its own after
the first placement (``flow/macro_inputs.tcl``, 101 pins).

SRAM pins that face out of the clock's reach (r5)
-------------------------------------------------

The electrical check failed 44 read-data pins over their Liberty limit of
27.56 fF, at all three corners::

    u_phase_table.u_macro/dout1[8]   limit 27.56 fF   load 58.90 fF

The rows end where they leave the clock's reach of 1.75 mm round the notch's
corner, and the phase table's top face and the second error table's bottom
face look out of that reach. Their read data ran up to 330 um to the
nearest rows, where repair had put its buffers. ``flow/buffer_bands.tcl``
now lays one row a halo in front of each such face, under a soft blockage,
and ``flow/read_buffers.tcl`` puts a buffer for each used pin there after
the first placement, fixed: 54 buffers in two bands. An exclusive region
over the bands stopped the timing-driven placer, and a hard blockage failed
the row check of the cells under it. In r6 the bands also held 17 buffers
and inverters of the later repairs, and no register.

Figures
-------

======================================  =======  =======
Sign-off check on the final layout      r5       r6
======================================  =======  =======
router violations                       1        0
antenna: nets over the ratio            2        0
capacitance: pins over, slow corner     44       0
setup slack (ns)                        0.650    0.766
hold slack (ns)                         0.108    0.123
======================================  =======  =======
