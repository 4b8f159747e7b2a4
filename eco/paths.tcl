# The paths through an ECO's new nets at one corner, with the sign-off's parasitics of
# the ECO: setup at slow, hold at fast, in functional mode

# One corner a session, as the sign-off times them
set eco_corner $::env(ECO_CORNER)
set flow_corners [expr {[string match slow* $eco_corner] ? "slow" : "fast"}]
source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage final
read_spef $::env(ECO_SPEF)

set delay [expr {[string match slow* $eco_corner] ? "max" : "min"}]
set path $flow_dir/reports/paths_$eco_corner.txt
set report [open $path w]
puts $report "Paths through the ECO's new nets $::env(ECO_NETS), $eco_corner, path delay $delay, sign-off parasitics of the ECO"
close $report
set count 0
foreach net [get_nets $::env(ECO_NETS)] {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set report [open $path a]
  puts $report "\nThrough [get_full_name $driver]"
  close $report
  sta::redirect_file_append_begin $path
  report_checks -through $driver -path_delay $delay -format full_clock_expanded -digits 3 \
    -fields {slew cap input_pins fanout} -no_line_splits
  sta::redirect_file_end
  incr count
}
if {$count != $::env(ECO_NET_COUNT)} {
  error "eco paths: $count new nets found, $::env(ECO_NET_COUNT) expected"
}
puts "eco paths: $count new nets reported in $path"
