rxdsp-compact floorplan
=======================

The derivative's floorplan was built and checked before its first full
placement, with ``make SIGNOFF_NAME=rxdsp-compact floorplan check-macros``
at four threads (plan, section "rxdsp-compact"). Run r61 is the first
arrangement, r62 the one that stands.

r61: the first arrangement
--------------------------

The first try had the phase table flush with the error tables' east edge,
the comb against the east column and three rows under error table 1. Four
things failed on the way to a placed design:

- The tap step drops a strip of rows narrower than its 14 um least width
  between a halo and a core edge. Error table 1's 11 um under its halo went,
  buffer band and all, and its lower read face had no row within 418 um
  (the check's miss). Five rows are kept now.
- ``flow/clock_cells.tcl`` took the first row at the clk_sa pin's height,
  which the phase table split, and put the mux chain 800 um west of the
  corner. It now takes the row that holds the wanted place.
- The comb's 31 um strip beside the tables, a one-row sliver over a2 and
  the 27 um table channels had cells that no spare cluster could reach
  (the spare script's own error). The comb now stands two halos from the
  tables, the sliver ends at a2's halo, and clusters keep 9 um above and
  below their site instead of 15 um.
- A read register of error table 1's lower face was legalized into the
  spare slot behind the buffer band, 1,885 um from the mux, and the
  floorplan check failed on it. The read register script now takes longer
  steps along a face, and every register of that face sits in the rows
  within reach (332 fixed, none left).

Placed, r61 read 58.6% over the L, in the range 57.4 to 61.0%. At global
route the tree's insertion was 3.936 ns from clk_sa at ss (flow's figure)
and 26 gcell edges stood over the adjusted capacity at the mouth of the
channel under the phase table.

r62: the arrangement that stands
--------------------------------

The phase table moved to the error tables' west edge, which opens that
channel into the rows east of the table, and spare clusters keep 40 um
from the notch's corner, where a tree buffer was once moved onto a spare
held there. The check before placement reads, in part:

::

  u_phase_table.u_macro                MY       265.88   1059.20    745.66   1456.70   30.0
  u_capture[0].u_buffer.u_macro        u_capture[1].u_buffer.u_macro        east-west     94.06    34.06
  u_error_table[0].u_buffer.u_macro    u_error_table[1].u_buffer.u_macro    east-west     87.16    27.16
  ok    read face u_error_table[1].u_buffer.u_macro    south 32 pins, farthest row    4.7 um beyond the halo
  ok    clock pin u_capture[3].u_buffer.u_macro        clk1    1739 um from the mux
  ok    clock pin u_error_table[1].u_buffer.u_macro    clk1    1717 um from the mux
  ok    pins west          124 over   492.3 um of an edge of  2502.4 um
  check_macros: all checks passed

Its bad copies fail as they should (``make check-macros-bad``):

::

  break: u_error_table[1].u_buffer.u_macro moved to the west core edge
  MISS  clock pin u_error_table[1].u_buffer.u_macro    clk1    1949 um from the mux (limit 1777.0)
  break: 65 rows removed below u_error_table[0].u_buffer.u_macro
  MISS  read face u_error_table[0].u_buffer.u_macro    south 32 pins, farthest row  341.9 um beyond the halo (limit 100.0)

and ``make check-floorplan-bad`` on rxdsp-compact removes half the cells:

::

  MISS  utilization 53.0% of the L's core of 4.655 mm2 (57.4 to 61.0%)

At global route r62 read 3.635 ns of insertion (latest a table port
register in the channel under the phase table, earliest error table 1's
clk0 at 3.137 ns), setup +0.689 ns in func_a, and 24 edges over the
adjusted capacity, every one with free tracks. The tree is the open item:
the derivative's FIFO sits by the west pins, 1,200 to 1,700 um from the
mux, and 1,730 flops lie beyond 1,200 um against rxdsp-r2's 554.
