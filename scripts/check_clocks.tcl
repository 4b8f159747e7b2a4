# Clock skew and insertion delay with OCV, against the specification's targets

set flow_dir $::env(FLOW_DIR)
set stage final
if {[info exists ::env(FLOW_CLOCKS_STAGE)]} {
  set stage $::env(FLOW_CLOCKS_STAGE)
}
set corner slow
if {[info exists ::env(FLOW_CLOCKS_CORNER)]} {
  set corner $::env(FLOW_CLOCKS_CORNER)
}
set mode func
if {[info exists ::env(FLOW_CLOCKS_MODE)]} {
  set mode $::env(FLOW_CLOCKS_MODE)
}
set fault ""
if {[info exists ::env(FLOW_CLOCKS_FAULT)]} {
  set fault $::env(FLOW_CLOCKS_FAULT)
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist

# The targets hold at slow in functional mode. The fast corner and shift mode are
# reported with the same figures, and only what cannot be measured fails them.
set held [expr {$corner eq "slow" && $mode eq "func"}]
if {$mode ni {func shift}} {
  error "check_clocks: no mode $mode"
}

# One corner per run
# With two corners in one session a divided clock carries the other corner's latency
# up to its root gate, so each run loads a single corner.
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
    set capacitance_scale 1.12
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
    set capacitance_scale 0.88
  }
  default {
    error "check_clocks: no corner $corner"
  }
}
define_corners $corner
read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_dir/lib/${sram_cell}_$sram_corner.lib
read_db $flow_dir/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/brx_$mode.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics
# Routed stages are extracted as the sign-off does it: OpenRCX with the kit's pattern
# rules, the kit's resistance for each cut (the platform's setRC gives cuts a tenth of
# it), and wire capacitance scaled on the C_UNIT line, 1.12 at slow and 0.88 at fast.
# Earlier stages are estimated from their global routes or placement.
if {$stage in {route antennas clock_rebalance eco eco_hold hold_shift final}} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $flow_dir/check_clocks_${mode}_$corner.spef
  write_spef $spef
  set scaled $flow_dir/check_clocks_${mode}_$corner.scaled.spef
  exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $capacitance_scale PF/" $spef > $scaled
  if {![string match "*\n\*C_UNIT $capacitance_scale PF\n*" [exec head -c 4000 $scaled]]} {
    error "check_clocks: no C_UNIT line to scale in $spef"
  }
  read_spef $scaled
  set parasitics "extracted, wire capacitance x$capacitance_scale"
} elseif {$stage eq "global_route"} {
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
sta::worst_slack_cmd max

# Clock arrivals
# Each clock pin and each driver in a tree gets the early and the late arrival of its
# rising clock edge, measured from the clock's edge at its source, with the derates of
# the constraints in. A divided clock's arrivals thus count the clk_rx tree and the
# root gate in front of it.
proc rise_arrivals {pin} {
  set times [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
      set index [expr {$side eq "min" ? 0 : 1}]
      if {![dict exists $times $clock]} {
        dict set times $clock [list {} {}]
      }
      set old [lindex [dict get $times $clock] $index]
      if {$old eq "" || ($side eq "min" && $time < $old) || ($side eq "max" && $time > $old)} {
        dict set times $clock [lreplace [dict get $times $clock] $index $index $time]
      }
    }
    $paths finish
  }
  set arrivals [dict create]
  dict for {clock pair} $times {
    if {[lindex $pair 0] ne "" && [lindex $pair 1] ne ""} {
      dict set arrivals $clock $pair
    }
  }
  return $arrivals
}

# Trees
# Every measured clock pin hangs on the driver of its net, and every driver on the
# driver of the net at its own clock input, up to the clock port. Two pins part at the
# last driver that their paths share, and the common path's pessimism is the late less
# the early arrival there. Clock gates pass the clock from CLK, every other cell in a
# tree has one input.
proc net_driver {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return ""
  }
  set drivers {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_driver]} {
      lappend drivers $other
    }
  }
  $pins finish
  if {[llength $drivers] != 1} {
    return ""
  }
  return [lindex $drivers 0]
}

proc clock_input {driver} {
  set inputs {}
  set pins [[$driver instance] pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_direction $pin] eq "input"} {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        return $pin
      }
      lappend inputs $pin
    }
  }
  $pins finish
  if {[llength $inputs] != 1} {
    return ""
  }
  return [lindex $inputs 0]
}

# Builds the trees above the given clock pins and measures every pin and driver in them.
proc measure_trees {pins} {
  array unset ::parent
  array unset ::arrival
  array unset ::children
  set ::broken {}
  set ::nodes {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set ::arrival($name) [rise_arrivals $pin]
    set child $name
    set at $pin
    while {1} {
      set driver [net_driver $at]
      if {$driver eq ""} {
        lappend ::broken "$child has no single driver in its clock net"
        set ::parent($child) ""
        break
      }
      set driver_name [get_full_name $driver]
      set ::parent($child) $driver_name
      lappend ::children($driver_name) $child
      if {[info exists ::arrival($driver_name)]} break
      set ::arrival($driver_name) [rise_arrivals $driver]
      lappend ::nodes $driver_name
      if {[$driver is_top_level_port]} {
        set ::parent($driver_name) ""
        break
      }
      set at [clock_input $driver]
      if {$at eq ""} {
        lappend ::broken "$driver_name has no clock input to follow"
        set ::parent($driver_name) ""
        break
      }
      set child $driver_name
    }
  }

  # Deepest drivers first, so each is reached after all of its children
  array unset ::depth
  set ordered {}
  foreach node $::nodes {
    set depth 0
    set up $::parent($node)
    while {$up ne ""} {
      incr depth
      set up $::parent($up)
    }
    lappend ordered [list $node $depth]
  }
  set ::nodes {}
  foreach entry [lsort -integer -decreasing -index 1 $ordered] {
    lappend ::nodes [lindex $entry 0]
  }
}

# Common path pessimism of a driver: late less early arrival of the clock it carries.
# Where no clock reaches it, none is removed.
proc pessimism {node} {
  set removed ""
  dict for {clock pair} $::arrival($node) {
    set value [expr {[lindex $pair 1] - [lindex $pair 0]}]
    if {$removed eq "" || $value < $removed} {
      set removed $value
    }
  }
  return [expr {$removed eq "" ? 0.0 : $removed}]
}

# Worst pair
# late_set and early_set map clock pins to the clock whose arrival counts there. The
# skew of a pair is the late arrival of one pin less the early arrival of the other,
# less the pessimism where they part. Each driver keeps the latest late and the earliest
# early pin below it, and pairs them across its children: the pair that parts there
# is the worst one whose common path ends there. One pass over the trees finds the
# worst pair of all, {skew late_pin late early_pin early common removed}.
proc worst_pair {late_set early_set} {
  array set late {}
  array set early {}
  set best {}
  foreach node $::nodes {
    set run_late {}
    set run_early {}
    set pairs {}
    foreach child $::children($node) {
      set child_late {}
      set child_early {}
      if {[info exists late($child)]} {
        set child_late $late($child)
      } elseif {[dict exists $late_set $child]} {
        set clock [dict get $late_set $child]
        if {[dict exists $::arrival($child) $clock]} {
          set child_late [list [lindex [dict get $::arrival($child) $clock] 1] $child]
        }
      }
      if {[info exists early($child)]} {
        set child_early $early($child)
      } elseif {[dict exists $early_set $child]} {
        set clock [dict get $early_set $child]
        if {[dict exists $::arrival($child) $clock]} {
          set child_early [list [lindex [dict get $::arrival($child) $clock] 0] $child]
        }
      }
      if {[llength $run_late] && [llength $child_early]} {
        lappend pairs [list [expr {[lindex $run_late 0] - [lindex $child_early 0]}] {*}$run_late {*}$child_early]
      }
      if {[llength $child_late] && [llength $run_early]} {
        lappend pairs [list [expr {[lindex $child_late 0] - [lindex $run_early 0]}] {*}$child_late {*}$run_early]
      }
      if {[llength $child_late] && (![llength $run_late] || [lindex $child_late 0] > [lindex $run_late 0])} {
        set run_late $child_late
      }
      if {[llength $child_early] && (![llength $run_early] || [lindex $child_early 0] < [lindex $run_early 0])} {
        set run_early $child_early
      }
    }
    if {[llength $run_late]} {
      set late($node) $run_late
    }
    if {[llength $run_early]} {
      set early($node) $run_early
    }
    if {![llength $pairs]} continue
    set removed [pessimism $node]
    foreach pair $pairs {
      lassign $pair spread late_time late_pin early_time early_pin
      set skew [expr {$spread - $removed}]
      if {![llength $best] || $skew > [lindex $best 0]} {
        set best [list $skew $late_pin $late_time $early_pin $early_time $node $removed]
      }
    }
  }
  return $best
}

# Register and SRAM clock pins
# The clock gates are not sinks of the trees and stay out of skew and insertion delay,
# but the crossings into their enables add their clock pins to the measured pins.
set sinks [sta::all_registers -clock_pins]
set clock_pins $sinks
set sink_names {}
foreach sink $sinks {
  lappend sink_names [get_full_name $sink]
  set is_sink([get_full_name $sink]) 1
}
measure_trees $clock_pins

# Crossing endpoints
# Every pin with a setup or recovery check on a register, an SRAM or a clock gate is an
# endpoint. It belongs to a crossing when a clock of the rx family other than the one
# at its own clock pin launches data into it. In shift mode the family is one clock.
set rx_family {clk_rx clk_rx_d2 clk_rx_d4}
set checks [dict create]
foreach lib_cell [get_lib_cells *] {
  foreach arc_set [$lib_cell timing_arc_sets] {
    if {[$arc_set role] ni {setup recovery}} continue
    dict set checks [$lib_cell name] [[$arc_set to] name] [list [[$arc_set from] name] [$arc_set role]]
  }
}

proc clock_names {clocks} {
  set names {}
  foreach clock $clocks {
    lappend names [get_name $clock]
  }
  return $names
}

set crossing_pins [dict create]
set clock_pin_of [dict create]
set unclocked {}
set port_endpoints 0
set unchecked_endpoints [dict create]
set added_pins {}
foreach endpoint [sta::endpoints] {
  if {[$endpoint is_top_level_port]} {
    incr port_endpoints
    continue
  }
  set inst [$endpoint instance]
  set cell [[$inst cell] name]
  set pin_name [get_property $endpoint lib_pin_name]
  if {![dict exists $checks $cell $pin_name]} {
    dict incr unchecked_endpoints $cell
    continue
  }
  lassign [dict get $checks $cell $pin_name] clock_port role
  set pin [$inst find_pin $clock_port]
  set clock_pin [get_full_name $pin]
  if {![info exists arrival($clock_pin)]} {
    lappend clock_pins $pin
    lappend added_pins $pin
    set arrival($clock_pin) [rise_arrivals $pin]
  }
  if {[string match sg13g2_slgcp* $cell]} {
    set kind gate
  } elseif {$role eq "recovery"} {
    set kind reset
  } else {
    set kind data
  }
  set launch_clocks [clock_names [get_property $endpoint clock_domains]]
  if {![dict size $arrival($clock_pin)] && [llength $launch_clocks]} {
    lappend unclocked "[get_full_name $endpoint] takes data from $launch_clocks at an unclocked $clock_pin"
  }
  foreach to [dict keys $arrival($clock_pin)] {
    foreach from $launch_clocks {
      if {$from eq $to || $from ni $rx_family || $to ni $rx_family} continue
      dict lappend crossing_pins "$from $to $kind" $endpoint
      dict set clock_pin_of [get_full_name $endpoint] $clock_pin
    }
  }
}
if {[llength $added_pins]} {
  measure_trees $clock_pins
}

# Launching registers
# A crossing's launch set is every register and SRAM clock pin of its launching clock in
# the fan-in of its endpoints. Input ports launch too, but their budgets count from the
# mean arrival and are judged by the sign-off's port skew.
set crossings [dict create]
set unmeasured $unclocked
foreach key [lsort [dict keys $crossing_pins]] {
  lassign $key from to kind
  set endpoints [dict get $crossing_pins $key]
  set captures {}
  foreach endpoint $endpoints {
    set clock_pin [dict get $clock_pin_of [get_full_name $endpoint]]
    if {$clock_pin ni $captures} {
      lappend captures $clock_pin
    }
  }
  set launches {}
  set ports 0
  foreach start [get_fanin -to $endpoints -startpoints_only -flat] {
    set name [get_full_name $start]
    if {[info exists arrival($name)]} {
      if {[dict exists $arrival($name) $from]} {
        lappend launches $name
      }
      continue
    }
    if {$from ni [clock_names [get_property $start clock_domains]]} continue
    if {[$start is_top_level_port]} {
      incr ports
    } else {
      lappend unmeasured "$name launches $from into $to with no clock arrival"
    }
  }
  dict set crossings $key [dict create launches $launches captures $captures ports $ports endpoints [llength $endpoints]]
}

# Sinks of each clock, as {pin clock} pairs for worst_pair
proc clock_sinks {clock} {
  set members [dict create]
  foreach name $::sink_names {
    if {[dict exists $::arrival($name) $clock]} {
      dict set members $name $clock
    }
  }
  return $members
}

# Bad inputs for the check's own test
# leaf: one clk_rx leaf buffer 20 times slower. sram: a delay cell in front of one SRAM
# clock pin. crossing: two delay cells in front of the latest capturing register of the
# clk_rx_d2 to clk_rx_d4 data crossing. delayed_leaf: one clk_rx leaf buffer slowed,
# early and late alike, until the pair that its registers make with the clock's
# earliest pin is 0.65 ns apart with the derates, or 0.05 ns over the clock's figure
# where that is higher already. Its registers then set the figure.
proc delay_clock_pin {pin_name cells} {
  set block [ord::get_db_block]
  set clock_pin [sta::sta_to_db_pin [get_pins $pin_name]]
  set net [$clock_pin getNet]
  $clock_pin disconnect
  set index 0
  foreach cell $cells {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] fault_delay_$index]
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block fault_clock_$index]
    [$delay findITerm X] connect $net
    incr index
  }
  $clock_pin connect $net
  puts "fault: [join $cells " and "] in front of $pin_name"
  puts "fault at: $pin_name"
}

proc leaf_buffers {clock} {
  set leaves {}
  foreach node $::nodes {
    if {![dict exists $::arrival($node) $clock]} continue
    foreach child $::children($node) {
      if {[info exists ::is_sink($child)]} {
        lappend leaves $node
        break
      }
    }
  }
  return $leaves
}

switch $fault {
  "" {}
  leaf {
    foreach inst [get_cells clkbuf_leaf_*] {
      set output [get_pins -of_objects $inst -filter "direction == output"]
      set clock [get_property [lindex [get_property $output clocks] 0] full_name]
      if {$clock ne "clk_rx"} continue
      set_timing_derate -cell_delay -early 20.0 $inst
      set_timing_derate -cell_delay -late 20.0 $inst
      puts "fault: [get_full_name $inst] on $clock made 20 times slower"
      puts "fault at: [get_full_name $output]"
      break
    }
  }
  delayed_leaf {
    set members [clock_sinks clk_rx]
    set figure [lindex [worst_pair $members $members] 0]
    set goal [expr {max(0.65, $figure + 0.05)}]
    set candidates {}
    foreach leaf [leaf_buffers clk_rx] {
      set below [dict create]
      foreach child $children($leaf) {
        if {[dict exists $members $child]} {
          dict set below $child clk_rx
        }
      }
      lappend candidates [list $leaf [lindex [worst_pair $below $members] 0]]
    }
    lassign [lindex [lsort -real -index 1 $candidates] [expr {[llength $candidates] / 2}]] leaf skew
    set buffer [get_pins $leaf]
    set input [clock_input $buffer]
    set delay [expr {[lindex [dict get $arrival($leaf) clk_rx] 1] - [lindex [dict get [rise_arrivals $input] clk_rx] 1]}]
    set scale [expr {($delay + $goal - $skew) / $delay}]
    set inst [$buffer instance]
    set_timing_derate -cell_delay -early [expr {0.95 * $scale}] $inst
    set_timing_derate -cell_delay -late [expr {1.05 * $scale}] $inst
    puts [format "fault: delayed leaf %s on clk_rx, %.3f ns later (%.2f times its delay), its pair from %.3f to %.3f ns" \
      $leaf [expr {$goal - $skew}] $scale $skew $goal]
    puts "fault at: $leaf"
  }
  sram {
    delay_clock_pin [get_full_name [lindex [get_pins -of_objects [get_cells -filter "ref_name == $sram_cell" *] \
      -filter "name == A_CLK"] 0]] sg13g2_dlygate4sd3_1
  }
  crossing {
    set times {}
    foreach pin [dict get $crossings "clk_rx_d2 clk_rx_d4 data" captures] {
      lappend times [list $pin [lindex [dict get $arrival($pin) clk_rx_d4] 1]]
    }
    delay_clock_pin [lindex [lsort -real -decreasing -index 1 $times] 0 0] {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
  }
  default {
    error "check_clocks: no fault $fault"
  }
}
if {$fault ne ""} {
  sta::worst_slack_cmd max
  measure_trees $clock_pins
}
foreach line $broken {
  lappend unmeasured $line
}

set misses 0
proc verdict {value limit} {
  if {!$::held} {
    return reported
  }
  if {$value > $limit} {
    incr ::misses
    return MISSED
  }
  return met
}

# Derates
# Without them the late and early arrivals would meet, and the figure would be the
# nominal spread. The early pin of each worst pair, more than a nanosecond down its
# tree, must show them.
proc derated {pin clock} {
  lassign [dict get $::arrival($pin) $clock] early late
  return [expr {$late < 1.0 || $late - $early > 0.05 * $late}]
}

# Skew and insertion delay within each clock
# Figures are the worst pair's, with the pessimism of its common path removed. The
# averaged column is release 1.0's figure, midway between early and late, for
# comparison only.
set clocks [expr {$mode eq "func" ? {clk_rx clk_rx_d2 clk_rx_d4 hclk} : {clk_rx hclk}}]
puts "Clock trees at $stage, $mode mode, corner $cell_corner, $parasitics, [llength $sinks] clock pins,\
  [expr {$held ? "held to the targets" : "reported"}]"
puts [format "%-10s %5s %4s %8s %8s %6s %5s %-8s %9s %5s %-8s %8s" clock pins SRAM early late skew limit "" \
  insertion limit "" averaged]
set insertion_limits {clk_rx 2.7 clk_rx_d2 3.0 clk_rx_d4 3.0}
# In shift mode clk_rx also reaches the divided clocks' registers, whose limit differs.
if {$mode eq "shift"} {
  set insertion_limits {}
}
set pair_lines {}
foreach clock $clocks {
  set members [clock_sinks $clock]
  if {![dict size $members]} {
    lappend unmeasured "$clock reaches no register"
    continue
  }
  set worst [worst_pair $members $members]
  if {![llength $worst]} {
    lappend unmeasured "$clock has no pair of clock pins in one tree"
    continue
  }
  lassign $worst skew late_pin late_time early_pin early_time common removed
  set insertion 0.0
  set low ""
  set high ""
  foreach pin [dict keys $members] {
    lassign [dict get $arrival($pin) $clock] early late
    if {$late > $insertion} {
      set insertion $late
    }
    set middle [expr {($early + $late) / 2}]
    if {$low eq "" || $middle < $low} {
      set low $middle
    }
    if {$high eq "" || $middle > $high} {
      set high $middle
    }
  }
  if {![derated $early_pin $clock]} {
    lappend unmeasured "$clock: early and late arrivals at $early_pin differ by less than 5%, no derates in effect"
  }
  set skew_verdict [verdict $skew 0.6]
  set line [format "%-10s %5d %4d %8.3f %8.3f %6.3f %5.2f %-8s" $clock [dict size $members] \
    [llength [lsearch -all [dict keys $members] *u_macro/*]] $early_time $late_time $skew 0.6 $skew_verdict]
  if {[dict exists $insertion_limits $clock]} {
    set limit [dict get $insertion_limits $clock]
    append line [format " %9.3f %5.2f %-8s" $insertion $limit [verdict $insertion $limit]]
  } else {
    append line [format " %9.3f %5s %-8s" $insertion - ""]
  }
  append line [format " %8.3f" [expr {$high - $low}]]
  puts $line
  lappend pair_lines [format "%s %s: late %s %.3f under %s, early %s %.3f under %s, common to %s, %.3f ns removed" \
    $clock $skew_verdict $late_pin $late_time $parent($late_pin) $early_pin $early_time $parent($early_pin) \
    $common $removed]
}
foreach line $pair_lines {
  puts "  $line"
}
foreach pin $sink_names {
  if {![dict size $arrival($pin)]} {
    lappend unmeasured "$pin has no clock arrival"
  }
}

# SRAM clock pins, late arrival
foreach sram [get_cells -filter "ref_name == $sram_cell" *] {
  set line [format "  %-28s" [get_full_name $sram]]
  foreach port {A_CLK B_CLK} {
    dict for {clock pair} $arrival([get_full_name $sram]/$port) {
      append line [format "  %s %s %.3f" $port $clock [lindex $pair 1]]
    }
  }
  puts $line
}

# Skew at the crossings
# Every launching and capturing clock pin of a crossing counts, so the figure bounds
# every pair that it times: the worst launch late against capture early, or capture
# late against launch early, with the common path's pessimism removed for each pair.
# The reset crossings are the recovery checks behind the rx reset synchroniser.
if {$mode eq "func"} {
  puts [format "%-22s %-5s %6s %7s %6s %5s" crossing kind launch capture skew limit]
  set worst_lines {}
  dict for {key crossing} $crossings {
    lassign $key from to kind
    set launches [dict create]
    foreach pin [dict get $crossing launches] {
      dict set launches $pin $from
    }
    set captures [dict create]
    foreach pin [dict get $crossing captures] {
      dict set captures $pin $to
    }
    if {![dict size $launches]} {
      # Scan inputs reach the first flip-flop of a chain on a divided clock, with their
      # budget against clk_rx, and only ports may launch such a crossing.
      if {[dict get $crossing ports]} {
        puts [format "%-22s %-5s only %d input ports, shown only" "$from > $to" $kind [dict get $crossing ports]]
      } else {
        lappend unmeasured "$from to $to ($kind), [dict get $crossing endpoints] endpoints without a launching clock pin"
      }
      continue
    }
    set forward [worst_pair $launches $captures]
    set backward [worst_pair $captures $launches]
    if {![llength $forward] || ![llength $backward]} {
      lappend unmeasured "$from to $to ($kind): launch and capture pins share no tree"
      continue
    }
    set worst [expr {[lindex $forward 0] >= [lindex $backward 0] ? $forward : $backward}]
    lassign $worst skew late_pin late_time early_pin early_time common removed
    set line [format "%-22s %-5s %6d %7d %6.3f" "$from > $to" $kind [dict size $launches] [dict size $captures] $skew]
    if {$kind eq "gate"} {
      set skew_verdict shown
      append line "     -  shown only"
    } else {
      set skew_verdict [verdict $skew 0.6]
      append line [format " %5.2f %s" 0.6 $skew_verdict]
    }
    if {[dict get $crossing ports]} {
      append line ", and [dict get $crossing ports] input ports"
    }
    puts $line
    lappend worst_lines [format "%s > %s %s %s: late %s %.3f under %s, early %s %.3f under %s, common to %s, %.3f ns removed" \
      $from $to $kind $skew_verdict $late_pin $late_time $parent($late_pin) $early_pin $early_time $parent($early_pin) \
      $common $removed]
  }
  foreach line $worst_lines {
    puts "  $line"
  }
  if {![dict size $crossings]} {
    lappend unmeasured "no crossing among the rx family"
  }
  foreach from $rx_family {
    foreach to $rx_family {
      if {$from ne $to && ![dict exists $crossings "$from $to data"]} {
        puts "  $from > $to: no data crossing"
      }
    }
  }

  # A clock gate's clock pin stands at the head of its unit's tree, ahead of the registers
  # by design, so the crossings into gate enables are shown but held to no skew limit.
  # The sign-off times them as gating checks with the real arrivals.
  set sram_pins {}
  dict for {key crossing} $crossings {
    foreach pin [concat [dict get $crossing launches] [dict get $crossing captures]] {
      if {[string match *u_macro/* $pin] && $pin ni $sram_pins} {
        lappend sram_pins $pin
      }
    }
  }
  puts "SRAM clock pins in the crossings: [expr {[llength $sram_pins] ? $sram_pins : "none"}]"
  puts "Not held to the crossing limit, each with its reason:"
  puts "  gate: a clock gate's clock pin leads its unit's registers by design, and the sign-off times its enable"
  puts "  input ports: budgets count from the mean arrival and the sign-off judges port skew"
  puts "  $port_endpoints output port endpoints: the same port budgets"
  set unchecked {}
  dict for {cell count} $unchecked_endpoints {
    lappend unchecked "$count $cell"
  }
  puts "  endpoints without a setup or recovery check (antenna diodes, unloaded outputs, root gate clocks):\
    [join [lsort -integer -decreasing -index 0 $unchecked] ", "]"
} else {
  puts "Shift mode clocks the whole rx family on clk_rx, so it has no crossing among the family."
}

# Anything the check could not measure fails it, in every mode and at every corner.
foreach line $unmeasured {
  puts "NOT MEASURED: $line"
  incr misses
}

if {$misses} {
  puts "check_clocks: FAIL, $misses targets missed or not measured"
  exit 1
}
puts [expr {$held ? "check_clocks: PASS" : "check_clocks: REPORTED, every figure measured"}]
