# Divided clocks delayed to the clk_rx tree's mean arrival

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage cts
estimate_parasitics -placement

set block [ord::get_db_block]

# The subtree under the always-open root gate spans both bank columns and the west
# edge, and reaches its registers later than the divided clocks reach theirs. Every
# crossing among the three clocks sees that difference as skew, so we add buffers
# right after the d2 and d4 root gates until their mean arrival meets clk_rx's.
proc mean_arrival {clock} {
  estimate_parasitics -placement
  mean_clock_arrival $clock slow
}

set target [mean_arrival clk_rx]
puts [format "clk_rx mean arrival %.3f ns" $target]

# Inserts one buffer between a root gate and everything that it drives.
proc delay_gate {gate_inst name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[$gate_inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [$iterm getName]]
    }
  }
  lassign [$gate_inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name
}

# The first buffer makes the gate's output faster, since it takes over the long wire
# that the weak gate drove, so the delay of a step is measured on the second. The
# rest follow at once, since each measurement times every register.
foreach {clock gate} {clk_rx_d2 u_clkgen.u_gate_d2.u_icg clk_rx_d4 u_clkgen.u_gate_d4.u_icg} {
  set gate_inst [$block findInst $gate]
  if {$gate_inst eq "NULL"} {
    error "root gate $gate not found"
  }
  set arrival [mean_arrival $clock]
  if {$target - $arrival < 0.05} {
    puts [format "%s: no buffers, mean arrival %.3f ns" $clock $arrival]
    continue
  }
  delay_gate $gate_inst ${clock}_balance_0
  set first [mean_arrival $clock]
  delay_gate $gate_inst ${clock}_balance_1
  set second [mean_arrival $clock]
  set step [expr {$second - $first}]
  if {$step <= 0} {
    error "a buffer after $gate did not delay $clock"
  }
  set count [expr {2 + max(0, round(($target - $second) / $step))}]
  for {set index 2} {$index < $count} {incr index} {
    delay_gate $gate_inst ${clock}_balance_$index
  }
  puts [format "%s: %d buffers of %.3f ns, mean arrival %.3f ns" $clock $count $step [mean_arrival $clock]]
}

global_connect
detailed_placement
check_placement -verbose

save_stage clock_balance
