# Placed timing at the slow corner, ideal clocks, by clock and by crossing

source flow/scripts/load.tcl
load_stage detail_place
estimate_parasitics -placement

set reports $flow_dir/reports
file mkdir $reports
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}

# Worst slack and total negative slack of the setup paths from one clock to another.
proc crossing_slack {from to} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
    -corner slow -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  set worst 1e30
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $total [llength $paths]]
}

set summary [open $reports/placed_timing_$mode.txt w]
puts $summary "Placed timing, mode $mode, corner slow_1p08V_125C, ideal clocks, placement parasitics"
puts $summary ""
puts $summary [format "%-10s %-10s %10s %10s %9s" launch capture "WNS (ns)" "TNS (ns)" endpoints]
foreach from $clocks {
  foreach to $clocks {
    set result [crossing_slack $from $to]
    if {![llength $result]} continue
    lassign $result worst total count
    puts $summary [format "%-10s %-10s %10.3f %10.3f %9d" $from $to $worst $total $count]
  }
}
puts $summary ""
puts $summary [format "Hold, all clocks, fast corner: worst %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary

# Worst paths
foreach from $clocks {
  foreach to $clocks {
    report_checks -from [get_clocks $from] -to [get_clocks $to] -path_delay max -corner slow \
      -sort_by_slack -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
      > $reports/placed_paths_${mode}_${from}_to_${to}.txt
  }
}
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/placed_hold_${mode}.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical_${mode}.txt

puts [read [open $reports/placed_timing_$mode.txt]]
