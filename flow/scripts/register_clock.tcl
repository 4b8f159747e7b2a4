# Clock of a register before the trees are built

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock of a register: followed back through the unit gate and the root gate in
# u_clkgen, or to the hclk port, through any buffer on the way
proc register_clock {iterm} {
  for {set depth 0} {$depth < 24} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    switch -glob [$inst getName] {
      u_clkgen.u_gate_root.* {return clk_rx}
      u_clkgen.u_gate_d2.* {return clk_rx_d2}
      u_clkgen.u_gate_d4.* {return clk_rx_d4}
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}
