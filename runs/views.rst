Hand-off views
==============

The views were first built on a copy of layout run r19, and then for
release 1.0 on layout run r30 (below).

Layout run r19
--------------

``make views`` was run on a copy of the build that sign-off run s3 judged
(layout run r19): the routed database, DEF, netlist and GDS, the SRAM view
copies, s3's extraction at the three corners and the switchover reports,
copied into an empty build folder under their usual paths. make got ``-o``
for the flow's results and the SRAM views, so that it took them as built
and did not start the flow again::

  make views -o .../6_final.odb -o .../6_final.v -o .../6_final.gds \
    -o .../def/6_final.def -o .../views/sky130_sram_*.{lef,lib} \
    LAYOUT_RUN=r19 SIGNOFF_RUN=s3

The copy had the RTL report and the routed report at ss, but no switchover
report at ff, which ``make switchover`` does not write yet. Without it make
stopped before building anything::

  make: *** No rule to make target '.../reports/switchover_ff.rpt',
  needed by '.../views_out/switchover_ff.rpt'.  Stop.

For the rest of the run the RTL report was copied in as
``switchover_rtl.rpt`` and a two-line stand-in text took the place of
``switchover_ff.rpt``, so that file in the test's folder is not a
switchover report. From an empty views folder the run took 4 min 24 s at
four threads and exited with 0. Its checks::

  views lef pins: pass, 214 in the LEF, 214 in the DEF, missing {}, other shapes or use {}
  views lib rxdsp_func_a_ff_n40C_1v95.lib: pass, 214 pins, missing {}, extra {}
  views lib rxdsp_scan_shift_ss_100C_1v60.lib: pass, 214 pins, missing {}, extra {}
  views sdc rxdsp_func_a.sdc: pass, clocks {clk_host clk_sa clk_sb}, 2038 constraints
  views sdc rxdsp_func_b.sdc: pass, clocks {clk_host clk_sa clk_sb}, 2035 constraints
  views sdc rxdsp_scan_shift.sdc: pass, clocks {clk_scan}, 638 constraints
  views hold rxdsp_func_a_ff_n40C_1v95: model above the block's early arrival by at most 0.096 ns,
    at result_data[17] (clk_host, 1.941 ns against 1.844 ns), 74 outputs
  views hold rxdsp_scan_shift_ff_n40C_1v95: model above the block's early arrival by at most 0.144 ns,
    at result_data[17] (clk_scan, 2.927 ns against 2.783 ns), 80 outputs

The LEF's other checks (size, supplies, the notch on li1 to met5) and all
eight models passed as well. ``make views-bad`` then saw both new checks
fail by their own verdict::

  views sdc rxdsp_func_a.sdc: FAIL, ..., names /opt/signoff; names source; 2 messages,
    first: Warning 363: rxdsp_func_a.sdc line 139, pin 'u_host.no_such_q/D' not found.
  views lib rxdsp_func_a_ff_n40C_1v95.lib: FAIL, 214 pins, missing {reg_ack}, extra {reg_acq}

=================================  ==============================  ======================================
Hand-off                           Before                          After
=================================  ==============================  ======================================
timing models                      func_a, func_b at ss, ff, tt    and scan_shift at ss, ff
model built from                   DEF, copies of the SDCs         layout database, hand-off SDCs
constraints                        source the sign-off helper      stand-alone, checked on the netlist
netlists, SPEF, reports            in the flow's folders           in the views folder
hold margin at the outputs         0.05 ns on reg_ack, by hand     0.096 ns, 0.144 ns in scan_shift
manifest                           none                            sizes, checksums, contents, runs
=================================  ==============================  ======================================

The models leave out the block's on-chip variation on both sides. With
the block's own derates (0.95 early, 1.05 late) set on the func_a model at
ss, OpenSTA gave the same early and late arrivals as the flat block at
reg_ack, result_valid, reg_rdata[5] and result_data[17], within 1.8 ps
(4.3508 and 4.8099 ns on the rise of reg_ack, against 4.3512 and
4.8100 ns). This was a check by hand and is not part of ``make views``.

Faults met on the way
---------------------

Read back in one OpenSTA session, the func_b and scan_shift models failed
with 572 and 1,630 warnings such as "timing group setup not found in cell".
OpenSTA compares a cell with any cell of the same name read before, here
the func_a model's, and warns about each arc that the two do not share. The
check now reads each model in a session of its own.

The first hold comparison put every model's clock-to-output 0.7 ns below
the block's own arrival. With ideal clocks OpenSTA takes the model's clock
insertion back off each arc, so the comparison now propagates the clocks,
as the top must too (``reg_ack`` at ff reads 1.61 ns, against 0.80 ns with
ideal clocks).

The generator reads the SRAMs' one Liberty view at each of the three
corners, so the timer held their derates three times. The check compares the
constraints as sets of lines, which leaves out such repeats.

Not checked
-----------

The GDS, the SPEF and the netlist without supply pins are copies and were
only listed. The netlist with supply pins was read in OpenSTA with the fast
SPEF, with no warning beyond black boxes for the fill and tap cells, which
have no Liberty view. After a change to the constraints' header, make rebuilt the
constraints, models and checks in 3 min 38 s with the same verdicts and
figures, and make views-bad failed both copies again. The manifest of that
run names commit ``f9e8ac8``. The LEF is unchanged and is being
reworked separately.

Release 1.0 on layout run r30
-----------------------------

``make views LAYOUT_RUN=r30 SIGNOFF_RUN=s5`` ran on the clean build that
sign-off run s5 judged, after ``make signoff``, with no ``-o`` and nothing
copied. The checkout had moved on to commit ``f225c7a`` by then, whose
changes since ``6fed9d4`` are documents, the views' make rules and the
clock gate check's models, none of them an input of the layout, so make
rebuilt nothing of the flow. The manifest names commit ``f225c7a``, r30 and
s5. The LEF is now the layout tool's abstract with the L drawn into it
(record "L outline of the hand-off views"). Every check passed::

  views lef size: pass, 2815.2 by 2815.2 um against the die's 2815.2 by 2815.2 um
  views lef pins: pass, 214 in the LEF, 214 in the DEF, missing {}, other shapes or use {}
  views lib rxdsp_scan_shift_ff_n40C_1v95.lib: pass, 214 pins, missing {}, extra {}
  views sdc rxdsp_func_a.sdc: pass, clocks {clk_host clk_sa clk_sb}, 2038 constraints
  views hold rxdsp_func_a_ff_n40C_1v95: model above the block's early arrival by at most 0.075 ns,
    at result_data[34] (clk_host, 1.492 ns against 1.417 ns), 74 outputs
  views hold rxdsp_scan_shift_ff_n40C_1v95: model above the block's early arrival by at most 0.136 ns,
    at scan_out[1] (clk_scan, 2.675 ns against 2.540 ns), 80 outputs
  check_lef_notch outline: pass, OVERLAP 5945927.6 um2 against the L's 5945927.6 um2, 0.0 um2 differ
  check_lef_notch notch pins on the boundary: pass, 73 pins within 5 um of a notch edge, 0 apart from it
  check_lef_notch: 0 failures
  check_gds_notch: 51 layers read, 0 with shapes in the notch

All eight models and all three constraints files passed as well. ``make
views-bad check-lef-notch-bad check-gds-notch-bad`` then saw each check
refuse its broken copy::

  views sdc rxdsp_func_a.sdc: FAIL, ..., names /opt/signoff; names source; 2 messages
  views lib rxdsp_func_a_ff_n40C_1v95.lib: FAIL, 214 pins, missing {reg_ack}, extra {reg_acq}
  check_lef_notch: 3 failures
  check_gds_notch layer 68/20: FAIL, 1 shapes (0 labels), 100.0 um2 in the notch

The GDS, the SPEF and the netlists are copies and were only listed, with
their checksums, in the manifest.
