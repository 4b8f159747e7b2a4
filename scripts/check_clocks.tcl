# Clock skew and insertion delay, against the specification's targets

set flow_dir $::env(FLOW_DIR)
set stage final
if {[info exists ::env(FLOW_CLOCKS_STAGE)]} {
  set stage $::env(FLOW_CLOCKS_STAGE)
}
set corner slow
if {[info exists ::env(FLOW_CLOCKS_CORNER)]} {
  set corner $::env(FLOW_CLOCKS_CORNER)
}
set fault ""
if {[info exists ::env(FLOW_CLOCKS_FAULT)]} {
  set fault $::env(FLOW_CLOCKS_FAULT)
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist

# One corner per run
# With two corners in one session a divided clock carries the other corner's latency
# up to its root gate, so each run loads a single corner. The targets are at slow.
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
read_sdc constraints/brx_func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics
# Routed stages are extracted as the sign-off does it: OpenRCX with the kit's pattern
# rules, the kit's resistance for each cut (the platform's setRC gives cuts a tenth of
# it), and wire capacitance scaled on the C_UNIT line, 1.12 at slow and 0.88 at fast.
# Earlier stages are estimated from their global routes or placement.
if {$stage in {route antennas eco eco_hold final}} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/check_clocks.spef
  set scaled $flow_dir/check_clocks.$corner.spef
  exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $capacitance_scale PF/" $flow_dir/check_clocks.spef > $scaled
  if {![string match "*\n\*C_UNIT $capacitance_scale PF\n*" [exec head -c 4000 $scaled]]} {
    error "check_clocks: no C_UNIT line to scale in check_clocks.spef"
  }
  read_spef $scaled
} elseif {$stage eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Clock arrivals
# The arrival of a clock pin is its rising clock edge's latency from the clock's source
# at the port, midway between the early and the late path, so that the 5% derates
# cancel. A divided clock thus counts its root gate and the clk_rx tree in front of it.
proc clock_arrivals {pin} {
  set times [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
      if {![dict exists $times $clock $side]} {
        dict set times $clock $side $time
      } elseif {$side eq "min"} {
        dict set times $clock min [expr {min($time, [dict get $times $clock min])}]
      } else {
        dict set times $clock max [expr {max($time, [dict get $times $clock max])}]
      }
    }
    $paths finish
  }
  set arrivals [dict create]
  dict for {clock sides} $times {
    if {[dict exists $sides min] && [dict exists $sides max]} {
      dict set arrivals $clock [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
    }
  }
  return $arrivals
}

# Register and SRAM clock pins, by name, then clock
# The clock gates are not sinks of the trees and stay out of skew and insertion delay,
# but the crossings into their enables add their clock pins to the list.
set sinks [sta::all_registers -clock_pins]
set clock_pins $sinks
proc measure_arrivals {} {
  set ::arrival [dict create]
  foreach pin $::clock_pins {
    dict set ::arrival [get_full_name $pin] [clock_arrivals $pin]
  }
}
measure_arrivals

# Crossing endpoints
# Every pin with a setup or recovery check on a register, an SRAM or a clock gate is an
# endpoint. It belongs to a crossing when a clock of the rx family other than the one
# at its own clock pin launches data into it.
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
  if {![dict exists $arrival $clock_pin]} {
    lappend clock_pins $pin
    dict set arrival $clock_pin [clock_arrivals $pin]
  }
  if {[string match sg13g2_slgcp* $cell]} {
    set kind gate
  } elseif {$role eq "recovery"} {
    set kind reset
  } else {
    set kind data
  }
  set launch_clocks [clock_names [get_property $endpoint clock_domains]]
  if {![dict size [dict get $arrival $clock_pin]] && [llength $launch_clocks]} {
    lappend unclocked "[get_full_name $endpoint] takes data from $launch_clocks at an unclocked $clock_pin"
  }
  foreach to [dict keys [dict get $arrival $clock_pin]] {
    foreach from $launch_clocks {
      if {$from eq $to || $from ni $rx_family || $to ni $rx_family} continue
      dict lappend crossing_pins "$from $to $kind" $endpoint
      dict set clock_pin_of [get_full_name $endpoint] $clock_pin
    }
  }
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
    if {[dict exists $arrival $name]} {
      if {[dict exists $arrival $name $from]} {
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

# Bad inputs for the check's own test
# leaf: one clk_rx leaf buffer 20 times slower. sram: a delay cell in front of one SRAM
# clock pin. crossing: two delay cells in front of the latest capturing register of the
# clk_rx_d2 to clk_rx_d4 data crossing.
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
      break
    }
  }
  sram {
    delay_clock_pin [get_full_name [lindex [get_pins -of_objects [get_cells -filter "ref_name == $sram_cell" *] \
      -filter "name == A_CLK"] 0]] sg13g2_dlygate4sd3_1
  }
  crossing {
    set times {}
    foreach pin [dict get $crossings "clk_rx_d2 clk_rx_d4 data" captures] {
      lappend times [list $pin [dict get $arrival $pin clk_rx_d4]]
    }
    delay_clock_pin [lindex [lsort -real -decreasing -index 1 $times] 0 0] {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
  }
  default {
    error "check_clocks: no fault $fault"
  }
}
if {$fault ne ""} {
  sta::worst_slack_cmd max
  measure_arrivals
}

set misses 0
proc verdict {value limit} {
  if {$value > $limit} {
    incr ::misses
    return MISSED
  }
  return met
}

proc span {pins clock} {
  set times {}
  foreach pin $pins {
    lappend times [list $pin [dict get $::arrival $pin $clock]]
  }
  set order [lsort -real -index 1 $times]
  return [list {*}[lindex $order 0] {*}[lindex $order end]]
}

# Skew and insertion delay within each clock
puts "Clock trees at $stage, corner $cell_corner, wire capacitance x$capacitance_scale, [llength $sinks] clock pins"
puts [format "%-10s %5s %4s %8s %8s %6s %5s %-6s %9s %5s %s" clock pins SRAM earliest latest skew limit "" insertion limit ""]
set insertion_limits {clk_rx 2.7 clk_rx_d2 3.0 clk_rx_d4 3.0}
set extremes {}
foreach clock {clk_rx clk_rx_d2 clk_rx_d4 hclk} {
  set pins {}
  foreach sink $sinks {
    set pin [get_full_name $sink]
    if {[dict exists $arrival $pin $clock]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    lappend unmeasured "$clock reaches no register"
    continue
  }
  lassign [span $pins $clock] first_pin low last_pin high
  set skew [expr {$high - $low}]
  set line [format "%-10s %5d %4d %8.3f %8.3f %6.3f %5.2f %-6s" $clock [llength $pins] \
    [llength [lsearch -all $pins *u_macro/*]] $low $high $skew 0.6 [verdict $skew 0.6]]
  if {[dict exists $insertion_limits $clock]} {
    set limit [dict get $insertion_limits $clock]
    append line [format " %9.3f %5.2f %s" $high $limit [verdict $high $limit]]
  }
  puts $line
  lappend extremes "$clock earliest $first_pin, latest $last_pin"
}
foreach line $extremes {
  puts "  $line"
}
foreach sink $sinks {
  set pin [get_full_name $sink]
  if {![dict size [dict get $arrival $pin]]} {
    lappend unmeasured "$pin has no clock arrival"
  }
}

# SRAM clock pins
foreach sram [get_cells -filter "ref_name == $sram_cell" *] {
  set line [format "  %-28s" [get_full_name $sram]]
  foreach port {A_CLK B_CLK} {
    dict for {clock time} [dict get $arrival [get_full_name $sram]/$port] {
      append line [format "  %s %s %.3f" $port $clock $time]
    }
  }
  puts $line
}

# Skew at the crossings
# Every launching and capturing clock pin of a crossing counts, so the figure bounds the
# skew of each pair that it times: latest capture less earliest launch, or latest launch
# less earliest capture, whichever is larger. The reset crossings are the recovery
# checks behind the rx reset synchroniser.
puts [format "%-22s %-5s %6s %8s %8s %7s %8s %8s %6s %5s" crossing kind launch earliest latest capture earliest latest skew limit]
set worst_lines {}
dict for {key crossing} $crossings {
  lassign $key from to kind
  set launches [dict get $crossing launches]
  set captures [dict get $crossing captures]
  if {![llength $launches]} {
    # Scan inputs reach the first flip-flop of a chain on a divided clock, with their
    # budget against clk_rx, and only ports may launch such a crossing.
    if {[dict get $crossing ports]} {
      puts [format "%-22s %-5s only %d input ports, shown only" "$from > $to" $kind [dict get $crossing ports]]
    } else {
      lappend unmeasured "$from to $to ($kind), [dict get $crossing endpoints] endpoints without a launching clock pin"
    }
    continue
  }
  lassign [span $launches $from] launch_first launch_low launch_last launch_high
  lassign [span $captures $to] capture_first capture_low capture_last capture_high
  if {$capture_high - $launch_low >= $launch_high - $capture_low} {
    set skew [expr {$capture_high - $launch_low}]
    set pair "$launch_first to $capture_last"
  } else {
    set skew [expr {$launch_high - $capture_low}]
    set pair "$launch_last to $capture_first"
  }
  set line [format "%-22s %-5s %6d %8.3f %8.3f %7d %8.3f %8.3f %6.3f" "$from > $to" $kind [llength $launches] \
    $launch_low $launch_high [llength $captures] $capture_low $capture_high $skew]
  if {$kind eq "gate"} {
    append line "     -  shown only"
  } else {
    append line [format " %5.2f %s" 0.6 [verdict $skew 0.6]]
  }
  if {[dict get $crossing ports]} {
    append line ", and [dict get $crossing ports] input ports"
  }
  puts $line
  lappend worst_lines "$from > $to $kind: $pair"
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
# by design, so the crossings into gate enables are shown but held to no skew limit. The
# sign-off times them as gating checks with the real arrivals.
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

# Anything the check could not measure fails it.
foreach line $unmeasured {
  puts "NOT MEASURED: $line"
  incr misses
}

if {$misses} {
  puts "check_clocks: FAIL, $misses targets missed or not measured"
  exit 1
}
puts "check_clocks: PASS"
