# Rebalance of the rx family's clock trees on the routed design's extracted parasitics

# One corner in this session: with both loaded, a divided clock's early arrival at
# slow takes the fast corner's latency up to its root gate, which put clk_rx_d2 0.26 ns
# early here.
set flow_corners slow
source flow/scripts/load.tcl
source flow/scripts/parasitics.tcl
set ::clock_tree_built 1
load_stage antennas

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/reports
file mkdir $reports

# Extraction in a session of its own, as in the eco stage
exec env FLOW_EXTRACT_STAGE=antennas openroad -no_init -no_splash -threads [ord::thread_count] -exit \
  -log $flow_dir/logs/extract_antennas.log flow/scripts/extract.tcl >@ stdout 2>@ stderr
read_matching_spef $flow_dir/antennas.slow.spef

source flow/scripts/eco_procs.tcl

# Target
# The skew target holds at slow with 5% OCV: the latest late arrival less the earliest
# early arrival, less the pessimism of the pair's common path. The trees were balanced
# on placement estimates by their mean arrival, and routed they spread 0.53 ns between
# means, which the derates take to 0.67 ns. Every pair of the rx family shares the
# trunk from the clock pin to the root gates, so we hold each early arrival to the
# latest late one less the trunk's pessimism and 0.55 ns, which leaves 0.05 ns for the
# nets that are routed again.
set goal 0.55
set late_margin 0.02
set rx_family {clk_rx clk_rx_d2 clk_rx_d4}

# Early and late arrival of a pin's rising clock edge, for the rx family
proc slow_arrival {pin} {
  set early ""
  set late ""
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
      if {$clock ni $::rx_family} continue
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
      if {$side eq "min" && ($early eq "" || $time < $early)} {
        set early $time
      }
      if {$side eq "max" && ($late eq "" || $time > $late)} {
        set late $time
      }
    }
    $paths finish
  }
  return [list $early $late]
}

# Trees
# Each register and SRAM clock pin of the family, with the cells from its net's driver
# up to the clock port: buffers and clock gates, leaf first.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_input {inst} {
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  return $input
}

proc build_trees {} {
  array unset ::pin_of
  array unset ::sink_iterm
  array unset ::path_of
  array unset ::below
  set ::sinks {}
  sta::worst_slack_cmd max
  foreach pin [sta::all_registers -clock_pins] {
    lassign [slow_arrival $pin] early late
    if {$early eq "" || $late eq ""} continue
    set name [get_full_name $pin]
    set ::pin_of($name) $pin
    lappend ::sinks $name
    set iterm [sta::sta_to_db_pin $pin]
    set ::sink_iterm([$iterm getName]) $name
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq ""} break
      lappend cells [$driver getName]
      lappend ::below([$driver getName]) $name
      set net [[clock_input $driver] getNet]
    }
    set ::path_of($name) $cells
  }
}

proc measure {names} {
  sta::worst_slack_cmd max
  foreach name $names {
    set ::arrival($name) [slow_arrival $::pin_of($name)]
  }
}

# The family's trunk: the deepest cell above every sink
proc trunk {} {
  set count [llength $::sinks]
  foreach cell [lreverse $::path_of([lindex $::sinks 0])] {
    if {[llength $::below($cell)] == $count} {
      set trunk $cell
    }
  }
  return $trunk
}

proc spread {names} {
  set early 1e9
  set late -1e9
  set first ""
  set last ""
  foreach name $names {
    lassign $::arrival($name) pin_early pin_late
    if {$pin_early < $early} {
      set early $pin_early
      set first $name
    }
    if {$pin_late > $late} {
      set late $pin_late
      set last $name
    }
  }
  return [list $early $late $first $last]
}

proc pessimism {cell} {
  set pin [get_pins $cell/X]
  lassign [slow_arrival $pin] early late
  return [expr {$late - $early}]
}

proc report_family {title} {
  lassign [spread $::sinks] early late first last
  set trunk_pessimism [pessimism $::trunk]
  puts [format "%s: earliest early %.3f ns (%s), latest late %.3f ns (%s), %.3f ns apart less %.3f ns at %s" \
    $title $early $first $late $last [expr {$late - $early - $trunk_pessimism}] $trunk_pessimism $::trunk]
  set low 1e9
  set high -1e9
  foreach name $::sinks {
    set middle [expr {([lindex $::arrival($name) 0] + [lindex $::arrival($name) 1]) / 2}]
    set low [expr {min($low, $middle)}]
    set high [expr {max($high, $middle)}]
  }
  puts [format "%s: nominal spread %.3f ns" $title [expr {$high - $low}]]
}

proc setup_summary {title} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  puts [format "%s: worst setup slack at slow %.3f ns" $title $worst]
}

build_trees
set trunk [trunk]
measure $sinks
report_family "extracted, before"
setup_summary "extracted, before"
set before [net_signatures]
set placed_before [placement_snapshot]
global_route -start_incremental

# Late side
# A leaf buffer at the far end of a long branch net sees a slow edge and arrives last:
# in release 1.0 the root gate's own tree had two leaves with three u_replay registers
# 450 um from their branch buffer, 0.1 ns after every other leaf. Their registers move
# to the nearest leaf net of the same tree that has room under the fanout limit of 8
# and arrives at least 0.1 ns earlier, and the emptied leaf goes.
proc leaf_sinks {leaf} {
  set loads {}
  foreach iterm [[[[$::block findInst $leaf] findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The first clock gate above a register: only leaves behind the same gate may trade
# registers, or a register would change its enable.
proc first_gate {name} {
  foreach cell $::path_of($name) {
    if {[[[$::block findInst $cell] getMaster] getName] eq "sg13g2_slgcp_1"} {
      return $cell
    }
  }
  return ""
}

proc nearest_leaf {leaf count late} {
  lassign [[$::block findInst $leaf] getLocation] x y
  set gate [first_gate [lindex $::below($leaf) 0]]
  set best ""
  set best_distance 1e12
  if {$gate eq ""} {
    return [list $best $best_distance]
  }
  foreach other [array names ::below] {
    if {$other eq $leaf || ![llength [leaf_sinks_if_leaf $other]]} continue
    if {[first_gate [lindex $::below($other) 0]] ne $gate} continue
    if {[llength [leaf_sinks $other]] + $count > 8} continue
    if {[lindex [spread $::below($other)] 1] > $late - 0.1} continue
    lassign [[$::block findInst $other] getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return [list $best [expr {$best_distance / double($::dbu)}]]
}

# Cells whose output drives registers directly, and only them
proc leaf_sinks_if_leaf {cell} {
  set inst [$::block findInst $cell]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return {}
  }
  set loads [leaf_sinks $cell]
  foreach iterm $loads {
    if {![info exists ::sink_iterm([$iterm getName])]} {
      return {}
    }
  }
  return $loads
}

# Nets whose pins changed keep placement estimates, every other net its extracted
# parasitics: a copy of the SPEF without the changed nets is read over the estimates.
# A buffer sized in place keeps its nets and their wires, so a net whose pins differ
# only in their cells' sizes keeps its extracted parasitics.
proc without_sizes {pins} {
  regsub -all {:sg13g2_buf_[0-9]+:} $pins {:} pins
  return $pins
}

proc load_parasitics {} {
  set changed {}
  set after [net_signatures]
  dict for {name pins} $::before {
    if {![dict exists $after $name] || [without_sizes [dict get $after $name]] ne [without_sizes $pins]} {
      lappend changed $name
    }
  }
  estimate_parasitics -placement
  set copy $::flow_dir/clock_rebalance.slow.spef
  exec awk -v nets=[join $changed " "] {
    BEGIN { count = split(nets, list, " "); for (i = 1; i <= count; i++) changed[list[i]] = 1 }
    /^\*NAME_MAP/ { in_map = 1 }
    /^\*PORTS|^\*D_NET/ { in_map = 0 }
    in_map && ($2 in changed) { skip_index[$1] = 1 }
    /^\*D_NET/ { skip = ($2 in skip_index) || ($2 in changed) }
    !skip { print }
    /^\*END/ { skip = 0 }
  } $::flow_dir/antennas.slow.spef > $copy
  read_spef $copy
}

# Leaves are chosen on the extraction before any move, since a changed net only has
# an estimate afterwards, and the estimate of a branch net misses its detours.
set moved 0
for {set round 1} {$round <= 4} {incr round} {
  lassign [spread $sinks] early late first last
  set leaf [lindex $path_of($last) 0]
  set siblings [leaf_sinks_if_leaf $leaf]
  if {![llength $siblings]} break
  lassign [nearest_leaf $leaf [llength $siblings] $late] target distance
  if {$target eq "" || $distance > 150} {
    puts "late leaf $leaf: no leaf behind the same gate within 150 um with room and an earlier arrival"
    break
  }
  set target_net [[[$block findInst $target] findITerm X] getNet]
  foreach iterm $siblings {
    $iterm disconnect
    $iterm connect $target_net
  }
  set emptied [[[$block findInst $leaf] findITerm X] getNet]
  puts [format "late leaf %s: %d registers to %s, %.0f um away" $leaf [llength $siblings] $target $distance]
  odb::dbInst_destroy [$block findInst $leaf]
  odb::dbNet_destroy $emptied
  incr moved
  build_trees
  measure $sinks
}
if {$moved} {
  load_parasitics
  measure $sinks
  report_family "after moving late leaves"
}

# Late side, balance buffers
# A branch net that runs round an SRAM is long and slow: in release 1.3's release run
# two groups of registers in the channel between replay banks 3 and 2 were reached by
# such nets round bank 3, clk_rx's u_replay.next_select[0] at 2.739 ns behind a chain of
# twelve balance buffers, and 26 registers of u_interp at 2.787 ns behind one balance
# buffer, sg13g2_buf_8, driving 0.28 pF, so that clk_rx missed the insertion delay
# target of 2.7 ns and clk_rx and clk_rx_d2 the skew target. While the latest late
# arrival is above late_goal, the latest register's path is walked from its leaf up,
# and the first balance buffer that can help does, in one of two ways:
# - A balance buffer that drives a single load is sized up to sg13g2_buf_16 if that
#   brings the registers below it at least 10 ps earlier. Sizing keeps the nets and
#   their extracted wires.
# - A link of a balance chain (its input net and its output net have one load each)
#   goes, and its load takes its input net, if every register below it stays 20 ps
#   above the floor below after losing the link's delay.
# Neither may take a register below the early side's target for late_goal (the goal
# less the trunk's pessimism and 0.55 ns), nor one already below it any earlier: the
# early side below can only lift a register by weakening a buffer above it, and in the
# first trial of this step a sized-up buffer over u_replay took registers that no buffer
# could lift 0.09 ns earlier, which widened the skew.
set late_goal 2.62

proc cell_loads {cell} {
  set loads {}
  foreach iterm [leaf_sinks $cell] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  return $loads
}

proc buffer_delay {cell side} {
  lassign [slow_arrival [get_pins $cell/A]] input_early input_late
  lassign [slow_arrival [get_pins $cell/X]] output_early output_late
  return [expr {$side eq "early" ? $output_early - $input_early : $output_late - $input_late}]
}

set late_tried {}
set late_sized {}
set late_removed {}
for {set round 1} {$round <= 12} {incr round} {
  lassign [spread $sinks] early late first last
  if {$late <= $late_goal} break
  set floor [expr {$late_goal - [pessimism $trunk] - $goal}]
  set changed ""
  foreach cell $path_of($last) {
    if {![string match clock_balance_* $cell]} continue
    set inst [$block findInst $cell]
    if {[llength [cell_loads $cell]] != 1} continue
    set group $below($cell)
    lassign [spread $group] group_early group_late
    set master [[$inst getMaster] getName]
    if {$master ne "sg13g2_buf_16" && $cell ni $late_tried} {
      lappend late_tried $cell
      replace_cell $cell sg13g2_buf_16
      measure $sinks
      lassign [spread $group] trial_early trial_late
      if {$trial_late <= $group_late - 0.01 && ($trial_early >= $floor || $trial_early >= $group_early - 0.001)} {
        puts [format "late %s: %s %s to sg13g2_buf_16, %d registers from %.3f to %.3f ns" $last $cell $master \
          [llength $group] $group_late $trial_late]
        lappend late_sized $cell
        set changed $cell
        break
      }
      replace_cell $cell $master
      measure $sinks
    }
    set input_net [[$inst findITerm A] getNet]
    if {[net_loads $input_net] != 1} continue
    set delay [buffer_delay $cell early]
    if {$group_early - $delay < $floor + 0.02} continue
    set output_net [[$inst findITerm X] getNet]
    foreach iterm [leaf_sinks $cell] {
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    lappend late_removed $cell
    build_trees
    load_parasitics
    measure $sinks
    lassign [spread $group] after_early after_late
    puts [format "late %s: chain link %s removed, %d registers from %.3f to %.3f ns late, %.3f ns early" $last $cell \
      [llength $group] $group_late $after_late $after_early]
    set changed $cell
    break
  }
  if {$changed eq ""} {
    puts [format "late %s at %.3f ns: no balance buffer above it can be sized up or removed" $last $late]
    break
  }
}
report_family "after the late side"

# Early side
# Each early register is raised by a weaker size of a buffer above it, the highest one
# whose registers all stay under the latest late arrival. A weaker buffer keeps its nets
# and only slows its own edge, so the extracted wires still hold, and it fits where the
# stronger one stood. The first size that lifts the registers to the target is taken.
# A weaker buffer also loads its driver less, and behind a clock gate that can make
# the registers earlier, so a size must lift them by 10 ps at least.
# Clock pins must keep a sharp edge: the sign-off holds them to 150 ps at typical, and
# we allow 100 ps at slow. The weakened buffer's own net may reach 0.25 ns at slow, or
# its slowest edge before where that was slower, as on the long branch nets.
proc weaker_sizes {master} {
  set sizes {}
  set found 0
  foreach size {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
    if {$found} {
      lappend sizes $size
    }
    if {$size eq $master} {
      set found 1
    }
  }
  return $sizes
}

proc sharpest {names} {
  set worst 0.0
  foreach name $names {
    set worst [expr {max($worst, [get_property $::pin_of($name) slew_max_rise])}]
  }
  return $worst
}

# Slowest edge on the net that a cell drives
proc output_slew {cell} {
  set worst 0.0
  set pins [[get_pins $cell/X] net]
  set iterator [$pins pin_iterator]
  while {[$iterator has_next]} {
    set worst [expr {max($worst, [get_property [$iterator next] slew_max_rise])}]
  }
  $iterator finish
  return $worst
}

lassign [spread $sinks] early late
set limit [expr {$late - $late_margin}]
set target [expr {$late - [pessimism $trunk] - $goal}]
puts [format "early side: target %.3f ns, latest late %.3f ns" $target $late]
set resized {}
set exhausted {}
for {set round 1} {$round <= 60} {incr round} {
  set candidates {}
  foreach name $sinks {
    set pin_early [lindex $arrival($name) 0]
    if {$pin_early < $target && $name ni $exhausted} {
      lappend candidates [list $name $pin_early]
    }
  }
  if {![llength $candidates]} break
  set name [lindex [lsort -real -index 1 $candidates] 0 0]
  set done 0
  foreach cell [lreverse $path_of($name)] {
    set inst [$block findInst $cell]
    set master [[$inst getMaster] getName]
    if {$cell eq $trunk || [lsearch -exact $path_of($name) $trunk] < [lsearch -exact $path_of($name) $cell]} continue
    if {![llength [weaker_sizes $master]]} continue
    set group $below($cell)
    lassign [spread $group] group_early group_late
    if {$group_late > $limit - 0.01} continue
    set chosen ""
    set edge_limit [expr {max(0.25, [output_slew $cell])}]
    foreach size [weaker_sizes $master] {
      replace_cell $cell $size
      measure $group
      lassign [spread $group] trial_early trial_late
      if {$trial_late > $limit || [sharpest $group] > 0.1 || [output_slew $cell] > $edge_limit} break
      if {$trial_early < $group_early + 0.01} continue
      set chosen $size
      if {$trial_early >= $target} break
    }
    replace_cell $cell [expr {$chosen eq "" ? $master : $chosen}]
    measure $sinks
    if {$chosen eq ""} continue
    lassign [spread $group] group_early_after
    puts [format "early %s: %s %s to %s, %d registers from %.3f to %.3f ns" $name $cell $master $chosen \
      [llength $group] $group_early $group_early_after]
    lappend resized $cell
    set done 1
    break
  }
  if {!$done} {
    puts "early $name: no buffer above it can be weakened within the latest arrival"
    lappend exhausted $name
  }
}
report_family "extracted and estimated, after"
setup_summary "extracted and estimated, after"
puts "clock rebalance: $moved leaves merged, [llength $late_sized] balance buffers sized up, [llength $late_removed] chain links removed, [llength [lsort -unique $resized]] buffers weakened"

# Only changed cells move, and only the nets whose pins changed are routed again.
legalise_changed $placed_before
set rerouted [clear_changed_nets $before]
puts "clock rebalance: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_clock_rebalance.rpt
route_changed clock_rebalance

save_stage clock_rebalance
