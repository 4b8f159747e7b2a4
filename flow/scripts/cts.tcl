# Clock trees from the root gates in u_clkgen through the unit gates

source flow/scripts/load.tcl
load_stage repair_timing

set block [ord::get_db_block]

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked ahead of
# the registers. We take their clock pins off the clock nets here and hang each on
# the register tree next to it once the tree is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend sram_clocks [list $iterm $net]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

# Divided clocks
# With clk_rx_d2 and clk_rx_d4 defined on the root gates, the tree builder treats
# each as a clock of its own and delays one gate's input by several nanoseconds to
# balance it. Without them it builds one clk_rx tree through all three root gates.
# The stages after this one read the SDC again and get them back.
delete_generated_clock [get_clocks {clk_rx_d2 clk_rx_d4}]

# Tree
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold at most
# eight sinks. Trunks get a buffer every 200 um, which gave 0.25 ns less insertion
# delay than every 100 um.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 200 -repair_clock_nets \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16

# Each SRAM clock pin joins the nearest net below its own clock net that still has
# room under the fanout limit.
proc tree_nets {net} {
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    lappend nets $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

foreach item $sram_clocks {
  lassign $item iterm net
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach candidate [tree_nets $net] {
    if {[load_count $candidate] >= 8} continue
    foreach driver [$candidate getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no net under [$net getName] has room for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.0f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

global_connect
detailed_placement
check_placement -verbose

save_stage cts
