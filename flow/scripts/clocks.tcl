# Insertion delay and skew of the built trees at the slow corner

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage cts_hold
estimate_parasitics -placement

# Register clock pins only: the arrival procedures that the SDC reads leave out clock gates
# and SRAMs, which are no sinks of the register tree's balance.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]

file mkdir $flow_dir/reports
set report [open $flow_dir/reports/cts_clocks_$mode.txt w]
puts $report "Clock trees, mode $mode, corner slow_1p08V_125C, placement parasitics"
puts $report "Latency is the clock pin arrival of each register, midway between early and late."
puts $report ""
puts $report [format "%-10s %9s %12s %12s %12s %10s" clock registers "min (ns)" "mean (ns)" "max (ns)" "skew (ns)"]

proc summary {name times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  format "%-10s %9d %12.3f %12.3f %12.3f %10.3f" $name [llength $times] $low $mean $high [expr {$high - $low}]
}

set family {}
dict for {clock pins} $latencies {
  set times {}
  dict for {pin corners} $pins {
    if {![dict exists $corners slow]} continue
    lappend times [sta::time_sta_ui [dict get $corners slow]]
  }
  if {![llength $times]} continue
  puts $report [summary $clock $times]
  if {$clock in {clk_rx clk_rx_d2 clk_rx_d4}} {
    lappend family {*}$times
  }
}

# The three related clocks together bound the skew at any crossing among them.
if {[llength $family]} {
  puts $report [summary "rx family" $family]
}
close $report

report_clock_skew -setup -digits 3 > $flow_dir/reports/cts_skew_$mode.txt
puts [read [open $flow_dir/reports/cts_clocks_$mode.txt]]
