# Detailed route and antenna repair

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage global_route

set reports $flow_dir/reports
file mkdir $reports

# The routes stay on Metal2 to Metal5, as the global routes do.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $reports/route_drc.rpt -output_maze $flow_dir/logs/route_maze.log \
  -drc_report_iter_step 10 -verbose 1

# One round of antenna repair, since the global route stage has mended most.
if {[check_antennas -report_file $reports/route_antennas.rpt]} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt -output_maze $flow_dir/logs/route_maze.log -verbose 1
  check_antennas -report_file $reports/route_antennas.rpt
}

save_stage route
