# Branches of the clk_rx family's trees delayed to the latest one's mean arrival

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage cts

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trees
# Every unit gate of the three root gates starts a tree behind its own buffer, and each
# root gate's ungated registers hang on a tree beside those gates. Every path among the
# three clocks is timed, so all of these trees are balanced to one mean arrival.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# {tree {driver head}}: the buffer whose output feeds the tree, and the tree's first buffer
set trees [dict create]
foreach gate {u_gate_root u_gate_d2 u_gate_d4} {
  set root_buffer [$block findInst clkbuf_$gate]
  foreach iterm [[output_net $root_buffer] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set unit [lindex [split [$inst getName] .] 0]
      set driver [$block findInst clkbuf_gate_$unit]
      set tree $unit
      foreach load [[output_net $driver] getITerms] {
        if {[$load isInputSignal]} {
          set inst [$load getInst]
        }
      }
    } else {
      set driver $root_buffer
      set tree ${gate}_registers
    }
    dict set trees $tree [list $driver [$inst getName]]
  }
}

# The phase counter hangs on the clock trunk beside the root gates.
dict set trees phase [list [$block findInst clkbuf_trunk_clk_rx] clkbuf_phase_clk_rx]

# Register clock pins under a tree's head
proc tree_registers {head} {
  set registers {}
  set pending [list [output_net $head]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend pending [output_net $inst]
      } else {
        lappend registers [$inst getName]
      }
    }
  }
  return $registers
}

# Balance items
# Wires of different length below a tree's head spread its registers by up to 0.5 ns,
# so we balance each branch below the head on its own: a delay buffer goes in front
# of the branch's first buffer. A tree whose head drives registers is one item.
set items [dict create]
set members [dict create]
dict for {tree pair} $trees {
  set head [$block findInst [lindex $pair 1]]
  set branches {}
  set loads 0
  foreach iterm [[output_net $head] getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend branches [$iterm getInst]
    }
  }
  if {$loads == [llength $branches]} {
    foreach branch $branches {
      dict set items [$branch getName] [list $head [$branch getName]]
      dict set members [$branch getName] [tree_registers $branch]
    }
  } else {
    dict set items $tree $pair
    dict set members $tree [tree_registers $head]
  }
}
puts "[dict size $items] balance items"
set trees $items

# Mean arrival of each tree at the slow corner
# The SRAM clock pins count with the registers, since the replay capture and the
# preamble buffer's paths start and end on them.
proc tree_means {{members ""}} {
  if {$members eq ""} {
    set members $::members
  }
  estimate_parasitics -placement
  set arrival [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ni {clk_rx clk_rx_d2 clk_rx_d4}} continue
    dict for {pin corners} $pins {
      if {[dict exists $corners slow]} {
        dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners slow]
      }
    }
  }
  set means [dict create]
  dict for {tree registers} $members {
    set sum 0.0
    set count 0
    foreach register $registers {
      if {[dict exists $arrival $register]} {
        set sum [expr {$sum + [dict get $arrival $register]}]
        incr count
      }
    }
    if {$count} {
      dict set means $tree [expr {$sum / $count * 1e9}]
    }
  }
  return $means
}

# Puts one buffer in front of a tree's head, beside the tree's driver.
set delay_count 0
proc delay_tree {tree {trees ""}} {
  if {$trees eq ""} {
    set trees $::trees
  }
  lassign [dict get $trees $tree] driver head
  set head_input [[$::block findInst $head] findITerm A]
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net [[$head_input getNet] getName] -load_pins [get_pins $head/A] \
    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] -buffer_name clock_balance_$::delay_count
  incr ::delay_count
}

# Rounds
# The first round inserts what 0.15 ns a buffer would call for, rounded down, since a
# buffer's delay varies with the wire that it takes over. Each later round adds one
# buffer to every tree still more than 0.06 ns early, so no tree passes the target by
# much.
set means [tree_means]
set target [tcl::mathfunc::max {*}[dict values $means]]
puts [format "latest tree mean %.3f ns" $target]
for {set round 1} {$round <= 12} {incr round} {
  set added 0
  dict for {tree mean} $means {
    set count [expr {$round == 1 ? int(floor(($target - $mean) / 0.15)) : ($target - $mean > 0.06 ? 1 : 0)}]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      delay_tree $tree
    }
    incr added $count
  }
  puts "round $round: $added buffers"
  if {!$added} break
  set means [tree_means]
}
dict for {tree mean} $means {
  puts [format "  %-24s mean %.3f ns" $tree $mean]
}

# Branches within each item
# Means alike can still hide branches apart: the third routed run's worst path ran
# between two branches of one u_replay item whose clocks came 0.38 ns apart
# (runs/route-third-signoff). Below each item's first buffer, every branch more than
# 0.1 ns earlier than the item's latest branch gets buffers in front of it, in the
# same rounds as above.
set branches [dict create]
set branch_members [dict create]
dict for {item pair} $trees {
  set top [$block findInst [lindex $pair 1]]
  set children {}
  foreach iterm [[output_net $top] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend children [$iterm getInst]
    }
  }
  if {[llength $children] < 2} continue
  foreach child $children {
    dict set branches [$child getName] [list $top [$child getName] $item]
    dict set branch_members [$child getName] [tree_registers $child]
  }
}
puts "[dict size $branches] branches below the balance items"
set branch_means [tree_means $branch_members]
for {set round 1} {$round <= 8} {incr round} {
  set latest [dict create]
  dict for {branch mean} $branch_means {
    set item [lindex [dict get $branches $branch] 2]
    if {![dict exists $latest $item] || $mean > [dict get $latest $item]} {
      dict set latest $item $mean
    }
  }
  set added 0
  dict for {branch mean} $branch_means {
    set gap [expr {[dict get $latest [lindex [dict get $branches $branch] 2]] - $mean}]
    set count [expr {$round == 1 ? int(floor($gap / 0.15)) : ($gap > 0.1 ? 1 : 0)}]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      delay_tree $branch $branches
    }
    incr added $count
  }
  puts "branch round $round: $added buffers"
  if {!$added} break
  set branch_means [tree_means $branch_members]
}
dict for {branch mean} $branch_means {
  puts [format "  %-24s %-24s mean %.3f ns" [lindex [dict get $branches $branch] 2] $branch $mean]
}
set means [tree_means]
dict for {tree mean} $means {
  puts [format "  %-24s mean %.3f ns" $tree $mean]
}

global_connect
detailed_placement
check_placement -verbose

save_stage clock_balance
