# Scan twin of each flip-flop master

# Plain flops become their scan twins of the same drive (dfxtp_2 -> sdfxtp_2).
# Latches, clock gates and flops that are already scan flops have no twin.
proc scan_master_name { master_name } {
  if { [regexp {^sky130_fd_sc_hd__(df[a-z]+)_([0-9]+)$} $master_name -> kind drive] } {
    return "sky130_fd_sc_hd__s${kind}_${drive}"
  }
  return ""
}
