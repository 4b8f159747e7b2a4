# Antenna repair on the routed design, until the checker is clean

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage route

set reports $flow_dir/reports

# A long route into a small gate is mended by a diode beside the gate, and the diode's
# net is routed again. Each round reruns only the router's passes over the changed nets.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $reports/antennas_$round.rpt]
  puts "antenna round $round: $violations nets break a rule"
  if {!$violations} break
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  global_connect
  detailed_route -output_drc $reports/antennas_drc.rpt -output_maze $flow_dir/logs/antennas_maze.log -verbose 1
}
check_antennas -report_file $reports/antennas.rpt

save_stage antennas
