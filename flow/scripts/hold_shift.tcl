# Hold in shift mode at the fast corner, as an ECO

# Every earlier repair loads the functional constraints, so shift-mode hold on the
# chains, the scan enable tree and the ports would otherwise go unrepaired.

set flow_dir $::env(FLOW_DIR)

# Parasitics
# The functional hold stage changed nets, so its database is extracted afresh in a
# session of its own before this one reads it.
exec env FLOW_EXTRACT_STAGE=eco_hold openroad -no_init -no_splash -threads [ord::thread_count] -exit \
  -log $flow_dir/logs/extract_eco_hold.log flow/scripts/extract.tcl >@ stdout 2>@ stderr

set flow_corners fast
source flow/scripts/load.tcl
source flow/scripts/parasitics.tcl
set mode shift
set ::clock_tree_built 1
load_stage eco_hold

set block [ord::get_db_block]
set reports $flow_dir/reports
source flow/scripts/eco_procs.tcl

estimate_parasitics -placement
read_matching_spef $flow_dir/eco_hold.fast.spef

set before [net_signatures]
set placed_before [placement_snapshot]
global_route -start_incremental

# Hold, with slow functional setup guarded
set guarded [guard_setup eco_hold $flow_dir/eco_hold.slow.spef]
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin 0.05
report_worst_slack -min -digits 3
if {[llength $guarded]} {
  unset_dont_touch $guarded
}

legalise_changed $placed_before
set rerouted [clear_changed_nets $before]
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $placed_before]}] cells added, $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_hold_shift.rpt

# The detailed router reruns its passes over the whole die even for no changed net,
# which took about six minutes in the development run of release 1.1, so it runs only
# for a changed net or a net left without wires. A hold repair that changed no net
# once left u_detect.correlator_write_data[8] with no wire at all, and a skipped
# route then left it open in the final database.
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  puts "hold_shift: [$net getName] has no wires"
  incr open_nets
}
if {$rerouted || $open_nets} {
  route_changed hold_shift
} else {
  puts "hold_shift: no net changed or open, so nothing is routed again"
}

save_stage hold_shift
