Release 1.5 (sign-off runs s66 to s71)
======================================

Release 1.5 adds ``rxdsp-grid64``, revision 3 with a phase table of 64 grid
settings (implementation plan, section "rxdsp-grid64"). Its floorplan and
layout are in the records "rxdsp-grid64 floorplan" and "rxdsp-grid64
layout". The five released designs stay as released. The release rests on
a clean checkout of commit ``01e0fa2``. ``make SIGNOFF_NAME=NAME gds
finish NUM_CORES=4`` first built the six layouts, three at a time (rxdsp,
rxdsp-100 and rxdsp-r2, then rxdsp-eco1 on rxdsp's base, rxdsp-compact and
rxdsp-grid64), in 9 min. ``make signoff SIGNOFF_ARGS=--release`` then
found every layout up to date and judged the six designs in turn, each
sign-off run followed by the own checks, from 04:33 to 07:27 (2 h 54
min) on one machine, one sign-off run at a time. Each sign-off run was thus the
release run itself: ``--release`` applies the release bars, with nothing
open, and the record check holds each design's figures to
``runs/signoff.csv``, which was not rewritten.

Five designs gave SIGNOFF PASS with release 1.4's figures. rxdsp-grid64
gave SIGNOFF FAIL on exactly the items that stand in ``signoff/pending``
as 'tool:' rows (power, ir and the two power goals), because a release
run allows no open item. Every other check of s71 passed, and so did its
own checks except the switchover pulse, as in every design. rxdsp-grid64
is therefore not released as signed off. Its hand-off folder was built
and checked like the others.

Layouts
-------

Each routed DEF (``build/<flow folder>/def/6_final.def``) was compared
with its reference by SHA-256. All six are equal:

====  =============  ==========  ==============================  ================
Run   Design         Build time  Reference                       DEF (SHA-256)
====  =============  ==========  ==============================  ================
r108  rxdsp          214 s       r82 (release 1.4)               86851fc139f5fbcb
r109  rxdsp-100      230 s       r83                             ab38413432dbc653
r110  rxdsp-eco1     110 s       r84, on r108's base             a063b3cbd60c8cc6
r111  rxdsp-r2       224 s       r85                             c50be9596b18c8c3
r112  rxdsp-compact  305 s       r86                             91a196ef63471940
r113  rxdsp-grid64   239 s       r106, the layout of s65         f0e3e9eb9f8e72af
====  =============  ==========  ==============================  ================

====  =============  ========  =====  ======  =====  ======  ========  ===  =========
Run   Design         Sign-off  Stage  WNS     TNS    Hold    Overflow  DRC  Cell area
====  =============  ========  =====  ======  =====  ======  ========  ===  =========
r108  rxdsp          s66       final  +0.945  0.000  +0.130  n/r       0    564,499
r109  rxdsp-100      s67       final  +0.195  0.000  +0.129  n/r       0    562,935
r110  rxdsp-eco1     s68       final  +0.945  0.000  +0.130  n/r       0    564,499
r111  rxdsp-r2       s69       final  +0.347  0.000  +0.128  n/r       0    557,471
r112  rxdsp-compact  s70       final  +0.424  0.000  +0.121  n/r       0    539,492
r113  rxdsp-grid64   s71       final  +0.529  0.000  +0.112  0         0    556,276
====  =============  ========  =====  ======  =====  ======  ========  ===  =========

WNS and TNS are sign-off's at ss in the main mode (func_a100 for
rxdsp-100, func_a otherwise), hold is the worst at ff, and the DRC markers
and cell area are sign-off's too. n/r: the five released designs' global
route figures were not read, as in release 1.4, since their DEFs equal
the references'. r112's DEF is r81's, whose global route ended with 54
edges over. r113's global route, as r106's, stored no congestion marker
after its last incremental route.

Sign-off runs
-------------

The last line of each run::

  s66  SIGNOFF PASS rxdsp: 31 passed; not applicable: frozen, rebuilt, levels
  s67  SIGNOFF PASS rxdsp-100: 31 passed; not applicable: frozen, rebuilt, levels
  s68  SIGNOFF PASS rxdsp-eco1: 32 passed; not applicable: rebuilt, levels
  s69  SIGNOFF PASS rxdsp-r2: 31 passed; not applicable: frozen, rebuilt, levels
  s70  SIGNOFF PASS rxdsp-compact: 31 passed; not applicable: frozen, rebuilt, levels
  s71  SIGNOFF FAIL rxdsp-grid64 (not signed off): 28 passed; failed: power, ir,
       goals; not applicable: frozen, rebuilt, levels

s71's power and ir checks stopped as in s63 to s65, with the message that
the pending rows quote::

  error run: power.macro_mw: sky130_sram_1kbyte_1rw1r_32x256_8 must be a macro
  of the layout, with a power above zero

and the goals check had no power figure to judge. The record check passed
on all six (15 of 15 items on rxdsp-grid64, 17 on rxdsp-compact, 16 on
rxdsp). The figures that the README and the Results document give for the
five released designs (setup at ss in each mode, worst hold, power and
cell power, cell area, synthesized cells, wire length, coverage, mutants
caught, IR drop) are release 1.4's to the digits recorded there, and
rxdsp-grid64's are s65's: func_a +0.529 ns, func_b +4.355 ns and
scan_shift +21.006 ns at ss, hold +0.112 ns at ff, 45,685 cells as
synthesized, 556,276 um2 of cells, 2.508 m of wire, 97.08% of lines and
97.23% of branches, and 90% of all mutants and 75% of the control
mutants caught.

A power-only run of the same command on r106 at the start of this build
(signoff 1.6d, as installed) stopped with the same message, so the
'tool:' rows stand.

Power by class of rxdsp-grid64
------------------------------

The stopped power check still writes its instance table: s71's
``power/power.log`` ends with ``SCRIPT FINISHED``, every one of 198,321
pins has the workload's activity (``unannotated.txt`` is empty), and the
table is byte-equal to s65's. ``scripts/power_breakdown.py --table-only``
(``make SIGNOFF_NAME=rxdsp-grid64 power-breakdown``) classes it beside
s69, rxdsp-r2's run of this build. On s69 the table's sums with the
limits' 8 mW per SRAM equal sign-off's power_mw and macro_power_mw
exactly, so the same sums on s71 are taken as sign-off takes its
figures. They are still not a sign-off figure::

  Group, mW                                           s71        s69  difference
    clock                                          12.651     13.086      +0.435
    sequential                                     24.231     24.601      +0.370
    combinational                                  13.428     13.316      -0.112
    macro                                          89.170     89.205      +0.035 *
    total (power_mw)                              139.480    140.207      +0.727
  Class, mW
    tree                                           12.525     12.948      +0.423
    flops                                          23.982     24.394      +0.412
    repair buffers                                  4.338      4.677      +0.339
    logic                                           9.083      8.602      -0.481

That is 139.480 mW against 140.6 and 50.310 mW in the cells against 51.01
(estimates, since the SRAMs' view is typical only), within 0.21 and 0.06 mW
of the own check's 139.268 and 50.248 mW. Against rxdsp-r2, the tree saves
0.42 mW with 31 fewer cells, the flops 0.41 mW with 90 fewer (port 1's
read-back registers), and the repair buffers 0.34 mW with 1,989 fewer;
the logic costs 0.48 mW more.

Own checks
----------

After each sign-off run ``make signoff`` ran the own checks. On the five
released designs they gave release 1.4's results, switchover and clock
insertion included. On rxdsp-grid64:

====================  ===================================================================
Check                 Result
====================  ===================================================================
floorplan             all checks passed
floorplan only        all checks passed (``check-macros``: tied clock pins listed apart,
                      reach, read faces and buffer bands, rows near the mux)
spares                61 clusters, 791 cells, farthest logic cell 214.8 um placed and
                      routed
scan shift            PASS, six chains of 1,274 (five) and 1,273 flops, 0 wrong
reset                 PASS, no unknown control output
switchover            RTL PASS; routed netlist FAIL, 5.5552 ns (high pulse) at ss and
                      5.5534 ns (low pulse) at ff against 5.5555 ns (listed)
clock skew            PASS, 3.080 ns (clk_sa) and 3.092 ns (clk_sb) insertion and
                      0.415 ns skew at ss; 0.208 ns inside the 3.30 ns aim
clock gates           PASS in all four runs; in the shift run every table port 0 clock
                      passes 256 clk_scan edges and every tied port 1 clock none
register equivalence  7,655 registers paired and proved against the patched RTL
GDS notch             no shape in the notch, (1,407.6, 1,408.96) to (2,815.2, 2,815.2) um
planted faults        PASS, the patched bench passes on the patched RTL and fails on
                      each of the three planted faults and on rxdsp-r2's RTL
power and IR drop     PASS, 139.268 mW (at most 140.6), 50.248 mW in the cells (at most
                      51.01), 0.493% drop on VPWR and 0.489% on VGND (estimates)
====================  ===================================================================

The only failing targets of ``make signoff`` were the switchover pulse, in
each of the six designs, as listed in ``signoff/pending``, and
rxdsp-grid64's release run; make therefore ended with status 2.

Hand-off views
--------------

After the sign-off run of each design, ``make SIGNOFF_NAME=<design> views
LAYOUT_RUN=<run> SIGNOFF_RUN=<run> NUM_CORES=4`` built its hand-off folder
on the same build while the later designs were judged, one folder at a
time, in 214 to 317 s each. Every check of all six folders passed
(``check.txt``), with release 1.4's figures for the five released designs
and r106's for rxdsp-grid64. The manifests give these SHA-256 prefixes:

=============  ======  ================  ================  ================  ================
Design         Layout  rxdsp.gds         rxdsp.lef         rxdsp.v           rxdsp_pg.v
=============  ======  ================  ================  ================  ================
rxdsp          r108    26f29801bbd6a9c1  c656c6e1adbade3d  80aad76a3da0e8ce  f064fdd607d7debd
rxdsp-100      r109    83a975dbd836d506  97869db695289eaa  c800084781083e62  be36e69cc412f679
rxdsp-eco1     r110    ebcef7c4369d3aad  d2b4711afe8e09c4  8f3e1ed287710087  5bf00b77a0eba4e4
rxdsp-r2       r111    beecee53a2b8b5fd  7d7fa029de4368c6  d5521b359a26ec2e  e88fd4b469bf4037
rxdsp-compact  r112    edd4625ece3c6cb5  c77266868c85bb62  9a3428e8fcc18835  66e8a1f38636228f
rxdsp-grid64   r113    da199db73a112508  d3be0a0e049514a2  df19391fce3a1ea8  47139b4cc4108c43
=============  ======  ================  ================  ================  ================

The five released designs' abstracts and netlists equal release 1.4's byte
for byte. Their GDS files are not byte-equal to release 1.4's, since a GDS
library and each of its structures carry the date of writing, but
KLayout's ``strmcmp`` finds no difference in any pair (exit 0), and it
fails on rxdsp's GDS against rxdsp-100's. rxdsp-grid64's abstract and netlists equal those of
the folder built on r106 ahead of the release build, and its GDS compares
equal with ``strmcmp``. rxdsp-eco1's abstract compared PASS with rxdsp's.
The fast models' hold margins are release 1.4's (0.075 and 0.128 ns for
rxdsp and rxdsp-eco1, 0.068 and 0.121 ns for rxdsp-100, 0.086 and
0.125 ns for rxdsp-r2, 0.053 and 0.132 ns for rxdsp-compact), and
rxdsp-grid64's 0.063 and 0.113 ns. Each manifest names commit
``01e0fa2`` and its layout and sign-off runs.

On the same build ``views-bad`` (``missing {reg_ack}``),
``check-lef-notch-bad`` (the square abstract, 3 failures) and
``check-gds-notch-bad`` (a 100 um2 shape in the notch) each refused
rxdsp-grid64's broken copy. They were not run again for the released
designs, whose checks are unchanged since release 1.4.

Rebuilds ahead of the release build
-----------------------------------

This release changed shared scripts of the flow behind settings whose
defaults keep the released designs as they were: the clock gate row and
the tree's gate script (three gates for rxdsp-grid64), the read register
and read buffer placement, the repair behind the tree, the global routing
reserve, and the place of the failing-path repair, which moved into
``tools/``. To see that the defaults hold, a clean clone of commit
``0612cbe`` built every design through GDS with ``make SIGNOFF_NAME=NAME
gds finish NUM_CORES=4``, three at a time, and each routed DEF was compared
with the reference's byte for byte:

====  =============  ==========  =========  ================  =====
Run   Design         Build time  Reference  DEF (SHA-256)     Equal
====  =============  ==========  =========  ================  =====
r100  rxdsp          197 s       r82        86851fc139f5fbcb  yes
r101  rxdsp-100      218 s       r83        ab38413432dbc653  yes
r102  rxdsp-eco1     118 s       r84        a063b3cbd60c8cc6  yes
r103  rxdsp-r2       207 s       r85        c50be9596b18c8c3  yes
r104  rxdsp-compact  314 s       r86        91a196ef63471940  yes
r105  rxdsp-grid64   251 s       r99        8af743c497cfc69d  yes
====  =============  ==========  =========  ================  =====

rxdsp-eco1's time excludes its base, built by r100. r105's routed netlist
equals r99's as well. No sign-off run or own check was run on r100 to
r105. r106 then changed rxdsp-grid64's antenna repair (``ANTENNA_REROUTE``,
off for the other five). A clean clone of commit ``858a5e5`` built it
through GDS in 259 s (run r107), and its routed DEF and netlist equal
r106's.

CI
--

``bash .ci/run`` ran alone from a fresh clone of commit ``1f4df32``, which
holds this record's first version, with an empty HOME and nothing else
running on the machine: 32 of 32 steps passed in 637 s, with 47 locked
files, within the aim of 20 minutes. Its four lanes ended 3.4 (rxdsp-grid64's
placement), 6.8 (rxdsp's and rxdsp-compact's flow), 10.0 (clock gates,
rxdsp-eco1's faults, rxdsp-r2's bench) and 10.6 minutes (the benches of
rxdsp, rxdsp-100, rxdsp-eco1 and rxdsp-grid64) after the start. Earlier in
this release the same steps took 731 s at ``27a1ca7`` and 767 s at
``9627ac0``, also alone; the cause of the spread was not looked into.

Not checked
-----------

The switchover check reads the pulse with sign-off's parasitics in a gate
simulation, not in a circuit simulation of the chain. rxdsp-grid64's power
and IR drop rest on the own check and on the stopped check's instance
table, not on a sign-off verdict, and the own check's IR drop on rxdsp-r2
reads about a quarter higher than sign-off's (cause not found). Only
rxdsp-grid64's hand-off had its broken copies run again in this build.
