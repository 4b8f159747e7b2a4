# Nets on functional paths with little setup slack at the slow corner

set stage $::env(FLOW_GUARD_STAGE)

# Slow corner alone, as the sign-off judges setup
set flow_corners slow
source flow/scripts/load.tcl
source flow/scripts/parasitics.tcl
set mode func
set ::clock_tree_built 1
load_stage $stage

# Routed stages read their own extraction; placed ones keep the placement estimate.
estimate_parasitics -placement
if {$::env(FLOW_GUARD_SPEF) ne ""} {
  read_matching_spef $::env(FLOW_GUARD_SPEF)
}

set paths [find_timing_paths -path_delay max -slack_max 0.3 -group_path_count 100000 -endpoint_path_count 1]
set nets [dict create]
foreach path $paths {
  foreach point [get_property $path points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
}
puts "setup guard: [llength $paths] endpoints under 0.3 ns at slow, [dict size $nets] nets"

set list [open $flow_dir/$stage.setup_guard.txt w]
foreach name [lsort [dict keys $nets]] {
  puts $list $name
}
close $list
