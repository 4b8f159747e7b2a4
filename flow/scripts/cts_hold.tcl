# Hold repair with the built trees, at the fast corner alone

set flow_corners fast
source flow/scripts/load.tcl
source flow/scripts/eco_procs.tcl
set ::clock_tree_built 1
load_stage cts_repair

# Slow setup is guarded by a session of its own at the slow corner, since a hold
# buffer costs about twice its fast delay there.
estimate_parasitics -placement
set guarded [guard_setup cts_repair ""]
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin 0.05 -verbose
report_worst_slack -min -digits 3
if {[llength $guarded]} {
  unset_dont_touch $guarded
}

global_connect
detailed_placement
check_placement -verbose

save_stage cts_hold
