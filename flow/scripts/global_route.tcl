# Global route and congestion

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage cts_repair

# Signals and clocks route on Metal2 to Metal5, and Metal1 stays with the cells.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Crowding Metal2 slows detailed routing most, so it keeps the most capacity spare.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

file mkdir $flow_dir/reports
global_route -congestion_report_file $flow_dir/reports/congestion.rpt -allow_congestion -verbose

save_stage global_route

# Timing on the routes
estimate_parasitics -global_routing
set report_stage global_route
set parasitics "global route"
source flow/scripts/report.tcl
