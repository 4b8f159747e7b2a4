# Fill, final database, DEF and netlist for the stream-out and sign-off

source flow/scripts/load.tcl
set ::clock_tree_built 1
load_stage hold_shift

# Fill
# Decap cells take every gap they fit, and plain fill the one to three sites left.
# Their Metal1 stays at least 0.235 um from any kit cell's beside them, against
# 0.18 um for M1.b (runs/decap-fill.rst). Keep this to one call, because a second
# filler_placement in the same session does not see the first one's cells and
# places over them.
set fill_masters {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_masters
global_connect
check_placement -verbose

# Fill report
set block [ord::get_db_block]
set fill_count [dict create]
foreach inst [$block getInsts] {
  dict incr fill_count [[$inst getMaster] getName]
}
set dbu [$block getDbUnitsPerMicron]
set fill_report [open $flow_dir/reports/fill.rpt w]
puts $fill_report [format "%-16s %8s %12s" master count area_um2]
foreach name $fill_masters {
  set master [[ord::get_db] findMaster $name]
  set count [expr {[dict exists $fill_count $name] ? [dict get $fill_count $name] : 0}]
  set area [expr {double($count) * [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  puts $fill_report [format "%-16s %8d %12.1f" $name $count $area]
}
close $fill_report

save_stage final
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
