# Worst path of each clock pair on the final database, with the sign-off's parasitics
# for one corner and one mode

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set flow_dir $::env(FLOW_DIR)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_PAIR_CORNER)

# One corner a session, as the sign-off times them
set libraries [dict create \
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $libraries $corner] cells sram
read_liberty $platform_dir/lib/$cells.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram.lib
read_db $flow_dir/final.odb
set ::clock_tree_built 1
read_sdc constraints/brx_$mode.sdc
source $platform_dir/setRC.tcl
read_spef $::env(FLOW_PAIR_SPEF)

set delay [expr {[string match slow* $corner] ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
lappend clocks port

proc clock_filter {name side} {
  if {$name eq "port"} {
    return [list -$side [concat [all_inputs -no_clocks] [all_outputs]]]
  }
  return [list -$side [get_clocks $name]]
}

set report [open $flow_dir/reports/pairs_${mode}_$corner.txt w]
puts $report "Worst $check path of each clock pair, mode $mode, $corner, final database, sign-off parasitics"
puts $report ""
puts $report [format "%-10s %-10s %9s %9s  %-46s %s" launch capture "slack" endpoints start end]
foreach from $clocks {
  foreach to $clocks {
    if {$from eq "port" && $to eq "port"} continue
    set filter [concat [clock_filter $from from] [clock_filter $to to]]
    if {$from eq "port"} {
      set filter [concat [list -from [all_inputs -no_clocks]] [clock_filter $to to]]
    } elseif {$to eq "port"} {
      set filter [concat [clock_filter $from from] [list -to [all_outputs]]]
    }
    set paths [find_timing_paths {*}$filter -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $paths]} continue
    set worst [lindex $paths 0]
    foreach path $paths {
      if {[get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    puts $report [format "%-10s %-10s %9.3f %9d  %-46s %s" $from $to [get_property $worst slack] [llength $paths] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  }
}
close $report
puts [exec cat $flow_dir/reports/pairs_${mode}_$corner.txt]
