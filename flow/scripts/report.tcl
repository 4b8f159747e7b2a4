# Timing at the slow corner by clock pair, after placement or a later stage

# The placed design is timed with ideal clocks, later stages with the built trees.
# The global route stage sources this file in its own session, where the routes
# give the parasitics.
if {![info exists report_stage]} {
  source flow/scripts/load.tcl
  set report_stage placed
  if {[info exists ::env(FLOW_REPORT_STAGE)]} {
    set report_stage $::env(FLOW_REPORT_STAGE)
  }
  if {$report_stage ne "placed"} {
    set ::clock_tree_built 1
  }
  load_stage $report_stage
  estimate_parasitics -placement
  set parasitics placement
}
set clock_state [expr {$report_stage eq "placed" ? "ideal clocks" : "propagated clocks"}]

set reports $flow_dir/reports
file mkdir $reports
file delete {*}[glob -nocomplain $reports/${report_stage}_paths_${mode}_*.txt]

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set rx_family {clk_rx clk_rx_d2 clk_rx_d4}

# Budget of a pair
# A clock's own paths get its period. Crossings among the clk_rx family get one
# clk_rx period, and crossings to or from hclk the hclk period that bounds them.
proc budget {from to} {
  set period_from [get_property [get_clocks $from] period]
  set period_to [get_property [get_clocks $to] period]
  if {$from eq $to} {
    return $period_to
  }
  if {$from in $::rx_family && $to in $::rx_family} {
    return [get_property [get_clocks clk_rx] period]
  }
  if {$from eq "hclk"} {
    return $period_from
  }
  return $period_to
}

# Setup paths of a pair, one per endpoint
proc pair_paths {from to} {
  find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
    -corner slow -group_path_count 100000 -endpoint_path_count 1
}

# Register name without its bit index and the synthesis suffix
proc register_name {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]*$} $name {} name
  regsub {\$_.*$} $name {} name
  regsub -all {\\\[[0-9]+\\\]} $name {} name
  regsub -all {\[[0-9]+\]} $name {} name
  return $name
}

# Summary table
set summary [open $reports/${report_stage}_timing_$mode.txt w]
puts $summary "Timing at $report_stage, mode $mode, corner slow_1p08V_125C, $clock_state, $parasitics parasitics"
puts $summary "The target is a worst slack no worse than 5% of the pair's budget."
puts $summary ""
puts $summary [format "%-10s %-10s %9s %10s %9s %9s %9s %s" launch capture "WNS (ns)" "TNS (ns)" endpoints failing \
  "target" verdict]
set failing_paths {}
set misses 0
foreach from $clocks {
  foreach to $clocks {
    set paths [pair_paths $from $to]
    if {![llength $paths]} continue
    set worst 1e30
    set total 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
        lappend failing_paths [list $slack $from $to [get_property $path startpoint] [get_property $path endpoint]]
      }
    }
    set target [expr {-0.05 * [budget $from $to]}]
    set verdict [expr {$worst >= $target ? "met" : "MISSED"}]
    if {$worst < $target} {
      incr misses
    }
    puts $summary [format "%-10s %-10s %9.3f %10.3f %9d %9d %9.3f %s" $from $to $worst $total [llength $paths] \
      $failing $target $verdict]

    # Worst paths of a failing pair
    if {$failing} {
      report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay max -corner slow \
        -sort_by_slack -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
        > $reports/${report_stage}_paths_${mode}_${from}_to_${to}.txt
    }
  }
}
puts $summary ""
puts $summary "Pairs beyond their target: $misses"
# A session at the slow corner alone leaves hold to the stages that repair it.
set hold_corner [expr {"fast" in $flow_corners}]
if {$hold_corner} {
  puts $summary [format "Hold, all clocks, fast corner: worst %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
} else {
  puts $summary "Hold: not timed, since this session loads the slow corner alone"
}

# Cells and utilisation
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area 0.0
set macro_area 0.0
set flop_x 0.0
set flop_y 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[$master isSequential]} {
    lassign [$inst getLocation] x y
    set flop_x [expr {$flop_x + $x}]
    set flop_y [expr {$flop_y + $y}]
    incr flop_count
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts $summary [format "Cells: %d standard cells, %.0f um2, utilisation %.1f%% with the SRAMs" $cell_count $cell_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "Register mass centre: (%.2f W, %.2f H) over %d flip-flops" \
  [expr {$flop_x / $flop_count / [$core dx]}] [expr {$flop_y / $flop_count / [$core dy]}] $flop_count]
close $summary

# Failing register paths
# One line per start and end register, worst slack first, so that the RTL owners
# see each path once however many bits it has.
set groups [dict create]
foreach item [lsort -real -index 0 $failing_paths] {
  lassign $item slack from to start end
  set key [list [register_name $start] [register_name $end] $from $to]
  if {[dict exists $groups $key]} {
    dict set groups $key count [expr {[dict get $groups $key count] + 1}]
  } else {
    dict set groups $key [dict create slack $slack count 1]
  }
}
set listing [open $reports/${report_stage}_failing_$mode.txt w]
puts $listing "Failing setup endpoints, mode $mode, grouped by start and end register"
puts $listing ""
puts $listing [format "%9s %5s %-10s %-10s %-10s %-44s %s" "slack" bits launch capture unit start end]
dict for {key value} $groups {
  lassign $key start end from to
  set unit [lindex [split $end .] 0]
  puts $listing [format "%9.3f %5d %-10s %-10s %-10s %-44s %s" [dict get $value slack] [dict get $value count] \
    $from $to $unit $start $end]
}
close $listing

if {$hold_corner} {
  report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/${report_stage}_hold_${mode}.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${report_stage}_electrical_${mode}.txt

puts [read [open $reports/${report_stage}_timing_$mode.txt]]
puts [read [open $reports/${report_stage}_failing_$mode.txt]]
