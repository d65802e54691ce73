# SRAM placement around the elbow of the L, found by master and name

source $::env(FLOW_DIR)/macro_procs.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
lassign [core_box] core_x1 core_y1 core_x2 core_y2
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::core_x $core_x1
set core_y $core_y1
set core_right $core_x2
set core_top $core_y2
lassign [notch_box] notch_x notch_y

set halo [dbu 60]
# a channel holds the read registers of the two macros that face it
set channel [dbu 180]
# The elbow keeps about 1 mm2 of rows for the lanes and the stages after
# them. The east arm's macros start elbow_east from the notch's corner, and
# the comb's buffer, on the south edge, ends comb_east from it.
set elbow_east [dbu 400]
set comb_east [dbu 180]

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

# Port 1 (read) has its data on the top face in R0, and port 0 on the bottom
# face; the clock pins sit at the left (port 0) and top right (port 1). Each
# face with read data looks into open rows or a channel, never into a halo
# that runs to an edge.

# north arm: b1 at the far end with its read data facing the channel, a1
# below with its read data facing the same channel
set b1_box [put_macro $b1 R180 [expr { $notch_x - $halo - [width_of $b1] }] \
  [expr { $core_top - $halo }] 1 1]
set a1_box [put_macro $a1 R0 [expr { $notch_x - $halo - [width_of $a1] }] \
  [expr { [lindex $b1_box 1] - $channel }] 1 1]

# east arm: a2 under the notch, b2 below, read data into the channel between
set a2_box [put_macro $a2 MX [expr { $notch_x + $elbow_east + $halo }] \
  [expr { $notch_y - $halo }] 0 1]
set b2_box [put_macro $b2 R0 [expr { $notch_x + $elbow_east + $halo }] \
  [expr { [lindex $a2_box 1] - $channel }] 0 1]

# comb southwest of the elbow, read data facing north to the lanes
set comb_box [put_macro $comb MY [expr { $notch_x + $comb_east - [width_of $comb] }] \
  [expr { $core_y + $halo + [[$comb getMaster] getHeight] }] 1 0]

# tables between the elbow and the west edge, clock pins turned towards the
# elbow
set error0_box [put_macro $error0 MY [expr { $::core_x + $halo }] \
  [expr { [lindex $a1_box 1] - $halo }] 0 1]
set error1_box [put_macro $error1 MY [expr { $::core_x + $halo }] \
  [expr { [lindex $error0_box 1] - $channel }] 0 1]
set phase_box [put_macro $phase R0 [expr { $::core_x + $halo }] \
  [expr { [lindex $error0_box 3] + $channel + [[$phase getMaster] getHeight] }] 0 0]

report_macros [list $a1 $b1 $a2 $b2 $comb $error0 $error1 $phase]

# halos clear of each other's macros, the core edges and the notch
set boxes [list $b1_box $a1_box $a2_box $b2_box $comb_box $error0_box $error1_box $phase_box]
check_spacing $boxes $halo $halo [list $::core_x $core_y $core_right $core_top] $notch_x $notch_y
channel_mouths $boxes $halo [expr { $channel + $halo }] [dbu 40]

source $::env(FLOW_DIR)/pins.tcl
