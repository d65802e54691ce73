# One net for each SRAM input pin

# The capture buffers write some data bits to two pins of one macro. The
# router then joins the second pin to the first over met4, and the sign-off
# antenna check, which does not count the macro's pin as wire, reads that
# stretch as met4 on a bare gate (ratios up to 12,700 against 400). A buffer
# of its own for every further pin gives each pin a driver and a wire of its
# own.
source $::env(FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set split 0
foreach net [$block getNets] {
  set seen {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm getIoType] ne "INPUT" || ![[$inst getMaster] isBlock] } {
      continue
    }
    if { [dict exists $seen [$inst getName]] } {
      set box [$iterm getBBox]
      set location [list [um [$box xMin]] [um [$box yMin]]]
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 \
        -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
        -location $location -buffer_name macro_input -net_name macro_input
      incr split
    }
    dict set seen [$inst getName] 1
  }
}
puts "macro inputs: $split pins given a buffer of their own"
