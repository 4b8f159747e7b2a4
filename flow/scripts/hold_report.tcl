# Hold buffers of the final database by the stage that added them, clock pair and
# the kind of pin they serve

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set flow_dir $::env(FLOW_DIR)

# Stage of each buffer
# The resizer names every hold buffer hold<N>. A short session a stage lists them, and a
# buffer belongs to the first repair stage whose database holds it.
set stages {cts_hold global_route eco eco_hold hold_shift}
set stage_of [dict create]
foreach stage $stages {
  set script [file join $flow_dir logs hold_names.tcl]
  set out [open $script w]
  puts $out "read_db $flow_dir/$stage.odb"
  puts $out "foreach inst \[\[ord::get_db_block\] getInsts\] { if {\[regexp {^hold\[0-9\]+\$} \[\$inst getName\]\]} { puts \"HOLD \[\$inst getName\]\" } }"
  close $out
  set names [exec openroad -no_init -no_splash -exit $script 2>@ stderr]
  foreach line [split $names "\n"] {
    if {[lindex $line 0] ne "HOLD"} continue
    set name [lindex $line 1]
    if {![dict exists $stage_of $name]} {
      dict set stage_of $name $stage
    }
  }
}

define_corners fast
read_liberty $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
read_db $flow_dir/final.odb
set ::clock_tree_built 1
set mode $::env(FLOW_MODE)
read_sdc constraints/brx_$mode.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Clock pair and endpoint kind of the worst hold path through each buffer
# An endpoint is a scan input (SCD, SCE), an SRAM pin, a reset pin or data.
proc sum_of {sums key} {
  return [expr {[dict exists $sums $key] ? [dict get $sums $key] : 0.0}]
}

set counts [dict create]
set area [dict create]
set power [dict create]
set total 0
dict for {name stage} $stage_of {
  if {($mode eq "shift") != ($stage eq "hold_shift")} continue
  set pin [get_pins -quiet $name/X]
  if {$pin eq ""} continue
  incr total
  set path [lindex [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path eq ""} {
    dict incr counts [list $stage untimed - -]
    continue
  }
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  set launch [expr {$launch eq "" ? "port" : [get_name $launch]}]
  set capture [expr {$capture eq "" ? "port" : [get_name $capture]}]
  set endpoint [get_property $path endpoint]
  set port [get_name $endpoint]
  set kind data
  if {[get_ports -quiet $port] eq ""} {
    set cell [get_property [get_cells -of_objects $endpoint] ref_name]
    set pin_name [get_property $endpoint lib_pin_name]
    if {[string match RM_IHPSG13_* $cell]} {
      set kind sram
    } elseif {$pin_name in {SCD SCE}} {
      set kind scan
    } elseif {$pin_name eq "RESET_B"} {
      set kind reset
    }
  } else {
    set kind port
  }
  dict incr counts [list $stage $launch $capture $kind]
  set key [list $stage $launch $capture $kind]
  set inst [get_cells $name]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  dict set area $key [expr {[sum_of $area $key] + double([$master getWidth]) * [$master getHeight] / 1e6}]
  dict set power $key [expr {[sum_of $power $key] + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}

set report [open $flow_dir/reports/hold_buffers_$mode.txt w]
# Area is the cells' own. Power is each cell's at the fast corner with the tool's
# default activity, an estimate that only ranks the classes.
puts $report [format "hold buffers repaired in mode %s: %d" $mode $total]
puts $report [format "%-14s %-10s %-10s %-6s %6s %10s %10s" stage launch capture pin count area_um2 power_uW]
set total_area 0.0
set total_power 0.0
foreach key [lsort [dict keys $counts]] {
  set key_area [sum_of $area $key]
  set key_power [expr {1e6 * [sum_of $power $key]}]
  set total_area [expr {$total_area + $key_area}]
  set total_power [expr {$total_power + $key_power}]
  puts $report [format "%-14s %-10s %-10s %-6s %6d %10.1f %10.2f" {*}$key [dict get $counts $key] $key_area $key_power]
}
puts $report [format "%-43s %6d %10.1f %10.2f" total $total $total_area $total_power]
close $report
puts [exec cat $flow_dir/reports/hold_buffers_$mode.txt]
