# Hold in shift mode at the fast corner, as an ECO

# Every earlier repair loads the functional constraints, so shift-mode hold on the
# chains, the scan enable tree and the ports would otherwise go unrepaired.

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set flow_dir $::env(FLOW_DIR)

define_corners fast
read_liberty $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
read_db $flow_dir/eco_hold.odb
set ::clock_tree_built 1
read_sdc constraints/brx_shift.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set reports $flow_dir/reports
source flow/scripts/eco_procs.tcl

# Parasitics
# The extraction before the functional hold repair serves here. Nets that repair
# added or changed keep their placement estimate, which is close for the short nets
# of hold buffers.
estimate_parasitics -placement
read_spef $flow_dir/eco_named.fast.spef

set before [net_signatures]
set placed_before [placement_snapshot]
global_route -start_incremental

# Hold, with slow functional setup guarded
set guarded [guard_setup eco_hold $flow_dir/eco_named.slow.spef]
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
route_changed hold_shift

write_db $flow_dir/hold_shift.odb
