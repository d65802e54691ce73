# Which clock tree a pin hangs on

# Output pin of a buffer or inverter, or "" for any other cell
proc buffer_output { inst } {
  set master [[$inst getMaster] getName]
  if { [regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master] } {
    return Y
  }
  if { [regexp {__(buf|clkbuf|bufbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} $master] } {
    return X
  }
  return ""
}

# Traces a clock pin back through buffers, inverters and clock gates to the
# cell that starts its tree, and returns that cell's name, or the port's
# name with "port " in front.
proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net eq "NULL" } {
      return ""
    }
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin getIoType] eq "OUTPUT" } {
        set driver [$pin getInst]
      }
    }
    if { $driver eq "" } {
      return "port [$net getName]"
    }
    if { [regexp {__s?dlclkp_} [[$driver getMaster] getName]] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [buffer_output $driver] ne "" } {
      set net [[$driver findITerm A] getNet]
    } else {
      return [string map {\\ ""} [$driver getName]]
    }
  }
  return ""
}
