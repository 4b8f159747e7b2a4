# Clock skew and insertion delay at the slow corner, against the specification's targets

set flow_dir $::env(FLOW_DIR)
set stage final
if {[info exists ::env(FLOW_CLOCKS_STAGE)]} {
  set stage $::env(FLOW_CLOCKS_STAGE)
}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_cell RM_IHPSG13_2P_256x32_c2_bm_bist

# Slow corner alone
# With two corners in one session a divided clock carries the other corner's latency
# up to its root gate, so we load only the corner that the targets name.
define_corners slow
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib
read_db $flow_dir/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/brx_func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Parasitics
# The routed databases are extracted with the kit's OpenRCX rules and its resistance
# for each cut, earlier ones are estimated from their global routes or placement.
if {$stage in {route antennas eco final}} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $flow_dir/check_clocks.spef
  read_spef $flow_dir/check_clocks.spef
} elseif {$stage eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The bad input for the check's own test: one clk_rx leaf buffer made 20 times slower.
if {[info exists ::env(FLOW_CLOCKS_FAULT)]} {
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

# Register clock pins
# The arrival of a clock pin is its rising clock edge's latency from the clock's source
# at the port, midway between the early and the late path, so that the 5% derates
# cancel. A divided clock thus counts its root gate and the clk_rx tree in front of it.
# Clock gates and SRAMs are left out, as no register tree sinks.
sta::worst_slack_cmd max
set arrival [dict create]
set clock_of [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set cell_name [[[$pin instance] cell] name]
  if {[string match RM_IHPSG13* $cell_name] || [string match sg13g2_slgcp* $cell_name]} continue
  set vertex [lindex [$pin vertices] 0]
  set times [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
      if {$side eq "min"} {
        dict set times $clock min [expr {[dict exists $times $clock min] ? min($time, [dict get $times $clock min]) : $time}]
      } else {
        dict set times $clock max [expr {[dict exists $times $clock max] ? max($time, [dict get $times $clock max]) : $time}]
      }
    }
    $paths finish
  }
  dict for {clock sides} $times {
    if {![dict exists $sides min] || ![dict exists $sides max]} continue
    set key [get_full_name $pin]
    dict set arrival $key [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
    dict set clock_of $key $clock
  }
}

set misses 0
proc judge {what value limit} {
  set verdict [expr {$value <= $limit ? "met" : "MISSED"}]
  if {$value > $limit} {
    incr ::misses
  }
  puts [format "  %-46s %8.3f ns  limit %5.2f  %s" $what $value $limit $verdict]
}

puts "Clock trees at $stage, corner slow_1p08V_125C, [dict size $arrival] register clock pins"

# Skew and insertion delay within each clock
foreach clock {clk_rx clk_rx_d2 clk_rx_d4 hclk} {
  set times {}
  dict for {pin time} $arrival {
    if {[dict get $clock_of $pin] eq $clock} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    puts "  $clock reaches no register"
    incr misses
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  judge "$clock skew ([llength $times] registers)" [expr {$high - $low}] 0.6
  set order [lsort -real -stride 2 -index 1 [dict filter $arrival script {pin time} {
    expr {[dict get $clock_of $pin] eq $clock}}]]
  puts [format "    earliest %s %.3f, latest %s %.3f" {*}[lrange $order 0 1] {*}[lrange $order end-1 end]]
  if {$clock eq "clk_rx"} {
    judge "$clock insertion delay" $high 2.7
  } elseif {$clock ne "hclk"} {
    judge "$clock insertion delay, divider included" $high 3.0
  }
}

# Skew at the crossings
# Every setup path between two different clocks of the clk_rx family is one crossing.
# Its skew is the difference between the two registers' clock arrivals.
set rx_family {clk_rx clk_rx_d2 clk_rx_d4}
set worst 0.0
set worst_pair ""
set crossings 0
set skipped 0
foreach from $rx_family {
  foreach to $rx_family {
    if {$from eq $to} continue
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1] {
      set start_inst [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
      set start $start_inst/CLK
      set end_inst [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
      set end_clock_pin ""
      foreach candidate [list $end_inst/CLK $end_inst/A_CLK $end_inst/B_CLK] {
        if {[dict exists $arrival $candidate]} {
          set end_clock_pin $candidate
          break
        }
      }
      if {![dict exists $arrival $start] || $end_clock_pin eq ""} {
        incr skipped
        continue
      }
      incr crossings
      set skew [expr {abs([dict get $arrival $end_clock_pin] - [dict get $arrival $start])}]
      if {$skew > $worst} {
        set worst $skew
        set worst_pair "$start ($from) to $end_clock_pin ($to)"
      }
    }
  }
}
if {!$crossings} {
  puts "  no crossing among the clk_rx family was found"
  incr misses
} else {
  judge "skew at the crossings ($crossings register pairs)" $worst 0.6
  puts "  worst crossing: $worst_pair"
}

if {$misses} {
  puts "check_clocks: FAIL, $misses targets missed"
  exit 1
}
puts "check_clocks: PASS"
