# Scan chains stitched by location: seven on the clk_rx family, one on hclk

source flow/scripts/load.tcl
load_stage global_place

set block [ord::get_db_block]

# Follows a clock pin back through the root and unit clock gates to its port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [[$driver getInst] findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [[$driver getInst] findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Root clock gate of a clk_rx family flip-flop: u_gate_root, u_gate_d2 or u_gate_d4
proc root_gate {iterm} {
  for {set depth 0} {$depth < 12} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^u_clkgen\.(u_gate_(?:root|d2|d4))\.} [$inst getName] -> gate]} {
      return $gate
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

# Scan flip-flops by clock
# The divider's phase counter stays off the chains so that it holds its reset phase
# through shift. Its scan enable and scan input are tied low.
set zero ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
    set zero [[$inst findITerm L_LO] getNet]
  }
}
set rx_flops {}
set hclk_flops {}
set rx_groups [dict create u_gate_root {} u_gate_d2 {} u_gate_d4 {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} continue
  if {[string match u_clkgen.phase* [$inst getName]]} {
    [$inst findITerm SCE] connect $zero
    [$inst findITerm SCD] connect $zero
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  switch $port {
    clk_rx {
      lappend rx_flops $inst
      set gate [root_gate [$inst findITerm CLK]]
      if {![dict exists $rx_groups $gate]} {
        error "scan flip-flop [$inst getName] is behind no root clock gate"
      }
      dict lappend rx_groups $gate $inst
    }
    hclk {lappend hclk_flops $inst}
    default {error "scan flip-flop [$inst getName] has no clock from a port"}
  }
}
puts "scan flip-flops: [llength $rx_flops] on the clk_rx family, [llength $hclk_flops] on hclk"

# Orders flip-flops in bands of 40 um, west to east and back, and keeps every
# synchroniser's second stage right behind its first.
proc chain_order {flops} {
  set band [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set second_stages [dict create]
  set names [dict create]
  foreach inst $flops {
    dict set names [regsub {\$.*$} [$inst getName] {}] 1
  }
  set keyed {}
  foreach inst $flops {
    set name [$inst getName]
    # Synthesis names a synchroniser's second stage after its output, q.
    if {[regexp {^(.*)\.(?:stage2|q)((?:\\\[[0-9]+\\\])?)\$} $name -> prefix index] && [dict exists $names $prefix.stage1$index]} {
      dict set second_stages $prefix.stage1$index $inst
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inst [lindex $item 2]
    lappend order $inst
    if {[regexp {^(.*\.stage1(?:\\\[[0-9]+\\\])?)\$} [$inst getName] -> stem] && [dict exists $second_stages $stem]} {
      lappend order [dict get $second_stages $stem]
      dict unset second_stages $stem
    }
  }
  dict for {stem inst} $second_stages {
    lappend order $inst
  }
  return $order
}

# Splits an order into chains of about equal length, never between the two stages
# of a synchroniser, so that no chain ends on a first stage.
proc split_chains {order count} {
  set length [expr {int(ceil(double([llength $order]) / $count))}]
  set chains {}
  set chain {}
  foreach inst $order {
    lappend chain $inst
    if {[llength $chain] >= $length && ![regexp {\.stage1(\\\[[0-9]+\\\])?\$} [$inst getName]]} {
      lappend chains $chain
      set chain {}
    }
  }
  if {[llength $chain]} {
    lappend chains $chain
  }
  return $chains
}

# Stitching
set scan_enable [[$block findBTerm scan_en] getNet]
proc stitch {chain index} {
  set block [ord::get_db_block]
  if {[regexp {\.stage1(\\\[[0-9]+\\\])?\$} [[lindex $chain end] getName]]} {
    error "chain $index would end on the synchroniser stage [[lindex $chain end] getName]"
  }
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $chain {
    [$inst findITerm SCE] connect $::scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts "chain $index: [llength $chain] flip-flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

# The clk_rx family's flip-flops are ordered clock by clock, so that a chain changes
# from one root gate's tree to another's at most once. Stitched by location alone, the
# third routed run's chains passed between the trees many times (how often was not
# counted), and the hold repair in functional mode gave its scan paths 902 buffers
# (hold_report.tcl on runs/route-third-signoff).
set rx_order {}
foreach gate {u_gate_root u_gate_d2 u_gate_d4} {
  puts "scan flip-flops behind $gate: [llength [dict get $rx_groups $gate]]"
  lappend rx_order {*}[chain_order [dict get $rx_groups $gate]]
}
set rx_chains [split_chains $rx_order 7]
if {[llength $rx_chains] != 7} {
  error "expected seven clk_rx chains, got [llength $rx_chains]"
}
for {set index 0} {$index < 7} {incr index} {
  stitch [lindex $rx_chains $index] $index
}
stitch [chain_order $hclk_flops] 7

save_stage chains
