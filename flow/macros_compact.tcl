# SRAM placement of rxdsp-compact, found by master and name

source $::env(FLOW_DIR)/macro_procs.tcl

set block [ord::get_db_block]
lassign [core_box] core_x1 core_y1 core_x2 core_y2
set site [[lindex [$block getRows] 0] getSite]
set ::site_width [$site getWidth]
set ::core_x $core_x1
set row_height [$site getHeight]
lassign [notch_box] notch_x notch_y
set halo [macro_halo]

# Rows kept in front of each face, beyond the two halos of a channel. The
# table channels take the 64 read registers of two read faces, and the
# capture channels the 56 of two capture read ports.
set table_rows [dbu 21.76]
set capture_rows [dbu 27.2]

# Error table 1 stands far enough from the west edge that its clk1 pin, at
# the macro's top left in MY, stays within 1,777 um of the clock mux.
set table_west [dbu 260]

# Rows under error table 1 take a band of buffers for its port 0 read data
# and the spare slot behind it, since those rows lie beyond the clock's
# reach. The tap step drops every row between a halo and the core edge where
# that strip is under its 14 um least row width, so five rows are kept.
set table_band [expr { 5 * $row_height }]

set sram_512 sky130_sram_2kbyte_1rw1r_32x512_8
set sram_256 sky130_sram_1kbyte_1rw1r_32x256_8
set a1 [find_macro $sram_512 {u_capture\[0\].u_buffer.u_macro$}]
set b1 [find_macro $sram_512 {u_capture\[1\].u_buffer.u_macro$}]
set a2 [find_macro $sram_512 {u_capture\[2\].u_buffer.u_macro$}]
set b2 [find_macro $sram_512 {u_capture\[3\].u_buffer.u_macro$}]
set comb [find_macro $sram_512 {u_capture\[4\].u_buffer.u_macro$}]
set error0 [find_macro $sram_512 {u_error_table\[0\].u_buffer.u_macro$}]
set error1 [find_macro $sram_512 {u_error_table\[1\].u_buffer.u_macro$}]
set phase [find_macro $sram_256 {u_phase_table.u_macro$}]

# In R0 port 1's read data is on the top face and port 0's on the bottom,
# port 0's controls on the west face and port 1's on the east. clk0 sits at
# the bottom left and clk1 at the top right, so MY brings clk1 to the top
# left and clk0 to the bottom right.

# West column, bottom up: the three tables in MY, with their prefetch
# controls and clk0 towards the elbow and their read-back controls towards
# the host port by the west pins. Every table face reads, so each channel
# has rows.
#
# The phase table stands 220.8 um west of the error tables, eight tap
# steps, so that the taps by the mux keep their places. Flush with them,
# it left an 80 um passage under a1 for every net between the elbow and the
# north arm's west strip, and the global route overflowed there at any
# placement density that kept the north arm's tree short (record "Release
# 1.7"). Moved west, its upper face looks into the west strip and the rows
# east of it join the elbow.
set table_x [expr { $core_x1 + $table_west }]
set phase_shift [dbu 220.8]
set error1_box [put_macro $error1 MY $table_x \
  [expr { $core_y1 + $table_band + $halo + [height_of $error1] }] 0 0]
set error0_box [put_macro $error0 MY $table_x \
  [expr { [lindex $error1_box 3] + 2 * $halo + $table_rows + [height_of $error0] }] 0 0]
set phase_box [put_macro $phase MY [expr { $table_x - $phase_shift }] \
  [expr { [lindex $error0_box 3] + 2 * $halo + $table_rows + [height_of $phase] }] 0 0]

# North arm, against the notch's west edge: b1 at the far end in R180, with
# clk1 at its bottom left and its read data facing down, and a1 below in R0,
# its read data facing up into the same channel, which keeps the least rows
# so that a1 stands as far as it can above the phase table.
set column_x [expr { $notch_x - $halo - [width_of $a1] }]
set b1_box [put_macro $b1 R180 $column_x [expr { $core_y2 - $halo }] 1 1]
set a1_box [put_macro $a1 R0 $column_x \
  [expr { [lindex $b1_box 1] - 2 * $halo - $capture_rows }] 1 1]
set capture_gap [expr { [lindex $b1_box 1] - [lindex $a1_box 3] - 2 * $halo }]
if { $capture_gap < $capture_rows } {
  error "the channel between a1 and b1 keeps [um $capture_gap] um of rows"
}

# East arm, at its far end: a2 under the notch in MX and b2 below in R0,
# read data into the channel between, whose mouth opens west to the lanes.
# The column stands clear of the south-east corner, where b2's clk1 would
# lie beyond the clock's reach.
set east_x [expr { $core_x2 - $halo - [width_of $a2] }]
set a2_box [put_macro $a2 MX $east_x [expr { $notch_y - $halo }] 1 1]
set b2_box [put_macro $b2 R0 $east_x \
  [expr { [lindex $a2_box 1] - 2 * $halo - $capture_rows }] 1 1]

# a2's top snaps 6 um under the notch's halo line, which leaves one row
# between its halo and the notch that no spare cluster could reach. Rows in
# such a sliver end at the halo's west edge.
set least_row [dbu 14]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < [lindex $a2_box 3] + $halo || [$box yMax] > $notch_y + $least_row
       || [$box yMin] >= $notch_y || [$box xMax] <= [lindex $a2_box 0] - $halo } {
    continue
  }
  lassign [$row getOrigin] row_x row_y
  set sites [expr { ([lindex $a2_box 0] - $halo - $row_x) / $::site_width }]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $::site_width
  }
}

# comb on the south edge between the tables and the east column, read data
# facing north to the lanes. It stands two halos from error table 1, so that
# the rows left between it and the east column are wide enough for a spare
# cluster below b2; a 30 um strip beside the tables could take none, and
# cells there lay beyond a cluster's reach.
set comb_box [put_macro $comb R0 [expr { [lindex $error1_box 2] + 2 * $halo }] \
  [expr { $core_y1 + $halo + [height_of $comb] }] 0 0]

report_macros [list $a1 $b1 $a2 $b2 $comb $error0 $error1 $phase]

# halos clear of each other, the core edges and the notch
set boxes [list $b1_box $a1_box $a2_box $b2_box $comb_box $error0_box $error1_box $phase_box]
check_spacing $boxes $halo [expr { 2 * $halo }] [list $core_x1 $core_y1 $core_x2 $core_y2] $notch_x $notch_y
channel_mouths $boxes $halo [dbu 110] [dbu 40]

source $::env(FLOW_DIR)/pins.tcl
