# Hold at the fast corner alone and the shift-mode sample inputs, as an ECO

# With both corners in one session a divided clock carries the slow corner's latency
# up to its root gate at the fast corner too, so this session loads the fast corner
# alone, as the sign-off times hold, and reads the eco stage's own extraction.
set flow_corners fast
source flow/scripts/load.tcl
source flow/scripts/parasitics.tcl
set ::clock_tree_built 1
load_stage eco

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/reports

estimate_parasitics -placement
read_matching_spef $flow_dir/eco.fast.spef

source flow/scripts/eco_procs.tcl

set before [net_signatures]
set placed_before [placement_snapshot]
global_route -start_incremental

proc port_buffer_net {port side} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    return [[$inst findITerm [expr {$side eq "in" ? "X" : "A"}]] getNet]
  }
  return $net
}

# Sample inputs and the rx reset in shift mode
# In shift mode the sample inputs and rst_rx_n count from the mean clock arrival, and
# u_in's input registers and u_clkgen's reset synchroniser sit on the root gate's own
# tree, which arrives later, so each of these inputs gets a delay cell behind its port
# buffer. The third full run found sg13g2_dlygate4sd1_1 0.018 ns short at fast
# (runs/route-second-signoff), so the cell is sg13g2_dlygate4sd3_1; in func mode the
# sample inputs arrive 3.2 ns into the 7.353 ns period, which leaves over 3 ns of
# setup slack at slow, and rst_rx_n has a 7.353 ns bound without clock latency. The
# reset was added after the fourth full run found its removal check in shift mode
# 0.044 ns short at fast (runs/route-third-signoff).
set delays 0
foreach port [concat [get_ports {rx_i[*]}] [get_ports {rx_q[*]}] [get_ports rx_valid] [get_ports rst_rx_n]] {
  set net [port_buffer_net [get_full_name $port] in]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [$iterm getName]]
    }
  }
  lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [$net getName] -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name sample_delay_$delays
  incr delays
}
puts "input delay cells: $delays"

# Hold at the fast corner, with slow setup guarded
set guarded [guard_setup eco $flow_dir/eco.slow.spef]
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin 0.05
report_worst_slack -min -digits 3
if {[llength $guarded]} {
  unset_dont_touch $guarded
}

# Only new cells move, and only the nets whose pins changed are routed again.
legalise_changed $placed_before
set rerouted [clear_changed_nets $before]
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $placed_before]}] cells added, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco_hold.rpt
route_changed eco_hold

save_stage eco_hold
