# Gate-level netlist and scan chain lengths of a stitched database

set database $::env(CHECKS_SCAN_DB)
set out_dir $::env(CHECKS_SCAN_OUT)
set chain_count 8

read_db $database
set block [ord::get_db_block]
write_verilog $out_dir/netlist.v

# Cells that pass the scan path or the clock on, and whether they invert it
proc pass_through {master} {
  if {[regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} $master]} {
    return 0
  }
  if {[regexp {^sg13g2_inv_[0-9]+$} $master]} {
    return 1
  }
  return ""
}

proc is_scan_flop {master} {
  return [string match sg13g2_sdf* $master]
}

proc driven_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Scan successors
# Every endpoint that a net reaches through buffers and inverters: a scan flip-flop or
# an output port, with the inversion on the way.
proc scan_endpoints {net inverted} {
  set endpoints {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $master] && $pin eq "SCD"} {
      lappend endpoints [list flop $inst $inverted]
      continue
    }
    set inverts [pass_through $master]
    if {$inverts ne ""} {
      set output [output_iterm $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend endpoints {*}[scan_endpoints [$output getNet] [expr {$inverted ^ $inverts}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend endpoints [list port $bterm $inverted]
    }
  }
  return $endpoints
}

# Clock domain
# The clock pin is followed back through buffers, inverters and clock gates to its port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "unclocked"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driven_iterm $net]
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*gcp_* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[pass_through $master] ne ""} {
      set iterm [$inst findITerm A]
    } else {
      return "driven by $master"
    }
  }
  return "too deep"
}

# Chains
# Each chain is followed from its scan input to the scan output that it reaches, one
# flip-flop at a time through SCD and Q.
set chain_file [open $out_dir/chains.txt w]
set cell_file [open $out_dir/chain_cells.txt w]
set plusargs {}
set failures 0
set on_chain [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "chain $index: no scan_in\[$index\] net"
    incr failures
    continue
  }
  set net [$bterm getNet]
  set inverted 0
  set length 0
  set domains {}
  set end ""
  while {1} {
    set endpoints [scan_endpoints $net $inverted]
    if {[llength $endpoints] != 1} {
      puts "chain $index: [llength $endpoints] scan successors after $length flip-flops on net [$net getName]"
      incr failures
      break
    }
    lassign [lindex $endpoints 0] kind endpoint inverted
    if {$kind eq "port"} {
      set end [$endpoint getName]
      break
    }
    set name [$endpoint getName]
    if {[dict exists $on_chain $name]} {
      puts "chain $index: $name is already on chain [dict get $on_chain $name]"
      incr failures
      break
    }
    dict set on_chain $name $index
    incr length
    puts $cell_file "$index $length $name"
    set domain [clock_port [$endpoint findITerm CLK]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set net [[$endpoint findITerm Q] getNet]
  }
  if {$end ne "scan_out\[$index\]"} {
    puts "chain $index: ends at '$end', not at scan_out\[$index\]"
    incr failures
  }
  if {[llength $domains] != 1} {
    puts "chain $index: clock domains $domains"
    incr failures
  }
  puts "chain $index: $length flip-flops, clock [join $domains {, }], [expr {$inverted ? {inverting} : {non-inverting}}]"
  puts $chain_file "$index [join $domains +] $length $inverted"
  lappend plusargs "+length$index=$length" "+inverted$index=$inverted"
}
close $chain_file
close $cell_file

# Flip-flops on no chain
# Only the divider's phase counter may stay off the chains.
set off_chain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_scan_flop $master] && ![dict exists $on_chain [$inst getName]]} {
    lappend off_chain [$inst getName]
  } elseif {[string match sg13g2_df* $master]} {
    lappend off_chain [$inst getName]
  }
}
set unexpected [lsearch -all -inline -not -glob $off_chain u_clkgen.phase*]
puts "flip-flops on no chain: [llength $off_chain], of which [llength $unexpected] outside u_clkgen.phase"
foreach name [lrange $unexpected 0 19] {
  puts "flip-flop $name is on no chain"
}
incr failures [llength $unexpected]

set plusarg_file [open $out_dir/chains.plusargs w]
puts $plusarg_file [join $plusargs " "]
close $plusarg_file

if {$failures} {
  puts "scan chain trace: $failures errors"
  exit 1
}
