# Nets on functional paths with little setup slack at the slow corner

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set flow_dir $::env(FLOW_DIR)
set stage $::env(FLOW_GUARD_STAGE)

# Slow corner alone, as the sign-off judges setup
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $flow_dir/$stage.odb
set ::clock_tree_built 1
read_sdc constraints/brx_func.sdc
source $platform_dir/setRC.tcl

# Nets that the SPEF lacks keep their placement estimate.
estimate_parasitics -placement
read_spef $::env(FLOW_GUARD_SPEF)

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
