# Hold at the fast corner alone, shift-mode sample inputs and scan chain ends, as an ECO

# The second routed run (runs/route-second-signoff) missed hold at fast by 0.124 ns on
# SRAM address pins that the eco stage had repaired with both corners in one session,
# missed hold in shift mode on the sample inputs, and ended the hclk chain on a
# synchroniser's first stage.

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set flow_dir $::env(FLOW_DIR)

# Fast corner alone
# With both corners in one session a generated clock carries the slow corner's
# latency, which hid these misses from the eco stage.
define_corners fast
read_liberty $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
read_db $flow_dir/eco.odb
set ::clock_tree_built 1
read_sdc constraints/brx_func.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/reports

# Net names
# Up to commit d92f4f1 the clock tree stage named its buffers' output nets after the
# buffers, and the SPEF reader then left those nets without parasitics, which hid
# these hold misses from the eco stage. Such nets take the clknet_ prefix, and the
# database is extracted again under the new names.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  regsub {^clkbuf_} $name clknet_ new_name
  if {$new_name eq $name} {
    set new_name clknet_$name
  }
  $net rename $new_name
  incr renamed
}
puts "nets renamed apart from their cells: $renamed"
write_db $flow_dir/eco_named.odb
exec env FLOW_EXTRACT_STAGE=eco_named openroad -no_init -no_splash -threads [ord::thread_count] -exit \
  -log $flow_dir/logs/extract_eco_named.log flow/scripts/extract.tcl >@ stdout 2>@ stderr
estimate_parasitics -placement
read_spef $flow_dir/eco_named.fast.spef

source flow/scripts/eco_procs.tcl

set before [net_signatures]
set placed_before [placement_snapshot]
global_route -start_incremental

# Scan chain ends
# A chain that ends on a synchroniser's first stage gets that stage moved to its head,
# behind the scan input's buffer.
proc port_buffer_net {port side} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    return [[$inst findITerm [expr {$side eq "in" ? "X" : "A"}]] getNet]
  }
  return $net
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

for {set index 0} {$index < 8} {incr index} {
  # Back from the scan output through its buffers to the chain's last flip-flop
  set tail_pin ""
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set last [driver_of $net]
  while {$last ne "" && [is_buffer $last]} {
    set tail_pin [$last findITerm A]
    set net [$tail_pin getNet]
    set last [driver_of $net]
  }
  if {$last eq "" || $tail_pin eq "" || ![regexp {\.stage1(\\\[[0-9]+\\\])?\$} [$last getName]]} continue

  # On from the scan input through its buffers to the chain's first scan pin
  set first ""
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {$first eq ""} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set first $iterm
      } elseif {[is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm X] getNet]
      }
    }
    if {$first eq ""} {
      if {$next eq ""} {
        error "chain $index: no scan pin behind scan_in\[$index\]"
      }
      set net $next
    }
  }

  set last_scan [$last findITerm SCD]
  set previous_net [$last_scan getNet]
  set head_net [$first getNet]
  set tail_net [[$last findITerm Q] getNet]
  $tail_pin disconnect
  $tail_pin connect $previous_net
  $last_scan disconnect
  $last_scan connect $head_net
  $first disconnect
  $first connect $tail_net
  puts "chain $index: [$last getName] moved to the head"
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
set guarded [guard_setup eco_named $flow_dir/eco_named.slow.spef]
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

write_db $flow_dir/eco_hold.odb
