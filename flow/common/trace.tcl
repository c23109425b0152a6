# Netlist tracing for the scan steps

# The output pin or input port that drives a net, or empty.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

# The net on the first signal input of a cell.
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# The register, port or logic output that a net's value comes from, through buffers and inverters.
proc value_source {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || [$driver getTypeName] eq "dbBTerm"} { return $driver }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $driver }
    set net [input_net $inst]
  }
  return ""
}

# The port whose clock reaches a clock pin, through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    if {[$driver getTypeName] eq "dbBTerm"} { return [$driver getName] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [input_net $inst]
    } else {
      return ""
    }
  }
  return ""
}
